Third closure pass
==================

Release 1.0 (run record Release 1.0) ended SIGNOFF FAIL on four small
misses, all made or left by the repair stage on the routed database: 159
pins over the slew limit and 3 over capacitance at ss, one hold endpoint at
shift ff (-0.0018 ns), the core clock's port skew (0.50056 ns against 0.5
ns), and one SRAM ``dout1`` net that the stage left at 132 um. This pass
found the cause of each on the release database and changed the repair
stage alone. No earlier stage's inputs changed, so the layout up to the
repair stage is the release layout.

==========================================================  ==========================================================  =========
Change                                                      Cause                                                       Commit
==========================================================  ==========================================================  =========
a last round (``flow/eco_electrical.tcl``): drivers of      the rounds size their repeaters on wire estimates; the      9464c77,
nets within 10% of a slew or capacitance limit sized up,    routes run round the SRAMs on met1 and met2                 c756b61
nets that ``buf_16`` cannot hold split, an SRAM output's
one load moved beside its pin, hold repaired
``clkbuf_2`` and ``buf_2`` kept out of the rounds           13 of the 17 drivers over a limit were ``clkbuf_2``         9464c77
only the nets of changed pins routed again                  three buffered address nets had all 123 nets of an SRAM     9464c77
                                                            routed again, one ``dout1`` net 27 -> 132 um
leaf drivers of core, stack A and stack B port registers    deframer input registers 0.5006 ns before the core mean     9464c77
more than 0.4 ns before their tree's mean delayed
a delay cell at a clock mux's scan input when that tree's   ring port registers 1.527 ns before the scan clock's mean   9e2354c
port registers are over 1.2 ns before the scan clock's      in shift mode, against 1.5 ns
mean; the scan pin's buffer put once
==========================================================  ==========================================================  =========

Slew and capacitance
--------------------

The nets over the limits on release 1.0 were driven by repeaters that the
repair stage's second round had added, 13 ``clkbuf_2`` and 4 ``buf_6``,
each driving about 1 mm across the macro field. A survey of the release
database found 4,318 signal nets routed over 300 um, of which 2,559 ran
more than 60% of their length on met1 and met2; the worst net of a trial
(``net10151``, a clock-gate enable) ran 596 um on met1, 461 on met2, 65 on
met3 and 59 on met4, with 38 antenna diodes by its load. The repair stage's
global route, on the full track count, used 21.8% of met1 and met2 and
9.3% of met3 and 6.3% of met4; the guides of the 1,301 nets that its first
round routed again on the release layout held 156 mm of met1, 125 mm of
met2, 39 mm of met3 and 21 mm of met4. ``global_route -resistance_aware``
gave the same guides (156.3, 125.6, 38.7 and 19.9 mm), so it was not kept.
The rounds size a new repeater on a wire estimate of that route and never
see its extraction.

On the extraction of the release database, ``net10151`` read 0.884 ns of
slew at its load with ``buf_8``, 0.734 ns with ``buf_12`` and 0.688 ns with
``buf_16``, against 0.75 ns. The last round therefore sizes the driver of
each net within 10% of a limit, at ss and at ff, to the weakest stronger
cell of its kind that brings the cell's nets inside that margin, splits a
net that the strongest cell cannot bring inside with a ``buf_16`` halfway
to its loads, moves the one load of an SRAM output near its capacitance
limit beside the pin with the antenna diodes that were put by it, and
repairs hold on the same extraction. Clock nets are left to the tree.

The round alone on the release database (the flow's own extraction after
its routing):

=====================================  ======================  ======================
Item                                   Release 1.0 database    After the last round
=====================================  ======================  ======================
drivers sized, nets split              \-                      21, 3
hold buffers                           \-                      5
nets routed again                      \-                      50
slew pins over, ss / ff                159 (sign-off)          0 / 0
capacitance pins over, ss / ff         3 (sign-off)            1 / 1 (``dout1[2]``)
hold, ff                               -0.002 ns               +0.051 ns
=====================================  ======================  ======================

The one capacitance pin left was ``g_port[1]``'s ``dout1[2]``, which drove
a repeater 43 um away over 162 um of wire (29.3 fF against 27.56 fF at ss
in sign-off); the move of an SRAM output's load was added for it. A first
version removed that net's antenna diodes; the next routing session's
antenna repair then crashed (signal 11 in ``dbInst::getBBox`` under
``RepairAntennas::setDiodeLoc``) on a database with 6,491 diodes numbered up
to 6,495, so the diodes now move with the load (c756b61).

Nets routed again
-----------------

The stage compared each cell's master, place and nets before and after the
edits, and routed every net of a cell that differed. Its first round on the
release layout buffered three address nets of ``g_port[3]``'s SRAM (net5049,
net5045, net5044), which routed all 123 signal nets of that SRAM again, and
``dout1[11]`` came back at 132 um against 27 um; routed alone again, it took
the same path. Now a cell that kept its master and place has only the nets
of its changed pins routed again: the first round on the same layout routed
815 nets again, against 1,440.

Port skew
---------

Sign-off holds each register on a port path within 3% of its clock's
period, and at least 0.5 ns with macros, of the clock's mean arrival. On
release 1.0 six deframer input registers by the ``ch_rx`` pins
(``u_deframer.rx_data_q[5..9]``, ``rx_parity_q[1]``) sat 0.4995 to 0.5006 ns
before the core mean; the next came 0.360 ns before it. The stage now delays
the leaf drivers of port registers more than 0.4 ns before their tree's
mean, to no later than 0.4 ns after it, with the delay cells of its
balancing step; the registers are those that a data input reaches through
logic and those that reach an output, found from the netlist. On the
release 1.1 layout the first round delayed the leaf of
``rx_data_q[5..9]``, ``rx_parity_q[1]`` and seven ``deframe_data_q``
registers, and the second that of ``rx_data_q[10]``, each with a
``clkbuf_1``.

