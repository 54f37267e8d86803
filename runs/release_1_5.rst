Release 1.5
===========

Release 1.5 is the layout of commit bca2e47, whose RTL keeps the event
numbers through a ring reset and a core reset that do not overlap, and
shows event_number with the same lag as the flags (design review rows 46
and 47). Its repair stage keeps a sized cell at its place when
legalization moved it far. It was built by one ``make signoff`` from a
clean checkout of bca2e47 with an empty build folder. Later commits add
documents and records only.

.. image:: release_1_5.png
   :alt: the final layout, coloured by floorplan group

The picture was drawn from the final database by ``flow/image.tcl`` with
``BY_GROUP=1`` and ``flow/layout_image.py``: SRAMs green, stack A dark
blue, stack B light blue, the core side of the gearboxes orange, the ring
purple, other core logic red.

The fault
---------

Release 1.4 reset the shown numbers (``event_number_q``) with the ring
reset, and let the base take them only once a valid flag had set at the
end of the hold after the ring's refill. Until then the base was cleared
whenever the ring saw the core in reset. The ring sees the core's running
level two to three ring cycles late, so a core reset seen during a ring
reset or its refill, or one not yet seen when a ring reset began,
restarted the core's counters while the base went to 0. The numbers
returned to 0 for resets that did not overlap, and an ``event_ack`` read
before the resets acknowledged the first event after them.

The ``events`` cases ``ring_then_core_reset`` and ``core_then_ring_reset``
reproduce it at the pins. Port 6 (port 3) takes a parity error, which the
controller acknowledges. With every port idle, ``ring_rst_n`` is held low
for 200 ns and ``core_rst_n`` for 125 ns, the second reset beginning 60 ns
after the first one's synchronizer has released (``+gap=`` sets it). The
first status after both resets must show the number kept. The controller
then streams a write burst whose first word has a parity error and loads
its configuration again with the ``event_ack`` that it read before the
resets, which must acknowledge nothing. With the committed bench on the
RTL of c95664c each case fails alone at depths 16 and 8, and at gaps of
10, 60 and 150 ns:

.. code-block:: text

   case ring_then_core_reset: ring reset, then a core reset 60 ns after its synchronizer released, port 6 kept at its event_number
   BENCH FAIL 275400.0 ns: ring_then_core_reset: port 6 event_number 0, flags 00 after the resets (expected 1, 00)
   BENCH FAIL 403100.0 ns: ring status of load 8: port 6 error_flag 0, model 1
   case core_then_ring_reset: core reset, then a ring reset 60 ns after its synchronizer released, port 3 kept at its event_number
   BENCH FAIL 266000.0 ns: core_then_ring_reset: port 3 event_number 0, flags 00 after the resets (expected 1, 00)

Release 1.4 also delayed the synchronized count by two ring cycles and
registered the number shown, so event_number lagged its cause by up to 6
ring cycles against 4 for the flags. The case ``event_number_lag`` resets
stack B a given number of ring cycles before a load (``+lead=``) and
checks that the status of that load shows both ``reset_flag`` and the new
event_number. On the RTL of c95664c it fails at leads of 2 and 3 with
``reset_flag`` 1 and the old number, and passes at 4. On the repaired RTL
it passes at 2, 3 and 4. At 0 and 1 both RTLs show neither, as allowed.
The committed case uses a lead of 3.

The repair
----------

A new reset synchronizer on the ring clock, ``u_number_reset``, is reset
by ``core_rst_n | ring_rst_n``, so it is asserted only while both pins are
low (572e535). The count synchronizers, the count register, the hold
register, the shown numbers and the bases are reset by it alone, so a ring
reset that does not overlap a core reset leaves them running however close
the two are, and the base takes the last number shown whenever the ring
sees the core in reset. The count is registered once after its
synchronizer, which still covers a count sampled torn one cycle before the
core's level, and outside the hold the status shows the base plus that
count without a further register, so event_number lags its cause by at
most 4 ring cycles. The release 1.4 flags ``number_valid_q`` and the
second count register are gone.

Where the numbers do return to 0 (both reset pins low together), the
controller's rule is that after a ring reset it writes each port's
``event_ack`` only from a status captured after that reset. The interface
specification and the integration notes say so, and they now say that the
controller sends to a port only after a status captured after the core
reset shows both of the port's flags at 0, in place of resuming every port
on its first write credits (bca2e47).

With the repair every ``events`` case passes at depths 16 and 8, the whole
``events`` run passes at both depths, and ``signoff run --only
lock,design,bench,coverage,mutants`` on 572e535 passed: bench 19 of 19
items in 49 s, coverage 3 of 3, mutants with the two listed survivors.
``make check-xprop-rtl`` passed.

Not checked: a ring reset and a core reset whose pin edges meet within a
flop's setup window, where ``u_number_reset`` may see a runt. The bench
drives the pins apart, and the interface leaves such resets to the
controller's rule above. A probe with ``event_number_lag`` at leads of 5
and 6 failed the model's ``update_pending`` check on both RTLs, which is
listed in ``signoff/pending`` (``bench_update_pending_model``).

The repair stage
----------------

Release 1.4's ``make check-eco-lengths`` failed on one net whose load the
first repair round had sized and legalization had moved 9.2 um. After
the stage's legalization, each cell of the first two rounds whose master
changed and that moved over 5 um now gets its old master, orientation and
place back, locked, and the rest are legalized again until a pass keeps
no cell (``FLW-0977`` for each cell, ``FLW-0978`` for the count, bce8f51).
The last round's sizes mend nets over their limits and stand. On a placed
copy of the flow's example design with 20 to 24 cells sized by hand, every
kept cell ended at its old master, place and orientation, no sized cell
ended over the limit and ``check_placement`` passed.

