Chafer-NBR integration notes
============================

Chafer-NBR is delivered as one hard block, ``chafer_nbr``, placed between
the channel-side I/O cells on its east edge and the die-side I/O cells on
its west edge. It contains eight ``sky130_sram_2kbyte_1rw1r_32x512_8``
macros in the middle of the outline. The function of every pin is given in
the Chafer-NBR interface specification, Ports. These notes give what the
chip around the block must provide, and what the hand-off views contain.
Every measured figure is collected under Measured figures, with the run that
produced it.

Outline and pins
----------------

The outline is 2887.88 um (west to east) by 2228.08 um, with its origin at
the lower left corner. The block routes its signals on met1 to met4 and its
grid on met4 and met5. The abstract blocks li1 to met4 over the whole
outline and leaves met5 open except for the supply straps, so the chip can
route on met5 between the straps but never across the block below met5.

=====  =====  ====  ========================================================================
Edge   Layer  Pins  Order
=====  =====  ====  ========================================================================
west   met3   186   die ports 0 to 7 from north to south, each port's 23 pins together,
                    ``stka_clk`` between die1 and die2, ``stkb_clk`` between die5 and die6
east   met3   89    ``ch_rx_*`` in the north half, ``core_clk`` in the middle, ``ch_tx_*``
                    in the south half
north  met2   8     ``stka_rst_n``, ``stkb_rst_n``, ``ring_clk``, ``ring_in``, ``ring_load``,
                    ``ring_out``, ``ring_rst_n`` and ``core_rst_n``, from west to east
south  met2   35    ``scan_in`` and ``scan_out`` bits interleaved, with ``scan_clk``,
                    ``test_mode`` and ``scan_en`` in the middle
=====  =====  ====  ========================================================================

Every input is registered at the boundary, and every output but
``scan_out`` comes from a register. Each ``scan_out`` bit is gated with
``test_mode``, so it is 0 in functional operation. The block is timed with
a ``sky130_fd_sc_hd__buf_4`` driving each input and 20 fF on each output,
which stands for a few hundred micrometres of chip wire. A larger load or a
weaker driver must be checked at the chip level.

Clocks
------

All clocks are asynchronous to each other. Every crossing inside the block
goes through a synchronizer, so the chip needs no phase relation between
them.

==============  ===========  ==================  ============================================
Pin             Period (ns)  Uncertainty setup   Source and use
                             / hold (ns)
==============  ===========  ==================  ============================================
``core_clk``    12.5         0.4 / 0.05          channel PHY, running whenever the block is
                                                 in use
``stka_clk``    30.3         1.0 / 0.05          stack A's die-side PHY, may stop
``stkb_clk``    30.3         1.0 / 0.05          stack B's die-side PHY, may stop
``ring_clk``    100          3.0 / 0.05          running whenever ``ring_rst_n`` rises or the
                                                 ring is used
``scan_clk``    50           1.0 / 0.05          test only, drives every domain in ``shift``
==============  ===========  ==================  ============================================

The uncertainty holds the chip's jitter and its skew up to the block's
clock pin. A stack clock may stop at any edge and restart at any time, but
never with a high or low phase shorter than that of the running clock. The
insertion delay and skew of each tree are listed under Measured figures.
Each tree is balanced to its own sinks, and the SRAM clock pins are sinks of
the core tree.

Modes
-----

==========  =============  ===========  ====================================================
Mode        ``test_mode``  ``scan_en``  Operation
==========  =============  ===========  ====================================================
``func``    0              0            the four functional clocks, reset pins through
                                        their synchronizers
``shift``   1              1            every domain on ``scan_clk``, 16 chains shifted from
                                        ``scan_in`` to ``scan_out``, reset pins held high
capture     1              0            one ``scan_clk`` edge with the reset synchronizers
                                        bypassed, so the reset pins drive the domain resets
==========  =============  ===========  ====================================================