A sign-off run of the slack, clocks and electrical checks on the layout that
the first version of these rounds made (6 threads, in a scratch clone of the
release build) passed slew, capacitance, hold and the core port skew, and
failed port skew in shift mode: ``u_ring.frame_q[36]_reg`` 1.5274 ns before
the scan clock's mean of 6.067 ns, against 1.5 ns, 4 of 13,353 port
registers over. The ring's tree is the shortest, and the scan clock reaches
every tree through its clock mux. The flow read the same registers 1.385 ns
early, so the stage now puts a delay cell at a mux's scan input when that
tree's port registers come more than 1.2 ns before the scan clock's mean,
which only shift mode passes through. That run also showed the second
round putting a second ``clkbuf_16`` after the scan pin's; the pin is now
buffered once (9e2354c).

Full run
--------

A clean clone of 6e5fc51 with an empty build folder ran ``make finish`` at
8 threads (110 minutes). Its stages up to GDS equal those of release 1.0:
the netlist, the placed database and the routed SDC are byte for byte the
same. ``make signoff`` then ran in the same clone on 9e2354c, pulled after
``make finish`` and changed from 6e5fc51 only in the repair stage's scripts
and the design review table, so every
stage before it was reused by its input hash, and on 593a6c4, pulled while
the repair stage ran, which changes only ``signoff/pending``.

=========================  ===========  ==============================================
Stage                      Time (min)   Note
=========================  ===========  ==============================================
synthesis and floorplan    1.2
global placement           2.3
resize                     44.8
detailed placement         1.5
clock tree and repair      4.0
global route and repair    9.0          overflow 0
detailed route             41.4
finish and GDS             3.6
repair stage, three        51           first round: 815 nets routed again, one core
rounds, finish and GDS                  leaf delayed for port skew; second: 126 nets,
                                        the ring's scan clock delayed by a
                                        ``clkbuf_1``; last: 10 drivers sized, 2 SRAM
                                        loads moved, 3 nets split, 22 hold buffers,
                                        49 nets routed again
hand-off views             5
sign-off run               27
own checks                 20
=========================  ===========  ==============================================

The flow's extraction after the stage read no slew or capacitance pin over
at ss or ff, hold +0.051 ns at ff, and setup failing only at the
``scan_out`` budgets that the flow's SDC times in a functional budget and
sign-off does not. The sign-off run of ``make signoff``:

.. code-block:: text

   SIGNOFF PASS chafer_nbr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: setup_slack_ns=0.11504 hold_slack_ns=0.051266 power_mw=110.86 synth_cells=37139

Every check passed: slack (48 items; worst setup +0.115 ns, worst hold
+0.051 ns), electrical (19), clocks (19, port skew in both modes), DRC (0
markers, density not checked), LVS, antenna, equivalence, gate-level
simulation, crossings, bench, coverage, mutants (the same two survivors),
power and IR.

The own checks that ``make signoff`` runs after the command, on the final
database:

==================================  ==============================================================
Check                               Result
==================================  ==============================================================
``make check-floorplan``            pass: every rule, 0 registers outside in each of 20 groups
``make clock-report``               fail: core tree 4.048 ns and 0.708 ns at ss in both modes
                                    (release 1.0: 4.037 and 0.842 ns); stack A 2.870 / 0.416 ns,
                                    stack B 2.883 / 0.419 ns met; every tree met at tt and ff
``make check-scan`` and fault       printed pass, but its length check had failed chain 12 (see
                                    below); after the fix, pass on the same database: 16 chains
                                    with their lengths, the shift run passing; the cut netlist
                                    fails
``make check-xprop`` and fault      pass on the RTL, synthesized and final netlists; the bad RTL
                                    fails
``make check-handoff`` and fault    pass: LEF, both netlists, six Liberty views; every damaged
                                    view fails
``make check-eco-lengths``          pass: no net over twice its length before the repair stage
==================================  ==============================================================

``make signoff`` ended with exit status 2, from ``make clock-report``.

``make check-scan`` printed PASS while its length check reported chain 12
open at ``test_mode``: repair had swapped the inputs of
``scan_out_gate_12`` and buffered ``test_mode`` to it, the trace took that
input, and the shift run's own ``status=0`` overwrote the failed length
check's status in the same shell. The log of release 1.0 shows the same
hidden failure. The verdict now has a name of its own (7219b44); with that
alone, the target ended ``check-scan: FAIL`` on this database, and the
length check now finds the chain's input by tracing ``test_mode`` back
through buffers (5f27686), after which it passed as above.

What remains
------------

The core tree misses its insertion and skew targets at ss after three
attempts (run records First pass after placement, First full pass at depth
16 and Closure pass). Its skew was 0.708 ns against 0.842 ns on release
1.0: the earliest sink was then ``u_deframer.deframe_data_q[8]_reg`` at
3.195 ns, on the leaf that the first round delayed for port skew (with
``rx_data_q[5..9]`` and ``rx_parity_q[1]``), and is now
``u_deframer.deframe_data_q[26]_reg`` at 3.340 ns. The tree balancing acts
on at most 50 early leaf drivers and found 87. The miss stands in
``signoff/pending`` with these figures.
