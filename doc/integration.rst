Chafer-NBR integration notes
============================

Chafer-NBR is delivered as one hard block, ``chafer_nbr``, placed between
the channel-side I/O cells on its east edge and the die-side I/O cells on
its west edge. The function of every pin is given in the Chafer-NBR
interface specification, Ports. These notes give what the chip around the
block must provide.

Pins and edges
--------------

=====  =====  =====  ======================================================================
Edge   Layer  Pins   Order
=====  =====  =====  ======================================================================
west   met3   186    die ports 0 to 7 from north to south, each port's 23 pins together,
                     ``stka_clk`` between die1 and die2, ``stkb_clk`` between die5 and die6
east   met3   89     ``ch_rx_*`` in the north half, ``core_clk`` in the middle, ``ch_tx_*``
                     in the south half
north  met2   8      ``stka_rst_n`` and ``stkb_rst_n``, then the ring pins, then
                     ``core_rst_n``, from west to east
south  met2   35     ``scan_in`` and ``scan_out`` bits interleaved, ``scan_clk``,
                     ``test_mode`` and ``scan_en`` in the middle
=====  =====  =====  ======================================================================

Every input is registered at the boundary and every output but
``scan_out`` comes from a register. Each ``scan_out`` bit is gated with
``test_mode``, so it is 0 in functional operation. The block is timed with
a ``sky130_fd_sc_hd__buf_4`` driving each input and 20 fF on each output,
which stands for a few hundred micrometres of chip wire. A stronger load
or a weaker driver must be checked at the chip level.

======================  ==========  =========================================
Pins                    Clock       Budget outside the block, in and out
======================  ==========  =========================================
``ch_*``                core        5.6 ns
``die*``                own stack   12 ns
``ring_*``              ring        40 ns
resets                  none        asynchronous
``scan_*``              scan        20 ns, in test only
======================  ==========  =========================================

Budgets count from the mean clock arrival at the block's port registers.

Clocks and resets
-----------------

==============  ========================================================================
Pin             Requirement
==============  ========================================================================
``core_clk``    80 MHz from the channel PHY, running whenever the block is in use,
                with jitter and chip skew inside 0.4 ns
``stka_clk``,   33 MHz (30.3 ns) from the stack's die-side PHY, jitter inside 1.0 ns.
``stkb_clk``    May stop at any edge and restart at any time, but never with a high or
                low phase shorter than the running clock's
``ring_clk``    10 MHz, running whenever ``ring_rst_n`` rises or the ring is used,
                jitter inside 3 ns
``scan_clk``    20 MHz, in test only
``test_mode``,  held at 0 in functional operation
``scan_en``
==============  ========================================================================

All four resets are active low and asynchronous, and each is released
inside the block through its own synchronizer.

==============  ==========  ===========================================================
Pin             Minimum     Use
                low time
==============  ==========  ===========================================================
``core_rst_n``  125 ns      power-up, or a restart of the whole bridge, which also
                            resets both stacks
``stka_rst_n``  125 ns      a restart of stack A alone, with its clock running or
                            stopped
``stkb_rst_n``  125 ns      the same for stack B
``ring_rst_n``  200 ns      power-up, or a return of the configuration to its defaults
==============  ==========  ===========================================================

At power-up all four resets are held low together, with ``core_clk`` and
``ring_clk`` running, and may be released in any order. The channel accepts
nothing until the bridge has issued its first write credit, and a stack
starts no operation until it holds its configuration (its
``update_pending`` bit is 0).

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

Channel
~~~~~~~

* After the core reset the bridge issues ``GEARBOX_DEPTH`` (16) write
  credits for every port, once. The controller starts from these, sends a
  word to a port only while it holds a credit for it, and keeps its own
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

Register ring
~~~~~~~~~~~~~

* A new setting is in force for an operation only once the destination's
  ``update_pending`` bit reads 0. A burst keeps the length latched at its
  start.
* After an event the controller reads the status, reissues what was lost,
  and writes the port's ``event_ack`` with the event number it read. The
  port accepts words again once the core has taken that update. The
  controller must acknowledge before 16 further events of the port, since
  event numbers wrap at 16.
* ``aborted_bursts`` counts bursts of which at least one word reached the
  core. A read operation that was still waiting for ready/busy, or whose
  bytes had not yet formed a word, is lost without being counted, so the
  controller reissues every read burst of the port that it has not received
  in full.
* The default ``event_ack`` of 0 that a ring reset sends acknowledges a
  port whose event number has wrapped to 0 after a multiple of 16 events,
  so the controller reads the status again after a ring reset.

Stack reset
~~~~~~~~~~~

1. Hold ``stka_rst_n`` low for at least 125 ns. The stack's die outputs go
   idle at once.
2. Release it. The stack's write gearboxes are flushed, with their credits
   returned, once the stack clock runs.
3. Wait until ``stka_in_reset`` reads 0. Each port of the stack then shows
   ``reset_flag`` and a new event number.
4. Reissue what was lost and acknowledge each port's event.
5. Send new operations once ``core_update_pending`` and
   ``stka_update_pending`` read 0.

Supply
------

The block's supply pins are its met5 straps, VDD and VSS, 1.6 um wide,
running west to east at 27.2 um per net and ending at the die edge. The
chip grid must connect to both ends of every strap, on the west and the
east edges. The block's static drop limit of 3% per rail is counted from
the strap ends, so the chip grid's own drop up to those ends comes on top
and must be budgeted at the chip level. The SRAMs take their ``vccd1`` and
``vssd1`` from the block's grid.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/`` from the final
routed database (after ``make eco``).

========================  ===============================================================
View                      Contents
========================  ===============================================================
``chafer_nbr.gds``        the routed block with the SRAM layouts merged
``chafer_nbr.lef``        abstract with the pins above and the met5 supply straps, every
                          layer that carries a shape blocked over the whole outline
timing models             ``chafer_nbr_MODE_CORNER.lib``, one for each mode (``func``,
                          ``shift``) at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, each
                          written in an OpenROAD session of its own, with VDD and VSS as
                          supply pins
``chafer_nbr_MODE.sdc``   the block's constraints for ``func`` and ``shift``, written
                          after reading with the port budgets resolved to reference pins
``chafer_nbr.v``          the final Verilog netlist, scan chains included, without fill,
                          tap, decap and antenna cells; ``chafer_nbr.pg.v`` keeps them
                          with their supplies
``chafer_nbr.spef``       the flow's extracted parasitics (one RC model for all corners)
stop/restart              the ``stop_restart`` bench report with its figures
========================  ===============================================================

The timing models carry the SDC's 5% derates inside the block, so the chip
level must not derate the block's internal paths again. The reset pins come
out with setup arcs against the clocks, and their 10 ns crossing bound stands
only in the SDC.

Timing that passes through an SRAM rests on its typical-only Liberty with a
10% derate, and those figures are estimates.