``test_mode`` is a static pin. It selects ``scan_clk`` at every domain's
clock mux, so it is set before a test starts and held until the test ends.
Sign-off covers ``func`` and ``shift``, and capture is timed
within ``shift``, whose SDC leaves ``scan_en`` free.

Resets
------

All four resets are active low and asynchronous, and each is released
inside the block through its own synchronizer, two edges of its clock
after the pin rises. The Chafer-NBR interface specification, Resets, gives
what each reset does in full, and the Chafer-NBR design specification,
Minimum lengths, derives the lengths below.

==============  ==========  ===============================================================
Pin             Minimum     Use
                low time
==============  ==========  ===============================================================
``core_rst_n``  125 ns      power-up, or a restart of the whole bridge. Resets the core,
                            both stacks and every gearbox; the ring keeps its configuration
                            and sends it again.
``stka_rst_n``  125 ns      a restart of stack A alone, with its clock running or stopped.
                            The core and stack B run on.
``stkb_rst_n``  125 ns      the same for stack B
``ring_rst_n``  200 ns      power-up, or a return of the configuration to its defaults,
                            which are sent to every domain as an ordinary update
==============  ==========  ===============================================================

At power-up all four resets are held low together, with ``core_clk`` and
``ring_clk`` running, and they may be released in any order. The
controller sends to a port only after a status captured after the core
reset shows both of the port's flags at 0, and a
stack starts no operation until it holds its configuration (its
``update_pending`` bit is 0). A stack reset is used as follows.

1. Hold ``stka_rst_n`` low for at least 125 ns. The stack's die outputs go
   idle at once.
2. Release it. The stack's write gearboxes are flushed, with their credits
   returned, once the stack clock runs.
3. Wait until ``stka_in_reset`` reads 0. Each port of the stack then shows
   ``reset_flag`` and a new event number.
4. Reissue what was lost and acknowledge each port's event.
5. Send new operations once ``core_update_pending`` and
   ``stka_update_pending`` read 0.

Port budgets
------------

======================  ==========  =========================================
Pins                    Clock       Budget outside the block, in and out
======================  ==========  =========================================
``ch_*``                core        5.6 ns
``die*``                own stack   12 ns
``ring_*``              ring        40 ns
resets                  none        asynchronous
``scan_*``              scan        20 ns, in ``shift`` only
======================  ==========  =========================================

Budgets count from the mean clock arrival at the block's registers, so an
input may arrive its budget after the clock edge as the registers see it.
In ``func`` the scan inputs keep the channel's budget against ``core_clk``,
since nothing samples them there. The reset pins are bounded by a 10 ns
``set_max_delay`` from the pin to their synchronizers.

Supply
------

The supply pins are the block's met5 straps: 80 for ``VDD`` and 81 for
``VSS``, 1.6 um wide, running west to east over the full width at a pitch
of 27.2 um for each net, and ending at the die edge. The SRAMs take
``vccd1`` and ``vssd1`` from this grid. The chip grid must join both ends
of every strap, on the west and the east edge. The block's static drop was
analysed with the feed points at those ends (0.8 um inside the outline) and
is listed under Measured figures. The chip grid's own drop up to the strap
ends adds to the block's, so the two together must stay inside the chip's
limit.

The power of the sustained read workload is listed under Measured figures.
It comes from the workload run's activity at tt_025C_1v80 in ``func``. The
SRAMs take most of it, and their figure rests on the SRAM's typical-only
Liberty.

Die-side PHY
------------

The die-bus cycles are given in the Chafer-NBR interface specification,
Die-bus cycles.

* ``dieP_we_n`` and ``dieP_re_n`` are strobe enables for one cycle. The PHY
  makes exactly one low pulse on the die's WE# or RE# for each cycle in
  which the enable is 0, low for the first half of the cycle (15 ns) and
  rising at mid-cycle, so consecutive enabled cycles give one pulse each.
