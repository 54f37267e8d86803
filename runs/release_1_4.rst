Release 1.4
===========

Release 1.4 is the layout of commit 2e41e67, whose RTL keeps the event
numbers across a core reset (design review row 45). It was built by one
``make signoff`` from a clean checkout of 2e41e67 with an empty build
folder, whose command run ended SIGNOFF PASS and whose own check ``make
check-eco-lengths`` failed on one net, so the block is not signed off.
Later commits add records only.

.. image:: release_1_4.png
   :alt: the final layout, coloured by floorplan group

The picture was drawn from the final database by ``flow/image.tcl`` with
``BY_GROUP=1`` and ``flow/layout_image.py``: SRAMs green, stack A dark
blue, stack B light blue, the core side of the gearboxes orange, the ring
purple, other core logic red.

The fault
---------

Release 1.3 told a stale ``event_ack`` from a new one by its value only:
the core ignored the first update after its reset and any update that
repeated the last ``event_ack`` taken. The core reset returned the event
numbers to 0, so an ``event_ack`` for an event before the reset that
reached the core in a later update (in the frame being shifted at the
reset, or in a frame that the controller had composed before it read a
status taken after the reset) was an ordinary changed update, and it
matched the first event after the reset.

Two ``events`` cases reproduce it at the pins. In
``ack_composed_before_reset`` port 4 takes a parity error, the controller
reads event_number 1 at the end of the frame after the capturing load and
writes it into the frame after the one already composed, and a core reset
falls early in the composed frame. On the status captured after the reset
the controller resumes the port with a write burst whose first word has a
parity error, one ring cycle before the load with the old ``event_ack``.
In ``ack_shifted_at_reset`` the ``event_ack`` of port 2 is in the frame
being shifted at the reset, the controller resumes the port on its first
write credits, and the burst with the error follows 9 us after the reset.
Both check that the flags stay set and that no word sent after the new
event reaches the die.

With the committed bench (9a6d926) on release 1.3's RTL (be1df2c), both
cases fail at gearbox depths 16 and 8, with 41 failures each, the cap:

.. code-block:: text

   case ack_composed_before_reset: event_ack of port 4 composed before a core reset, loaded after a new error
   BENCH FAIL 162500.0 ns: ring status of load 3: port 4 event_number 0, model 1
   BENCH FAIL 162983.7 ns: port 4: command cycle (byte 05) with no operation pending
   case ack_shifted_at_reset: event_ack of port 2 in the frame shifted at a core reset, loaded after a new error
   BENCH FAIL 125229.9 ns: port 2: command cycle (byte f6) with no operation pending

The data words of the write burst run on the die as commands.

The repair
----------

The ring now shows each port's count plus a base of 4 bits and subtracts
the base from every ``event_ack`` that it sends to the core (2928523).
While the ring sees the core in reset and for four ring cycles after, the
shown number is held and the base takes it, so the numbers go on from the
last one shown and a stale ``event_ack`` names a number that is not shown
again for 16 events. The count is delayed two ring cycles after its
synchronizer, because a Gray counter that the reset clears can be sampled
torn a cycle before the level, and the core's update waits for the end of
the hold. The base has no reset: a ring reset alone keeps it, and
overlapping resets (power-up) clear it. The controller's rule stays the
same: it writes the event_number that it read. The interface and design
specifications say so (2e41e67). The change adds about 140 flops and 16
four-bit adders in the ring domain; synthesis gives 38,002 cells (37,402
in release 1.3).

With the repair, the two cases and every other run of the bench pass at
depth 16 (``signoff run --only lock,design,bench``, 19 of 19 items) and
at depth 8 (all twelve runs, built by hand with the depth changed in a
copy of the RTL). ``signoff run --only lock,design,bench,coverage,mutants``
on 2e41e67 passed: coverage 3 of 3, mutants 96.7% (29 of 30) and 95% (19
of 20), with the two listed survivors. ``make check-xprop-rtl`` passed.

Not checked: the two-cycle delay of the count and the length of the hold
guard against a count sampled torn while the reset clears it, which
zero-delay simulation never produces, so the bench cannot tell them from a
shorter delay; they rest on the timing argument above. The Murphi models
leave out the core reset and were not run.

No ECO was made on release 1.3's routed database; the layout is a new run
from the changed RTL.

make signoff from a clean checkout
----------------------------------

A clean clone of 2e41e67, its ``build`` folder new and empty under
``/var/cache``, ran ``make signoff`` at the flow's 8 threads with an empty
home directory from 03:35. CI ran beside it on another clone during
placement. No stage was restarted or run by hand.

=========================  ===========  ==============================================
Stage                      Time (min)   Note
=========================  ===========  ==============================================
synthesis                  1            37,994 cells
floorplan                  1
placement                  10           global, resize and detailed, beside CI
clock trees                9
route                      64           global route 13 (0 overflow on every
                                        layer), detailed route 51, 0 violations
fill, final report, GDS    10           GDS at 05:10, 95 minutes in
repair stage, three        72
rounds
hand-off views             6
sign-off run               29           DRC, the last check to end, at 1,745 s
own checks                 23           ``make check-eco-lengths`` failed, exit 2
=========================  ===========  ==============================================

Before the repair stage the flow's own report read setup -0.437 ns at ss
on three ``scan_out`` paths of the flow's SDC, which sign-off does not
time, and hold +0.027 ns at ff.