In this run the stage kept 78 cells in the first round and 58 in the
second (``FLW-0978``), each moved 5.4 to 19.3 um as its larger size, and
``6_eco_grown.txt`` listed no net after any round.

make signoff from a clean checkout
----------------------------------

A clean clone of bca2e47 beside the locked limits, its ``build`` folder new
and empty under ``/var/cache``, ran ``make signoff`` at the flow's 8
threads with an empty home directory from 23:31. CI ran beside it on
another clone during placement and the tree. No stage was restarted or run
by hand.

=========================  ===========  ==============================================
Stage                      Time (min)   Note
=========================  ===========  ==============================================
synthesis, floorplan       1            37,701 cells
placement                  8            global, resize and detailed, beside CI
clock trees                5
route                      54           global route 11 (0 overflow on every
                                        layer), detailed route 43
fill, final report, GDS    4            GDS at 00:43, 72 minutes in
repair stage, three        71           78, 58 and 0 sized cells kept at their
rounds                                  place
hand-off views             5
sign-off run               28           DRC, the last check to end, at 1,680 s
own checks                 21           every check and fault target passed
=========================  ===========  ==============================================

Before the repair stage the flow's own report read setup -0.628 ns at ss
on four ``scan_out`` paths of the flow's SDC, which sign-off does not
time, and hold -0.114 ns at ff on 23 endpoints, which the first round
repaired.

.. code-block:: text

   signoff run signoff/chafer_nbr.toml --record --out build/signoff/chafer_nbr

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        19 of 19 items passed, 73 s
           note: the runs took 42 s in all; over 40 s makes gatesim and mutants slow
   PASS  electrical   19 of 19 items passed, 290 s
   PASS  slack        48 of 48 items passed, 295 s
   PASS  clocks       19 of 19 items passed, 540 s
   PASS  mutants      2 of 2 items passed, 944 s
   PASS  drc          3 of 3 items passed, 1680 s
   N/A   record       32 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS chafer_nbr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=========================================  =========================================  ==========================
Figure                                     Release 1.5                                Release 1.4
=========================================  =========================================  ==========================
setup WNS, every mode and corner           +0.125 ns (func ss, a write gearbox        +0.111 ns
                                           synchronizer to an entry's clock gate)
hold WNS, every mode and corner            +0.053 ns (ff)                             +0.054 ns
clock-pin slew at tt, at most 150 ps       114.94 ps, 0 of 13,503 pins over           109.35 ps
slew at ss, at most 0.75 ns                0 pins over, worst 0.7241 ns               0, worst 0.6846 ns
capacitance at ss                          0 pins over, worst 19.35 fF (``dout1``)    0, worst 20.43 fF
core port skew at ss, at most 0.5 ns       0.185 ns                                   0.167 ns
scan port skew in shift at ss, at most     0.773 ns                                   0.786 ns
1.5 ns
static drop, VDD / VSS                     0.3346% / 0.3248%                          0.3396% / 0.3298%
power on the workload, tt                  125.96 mW                                  126.90 mW
cells after synthesis                      37,701                                     37,994
timed endpoints                            93,341                                     93,342
cell area                                  850,209 um2                                852,589 um2
wire length                                4,658,020 um                               4,666,222 um
utilization                                50.8%                                      50.8%
mutants, all and control                   96.7% (29 of 30), 95% (19 of 20)           the same
=========================================  =========================================  ==========================

The bench's runs took 42 s of simulation in all, over the 40 s that the
command asks for (own pending row ``bench_time``). The run rewrote
``runs/signoff.csv`` with these figures.

``signoff run --release`` on 14c6b54, which adds these records, from a
clean clone beside the locked limits with the same build folder, ended
SIGNOFF PASS with 30 checks passed (record 34 of 34 figures equal) in 29
minutes. Its bench runs took 35.5 s.

Own checks
----------

``make clock-report`` on the final database with the flow's SPEF, no
derates, insertion delay / skew in ns in ``func``:

=========  =================  =================  =================  =================
Corner     Core               Stack A            Stack B            Ring
=========  =================  =================  =================  =================
ss         3.392 / 0.494      2.063 / 0.233      2.100 / 0.264      2.733 / 0.479
tt         1.928 / 0.324      1.157 / 0.112      1.174 / 0.128      1.537 / 0.282
ff         1.317 / 0.249      0.790 / 0.085      0.794 / 0.091      1.049 / 0.201
=========  =================  =================  =================  =================

Every tree passed at every corner in both modes, against 3.5 / 0.6 ns for
the core and 3.0 / 0.5 ns for each stack at ss. The scan clock's tree in
``shift`` reads 5.505 / 0.494 ns at ss on the core clock's sinks.

==================================  ==============================================================
Check                               Result
==================================  ==============================================================
``make check-floorplan``            pass: every rule, 0 registers outside in each group,
                                    50.8% utilization
``make clock-report``               pass at every corner in both modes (table above)
``make check-scan`` and fault       pass: 16 chains, 13,503 scan flops; the cut netlist fails
``make check-xprop`` and fault      pass on the RTL, synthesized and final netlists; the bad RTL
                                    fails
``make check-handoff`` and fault    pass; every damaged view fails
``make check-eco-lengths``          pass: no net grown past the bounds of twice its length and
                                    25 um more
==================================  ==============================================================

The invocation ended with exit status 0 after 197 minutes (3:16:50).

Not checked in this run: DRC density (the command does not check it), the
inside of the SRAMs (black boxes for DRC and LVS), and timing of SRAM
paths beyond the typical-only Liberty with its 10% derate.