* ``dieP_dq_out``, ``dieP_dq_oe``, ``dieP_cle``, ``dieP_ale`` and
  ``dieP_ce_n`` are held for the whole cycle. The die latches them on the
  rising edge of WE#.
* For a read strobe in cycle *t*, the die's byte must be on ``dieP_dq_in``
  in cycle *t* + 2. That latency includes the pulse, the die's access time
  and the PHY's input register.
* ``dieP_rb_n`` is passed through a register on the stack clock. The block
  ignores it for 8 cycles after a command or address cycle.
* The PHY stops a stack clock on request only after the stack's
  ``stka_quiescent`` or ``stkb_quiescent`` status bit reads 1 while the
  stop request is set, and it restarts the clock before the controller
  clears the request. The block also survives a stop at any edge without a
  request.

Controller
----------

* After the core reset the bridge issues ``GEARBOX_DEPTH`` (16) write
  credits for every port, once. The controller sends to a port only after
  a status captured after the core reset shows both of the port's flags at
  0, and then only while it holds a credit for the port. It keeps its own
  counts across stack resets, since no credit is issued when a stack
  leaves reset.
* The controller sends a read credit for each word that it can take, up to
  1023 outstanding for a port. A reading port should always hold a credit,
  because a port without one is not granted and its die pauses once its
  gearbox is full.
* Read words appear exactly 6 core cycles after their grant, and the words
  of one port in the order the die returned them.
* The controller may take up to 130 core cycles from a write credit to
  the word that uses it before a write burst pauses.
* A new ring setting is in force for an operation only once the
  destination's ``update_pending`` bit reads 0. A burst keeps the length
  latched at its start.
* After an event the controller reads the status, reissues what was lost,
  and writes the port's ``event_ack`` with the event number it read, again
  for each later status that still shows a flag. An ``event_ack`` that
  repeats the last one the core took acknowledges nothing. A ring reset
  sends the default ``event_ack`` of 0, which acknowledges a port whose
  event number is 0. After a ring reset the controller writes each port's
  ``event_ack`` only from a status captured after that reset, because a
  ring reset that overlaps a core reset returns the event numbers to 0. A
  core reset alone, or one that does not overlap a ring reset, keeps the
  event numbers, so an ``event_ack`` written before it, in any frame,
  acknowledges no event counted after it, and the controller keeps the same
  rule across a core reset.
* ``aborted_bursts`` counts bursts of which at least one word reached the
  core. A read that was still waiting for ready/busy, or whose bytes had not
  yet formed a word, is lost without being counted, so the controller
  reissues every read burst of the port that it has not received in full.

Timing models
-------------

Each Liberty view holds one mode at one corner and was written by OpenSTA's
``write_timing_model`` in a session with only that corner's libraries and
that corner's extracted parasitics loaded. The SDC that it read has no
``set_driving_cell``, so the arcs start at the pins and the chip's own
driver is timed against each input's pin capacitance. Inputs carry setup
and hold arcs against their clock, outputs carry clock-to-output tables
against load, and each clock pin carries the tree's insertion delay as
``min_clock_tree_path`` and ``max_clock_tree_path``. OpenSTA counts that
insertion into the port timing only when the chip's clocks are propagated,
so the block must be timed with ``set_propagated_clock``. With ideal
clocks the outputs come out earlier, and the inputs are required earlier,
by the whole insertion delay.

The models are not the signed-off timing, in two ways that the chip level
must allow for.

* ``write_timing_model`` leaves out the SDC's derates, 5% on every cell
  and net and 10% on the SRAMs. The models are therefore optimistic
  against the signed-off flat timing, by the margins listed under Measured
  figures, and the chip must hold those margins at the block's ports. A
  derate on the block's instance does not stand in for them, because it
  scales an input's setup arc and not the paths folded into it.
* Each output arc lumps the port's wire inside the block into the pin's
  capacitance, so its delay comes out later than the flat timing's, as
  listed under Measured figures. That is pessimistic for setup and
  optimistic for hold, and the hold margins above include it.