.. code-block:: text

   signoff run signoff/chafer_nbr.toml --record --out build/signoff/chafer_nbr

   PASS  bench        19 of 19 items passed, 75 s
   PASS  crossings    9 of 9 items passed, 175 s
   PASS  electrical   19 of 19 items passed, 377 s
   PASS  slack        48 of 48 items passed, 380 s
   PASS  clocks       19 of 19 items passed, 657 s
   PASS  mutants      2 of 2 items passed, 1008 s
   PASS  drc          3 of 3 items passed, 1745 s
   N/A   record       32 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS chafer_nbr: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check was not applicable in this run: the clone lay where the
command finds no locked limits to compare ``signoff/chafer_nbr.limits.toml``
with, and the other 28 checks ran against that file. The release run below
compares them.

=========================================  =========================================  ==================
Figure                                     Release 1.4                                Release 1.3
=========================================  =========================================  ==================
setup WNS, every mode and corner           +0.111 ns (func ss, a write gearbox        +0.124 ns
                                           entry to ``die7_dq_out[3]``)
hold WNS, every mode and corner            +0.054 ns (ff)                             +0.070 ns
clock-pin slew at tt, at most 150 ps       109.35 ps, 0 of 13,534 pins over           128.25 ps
slew at ss, at most 0.75 ns                0 pins over, worst 0.6846 ns               0, worst 0.7095 ns
capacitance at ss                          0 pins over, worst 20.43 fF (``dout1``)    0, worst 22.26 fF
core port skew at ss, at most 0.5 ns       0.167 ns                                   0.203 ns
scan port skew in shift at ss, at most     0.786 ns                                   0.779 ns
1.5 ns
static drop, VDD / VSS                     0.3396% / 0.3298%                          0.3345% / 0.3244%
power on the workload, tt                  126.90 mW                                  125.26 mW
cells after synthesis                      37,994                                     37,402
timed endpoints                            93,342                                     92,555
cell area                                  852,589 um2                                843,942 um2
wire length                                4,666,222 um                               4,651,140 um
utilization                                50.8%                                      50.7%
=========================================  =========================================  ==================

The bench's runs took 48 s of simulation in all, over the 40 s that the
command asks for (own pending row ``bench_time``). The run rewrote
``runs/signoff.csv`` with these figures.

Own checks
----------

``make clock-report`` on the final database with the flow's SPEF, no
derates, insertion delay / skew in ns at ss in ``func``:

=========  =================  =================  =================  =================
Corner     Core               Stack A            Stack B            Ring
=========  =================  =================  =================  =================
ss, func   3.337 / 0.462      2.084 / 0.314      2.083 / 0.288      2.893 / 0.453
tt, func   1.908 / 0.324
ff, func   1.307 / 0.248
=========  =================  =================  =================  =================

Every tree passed at every corner in both modes. The scan clock's tree in
``shift`` reads 5.412 / 0.462 ns at ss on the core clock's sinks.

The own checks that ``make signoff`` ran after the command took 23
minutes, and the invocation ended with exit status 2 after 224 minutes
(3:44:23):

==================================  ==============================================================
Check                               Result
==================================  ==============================================================
``make check-floorplan``            pass: every rule, 0 registers outside in each group,
                                    50.8% utilization
``make clock-report``               pass at every corner in both modes (table above)
``make check-scan`` and fault       pass: 16 chains, lengths and contents; the cut netlist fails
                                    (1 of 16 chains)
``make check-xprop`` and fault      pass on the RTL, synthesized and final netlists; the bad RTL
                                    fails
``make check-handoff`` and fault    pass: GDS, LEF, both netlists, six Liberty views; every
                                    damaged view fails
``make check-eco-lengths``          fail: one net at over twice its length
==================================  ==============================================================

.. code-block:: text

   check-eco-lengths: FAIL, nets at over twice their length:
   _15931_ 4.14 29.96 7.236714975845412 4.188 15.827
   make: *** [Makefile:171: signoff] Error 1

The columns are the routed length before the repair stage and after it,
their ratio, and the pin span before and after, in um. The net runs from
``_33423_`` (``nor2_1``, output) to pin A2 of ``_33426_``, in the band of
gearbox 0. The repair stage sized ``_33426_`` from ``o311ai_1`` to
``o311ai_2``, and legalization moved it from (580.1, 1806.1) to (570.9,
1795.2) um, so the pins lie 15.8 um apart instead of 4.2. The stage's
first length check read 30.6 um, the grown-net reroute of ``flow/eco_route.tcl``
(every other net's wire kept, the grown nets' wires removed, global and
detailed route again) gave 30.0 um, and the check allows twice the old
length or 25 um more. The detour adds about 26 um of met1/met2 wire to a
one-load net, which the command's timing and electrical checks, run on
the same database, passed. The check stays failed and the item stands in
``signoff/pending``: a change to the repair stage, or a scripted reroute
of the net, would change the database, and the block is signed off only
by a ``make signoff`` from a clean checkout that passes every step, which
takes 3 h 44 min here and was not made in this session. The block is
therefore not signed off.

Release run
-----------

A clean clone of f3adf1d, the commit that adds ``runs/signoff.csv`` and
the picture, beside the locked limits and with its build folder linked to
the one above, from 07:28 to 08:11, after the own checks had ended:

.. code-block:: text

   signoff run signoff/chafer_nbr.toml --release --out build/signoff/release

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        19 of 19 items passed, 65 s
   PASS  drc          3 of 3 items passed, 2507 s
   PASS  record       34 of 34 items passed, 0 s
   SIGNOFF PASS chafer_nbr: 30 passed; not applicable: frozen, rebuilt, levels, faults

The lock matched, every check passed again, and the record check found
the figures equal to those in ``runs/signoff.csv``. The bench's runs took
42 s of simulation in this run.