Where these margins are too coarse, the chip can time the block flat, with
the final netlist in place of the model and the corner's SPEF read for the
block's instance.

The SRAM timing rests on the SRAM's typical-only Liberty with a 10% derate,
so any arc of the models that passed through an SRAM would be an estimate.
Every port is registered, so none does, and ``make check-handoff`` confirms
that for the worst path at each port. The block's internal paths through
the SRAMs, the arrival of the core tree at the SRAM clock pins and the SRAM
power are estimates for the same reason.

The reset pins come out with setup arcs against the clocks. Their 10 ns
bound to the synchronizers stands only in the SDC.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/`` from the final
routed database (``base_eco/6_final.odb``, after ``make eco``), and ``make
check-handoff`` checks them. None is kept in the repository.

==================================  ==============================================================
View                                Contents
==================================  ==============================================================
``chafer_nbr.gds``                  the routed block with the SRAM layouts merged, the final
                                    database's own GDS
``chafer_nbr.lef``                  abstract: signal pins on their edges and layers, ``VDD`` and
                                    ``VSS`` as the met5 straps, li1 to met4 blocked
``chafer_nbr.v``                    the final netlist, scan chains included, without fill, tap,
                                    decap and antenna cells
``chafer_nbr.pg.v``                 the same with every cell and its supply connections, as LVS
                                    reads it
``chafer_nbr_CORNER.spef``          parasitics extracted from the final database at each corner:
                                    ss_100C_1v60 with the maximum, tt_025C_1v80 with the nominal
                                    and ff_n40C_1v95 with the minimum calibre rules of the PDK, with
                                    the PDK's cut resistances set first
``chafer_nbr_MODE_CORNER.lib``      timing models for ``func`` and ``shift`` at the three corners,
                                    with ``VDD`` and ``VSS`` as supply pins and the outline's area
``chafer_nbr_MODE.sdc``             the block's constraints for ``func`` and ``shift``, driving
                                    cell included, written after reading at ss with the port
                                    budgets resolved to reference pins, so that they read without
                                    the sign-off scripts
==================================  ==============================================================

``make check-handoff`` compares each view with the final database.

================  =======================================================  ==========================
View              Compared                                                 Tolerance
================  =======================================================  ==========================
GDS               bytes against the final database's GDS                   none
LEF               outline size; each pin's name, use, direction, layer,    none (database units)
                  edge and shapes; every met5 strap in the supply pins;
                  li1 to met4 blocked over the outline; nothing on met5
                  but the straps
netlists          instance, net and port counts and names, and each        none
                  instance's cell, against the database (the logical
                  netlist without physical-only cells and supplies)
Liberty           read back by OpenSTA; ports, supply pins and area;       inputs 0.01 ns,
                  at every port the latest and earliest input arrival      outputs 0.15 ns
                  that meet setup and hold, and each output's latest and
                  earliest arrival, against the flat block with the same
                  SDC and parasitics and without derates
SPEF              read in the Liberty check's flat runs, where every       none
                  driver with a load must be annotated
SDC               not checked beyond being written                         \-
================  =======================================================  ==========================

``make check-handoff-fault`` damages a copy of the abstract (a pin moved to
another layer and another to another edge, met2 left open), of the netlist
(one cell removed) and of the ``func`` model at ss (one output 0.5 ns late,
one setup arc removed), and fails unless each check reports each fault.

The stop/restart results are in the run record Stop and restart of stack A.

Open items
----------

The block is not signed off. Release 1.4's ``make signoff``, one run from
a clean checkout with an empty build folder, ended ``SIGNOFF PASS`` in the
command's run, and every own check passed but one: the repair stage left
one short net at over twice its routed length, which ``make
check-eco-lengths`` fails (run record Release 1.4). Both open items stand
in ``signoff/pending``:

* the repair stage routed net ``_15931_`` (a ``nor2_1`` to one input of an
  ``o311ai_2``) at 29.96 um against 4.14 um before it;
* the bench's runs took 48.4 s of simulation together in that sign-off
  run, over the 40 s that the sign-off command asks for, with its other
  checks on the machine.

Measured figures
----------------

The figures come from release 1.4 (run record Release 1.4): the sign-off
run of ``make signoff`` on the final database (``base_eco/6_final.odb``), ``make
clock-report`` (flow SPEF, no derates) and ``make check-handoff`` on the same
database. A model margin is how far the model is optimistic against the
signed-off flat timing at its worst port: for setup, how much later an
input may arrive or how much earlier an output arrives in the model, and
for hold the reverse.

.. table:: Figures of release 1.4

   ==============================================  ======================================  ==========================
   Figure                                          Value                                   Run
   ==============================================  ======================================  ==========================
   core_clk insertion / skew, ss / tt / ff         3.337 / 0.462, 1.908 / 0.324,           ``make clock-report``
                                                   1.307 / 0.248 ns
   stka_clk insertion / skew, ss / tt / ff         2.084 / 0.314, 1.171 / 0.162,           ``make clock-report``
                                                   0.798 / 0.117 ns
   stkb_clk insertion / skew, ss / tt / ff         2.083 / 0.288, 1.173 / 0.150,           ``make clock-report``
                                                   0.801 / 0.109 ns
   ring_clk insertion / skew, ss / tt / ff         2.893 / 0.453, 1.625 / 0.269,           ``make clock-report``
                                                   1.102 / 0.188 ns
   clock-pin slew, tt                              109.35 ps (at most 150)                 ``signoff run``, clocks
   setup WNS, all modes and corners                +0.111 ns (func ss)                     ``signoff run``, slack
   hold WNS, all modes and corners                 +0.054 ns                               ``signoff run``, slack
   slew against the 0.75 ns limit, ss              0 pins over, worst 0.6846 ns at a       ``signoff run``, electrical
                                                   core clock buffer's input
   capacitance against the limits, ss              0 pins over, worst 20.43 fF at an SRAM  ``signoff run``, electrical
                                                   ``dout1`` pin (at most 27.56 fF)
   port skew, ss                                   core_clk 0.167 ns (at most 0.5),        ``signoff run``, clocks
                                                   scan_clk in shift 0.786 ns (at most
                                                   1.5)
   mutants caught                                  29 of 30, 19 of 20 in control logic     ``signoff run``, mutants
   static drop, VDD / VSS                          0.3396% / 0.3298%, at the port 2 and    ``signoff run``, ir
                                                   port 4 SRAMs
   power, workload window, tt                      126.90 mW                               ``signoff run``, power
   utilization after routing                       50.8%                                   ``make check-floorplan``
   model margin, ss, inputs setup / hold           func 0.320 / 0.309, shift 0.652 /       ``make check-handoff``
                                                   0.435 ns
   model margin, ss, outputs setup / hold          func 0.211 / 0.355, shift 0.425 /       ``make check-handoff``
                                                   0.525 ns
   model margin, tt, inputs setup / hold           func 0.167 / 0.167, shift 0.408 /       ``make check-handoff``
                                                   0.241 ns
   model margin, tt, outputs setup / hold          func 0.114 / 0.190, shift 0.231 /       ``make check-handoff``
                                                   0.290 ns
   model margin, ff, inputs setup / hold           func 0.110 / 0.111, shift 0.266 /       ``make check-handoff``
                                                   0.159 ns
   model margin, ff, outputs setup / hold          func 0.074 / 0.126, shift 0.156 /       ``make check-handoff``
                                                   0.193 ns
   output arcs later than flat without derates,    0.122 / 0.072 / 0.053 ns                ``make check-handoff``
   ss / tt / ff, at most
   ==============================================  ======================================  ==========================
