Release 1.3
===========

Release 1.3 is commit b18021b, which adds this record up to its own
checks; later commits add them and the release run. Its layout is the
first built from the repaired RTL (the event acknowledges, the stacks' handshake flops under the
ring reset, and the stack reset kept behind parity errors; design review
rows 42 to 44) and the first with the core and stack clock trees built by
levels as the flow's default (run record Trees by levels, runs 15 and 16).
Its ``make signoff`` ended SIGNOFF PASS with 29 checks passed, but it is
not one run from a clean checkout: the run of record restarted from the
repair stage in the build folder of a clean-checkout run whose sign-off
failed, as told below, so the block is not signed off until one
``make signoff`` from a clean checkout of this layout's flow passes.

.. image:: release_1_3.png
   :alt: the final layout, coloured by floorplan group

The picture was drawn from the final database by ``flow/image.tcl`` with
``BY_GROUP=1`` and ``flow/layout_image.py``: SRAMs green, stack A dark
blue, stack B light blue, the core side of the gearboxes orange, the ring
purple, other core logic red.

How it was built
----------------

A clean clone of e91fe10, its ``build`` folder linked to a new, empty folder
under ``/var/cache``, started ``make signoff`` at the flow's 8 threads at
19:54. While it ran, the clone was moved forward to bece8fd, which changes
only the testbench (a stronger ``repeat_after_event`` case and shorter
waits in four runs), and the flow variant ``builder`` ran beside it in
another clone until 22:57. That invocation reached GDS at 21:10 and ended
its repair stage at 22:38:

=========================  ===========  ==============================================
Stage                      Time (min)   Note
=========================  ===========  ==============================================
synthesis                  0.5
floorplan                  0.7
placement                  6.1          global 2.5, resize 2.0, detailed 1.4
clock trees                4.1
route                      61.0         global route 8.2, detailed route with three
                                        rounds of antenna repair 52.7
fill, final report, GDS    4.1          ``make finish`` ends after 76 minutes
repair stage, three        88
rounds
=========================  ===========  ==============================================

Its sign-off run failed the electrical check at ss, 13 pins over the
0.75 ns slew limit in both modes:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 543 s
           fail slew/func/ss_100C_1v60: 13 pins over; worst ANTENNA_3821/DIODE 0.8427 ns (at most 0.75)
   PASS  slack        48 of 48 items passed, 547 s

Eleven were antenna diodes that the route stage had put by stack A's clock
mux at the west edge. The repair stage's first round puts a branch buffer
halfway along each long scan clock branch and moved only the mux's pin to
it, so the driver's net still ran 1.4 mm to the diodes. The other two were
the output ports ``ch_tx_credit_port[1]`` (0.81 ns) and
``ch_tx_credit_valid`` (0.78 ns), whose ``buf_12`` port buffers stand
1.4 mm from the east pins; the last round took a port for an undriven pin
and only warned. The invocation was stopped during the sign-off run. The
project's clock report on its final database and SPEF read the core tree at
3.420 ns and 0.672 ns at ss, and 0.126 ns of clock-pin slew at tt: the
repair stage's balancing had found 82 of 3,109 core leaf drivers more than
0.55 ns early and, over its limit of 50, left the tree alone.

Three changes to the repair stage followed, each tried on that run's
routed database before it went in (3a71048, 54ee52c, cf16792): the branch
buffers take the diodes on the far half of their branch, the last round
sizes and splits the drivers of output ports (``output385`` and
``output387`` to ``buf_16``, then split halfway), and the balancing acts on
up to 5% of a tree's leaf drivers. ``make signoff`` was then run again in
the same clone on cf16792, at 23:21. Every stage up to GDS found its inputs
unchanged and kept its database, so the repair stage, the hand-off views,
the sign-off run and the own checks ran on the routed database of the first
invocation:

=========================  ===========  ==============================================
Stage                      Time (min)   Note
=========================  ===========  ==============================================
stages up to GDS           0            inputs unchanged, databases kept
repair stage, three        86           balancing delayed 82 core leaf drivers in round
rounds                                  1; the last round split both port nets
hand-off views             10
sign-off run               33           DRC, the last check to end, at 1,982 s
=========================  ===========  ==============================================

The repair stage ended with no pin over a slew, capacitance or fanout
limit on the flow's extraction at either corner (the fanout figure counts
antenna diodes, as before, on one SRAM output), and with the flow's own
constraints' three ``scan_out`` misses, which sign-off does not time.

Sign-off run of make signoff
----------------------------

.. code-block:: text

   signoff run signoff/chafer_nbr.toml --record --out build/signoff/chafer_nbr

   PASS  electrical   19 of 19 items passed, 384 s
   PASS  slack        48 of 48 items passed, 387 s
   PASS  clocks       19 of 19 items passed, 667 s
   PASS  drc          3 of 3 items passed, 1982 s
   N/A   record       32 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS chafer_nbr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=========================================  =========================================  ==================
Figure                                     Release 1.3                                Release 1.2
=========================================  =========================================  ==================
setup WNS, every mode and corner           +0.124 ns (func ss, a write gearbox        +0.115 ns
                                           entry to ``die5_ce_n``)
hold WNS, every mode and corner            +0.070 ns                                  +0.051 ns
clock-pin slew at tt, at most 150 ps       128.25 ps, 0 of 13,398 pins over           (tree builder)
slew at ss, at most 0.75 ns                0 pins over, worst 0.7095 ns               0, worst 0.726 ns
capacitance at ss                          0 pins over, worst 22.26 fF (``dout1``)    0, worst 26.14 fF
core port skew at ss, at most 0.5 ns       0.203 ns                                   0.361 ns
scan port skew in shift at ss, at most     0.779 ns                                   1.366 ns
1.5 ns
static drop, VDD / VSS                     0.3345% / 0.3244%                          0.313% / 0.303%
power on the workload, tt                  125.26 mW                                  110.86 mW
cells after synthesis                      37,402                                     37,139
timed endpoints                            92,555                                     78,570
cell area                                  843,942 um2                                788,476 um2
wire length                                4,651,140 um                               4,476,370 um
=========================================  =========================================  ==================

The power rose by 14.4 mW with the gate copies, the enable buffers and
the hold buffers of the trees by levels. The run rewrote
``runs/signoff.csv`` with these figures.

Own checks
----------

``make clock-report`` on the final database with the flow's SPEF, no
derates, insertion delay / skew in ns (the scan clock's figures in
``shift`` are counted from ``scan_clk`` through each tree's mux):

=========  =================  =================  =================  =================
Corner     Core               Stack A            Stack B            Ring
=========  =================  =================  =================  =================
ss, func   3.379 / 0.532      2.055 / 0.265      2.080 / 0.268      2.675 / 0.402
ss, shift  5.517 / 0.532      4.413 / 0.265      4.319 / 0.268      4.568 / 0.402
tt, func   1.915 / 0.345      1.155 / 0.143      1.172 / 0.137      1.507 / 0.238
tt, shift  3.166 / 0.345      2.550 / 0.143      2.486 / 0.137      2.623 / 0.238
ff, func   1.302 / 0.254      0.791 / 0.112      0.799 / 0.101      1.028 / 0.171
ff, shift  2.162 / 0.254      1.753 / 0.112      1.705 / 0.101      1.798 / 0.171
=========  =================  =================  =================  =================

The core tree's earliest sink at ss is ``read_credit_port[0]_reg`` (2.846 ns)
and its latest ``u_ring.core_request_seen_q_reg`` (3.379 ns). The worst
clock-pin slew is 0.209 ns at ss and 0.130 ns at tt on this SPEF; the
command read 128.25 ps at tt. Against release 1.2 (4.048 / 0.708, stacks
2.870 / 0.416 and 2.883 / 0.419, ring 2.614 / 0.425 at ss), the core tree
is 0.669 ns shorter and its skew 0.176 ns smaller.

The own checks that ``make signoff`` ran after the command took 29 minutes,
and the invocation ended with exit status 0 after 155 minutes:

==================================  ==============================================================
Check                               Result
==================================  ==============================================================
``make check-floorplan``            pass: every rule, 0 registers outside in each group,
                                    50.7% utilization
``make clock-report``               pass at every corner in both modes (table above)
``make check-scan`` and fault       pass: 16 chains, lengths and contents; the cut netlist fails
                                    (1 of 16 chains)
``make check-xprop`` and fault      pass on the RTL, synthesized and final netlists; the bad RTL
                                    fails
``make check-handoff`` and fault    pass: GDS, LEF, both netlists, six Liberty views; every
                                    damaged view fails
``make check-eco-lengths``          pass
==================================  ==============================================================

The hand-off models' margins against the signed-off flat timing are in the
integration notes.

Release run
-----------

A clean clone of b18021b, the commit that adds this record up to its own
checks, with its build folder linked to the one above, from 01:27 to 02:06
while the own checks ran:

.. code-block:: text

   signoff run signoff/chafer_nbr.toml --release --out build/signoff/release

   PASS  drc          3 of 3 items passed, 2309 s
   PASS  record       34 of 34 items passed, 0 s
   SIGNOFF PASS chafer_nbr: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every check passed again, and the record check found the figures equal to
those in ``runs/signoff.csv``. Release 1.3 is commit b18021b. The bench's
simulation time in the sign-off run was 44.6 s, over the 40 s that the
command asks for, with its other checks on the machine; it stands in
``signoff/pending``.

The RTL repairs
---------------

Simulation at the pins of release 1.2's RTL, at gearbox depths 16 and 8,
showed three faults. A port's flags were cleared by an ``event_ack``
written for an earlier event: after a core reset the event numbers start
again at 0 while the ring keeps and resends the controller's
``event_ack``, and sixteen parity errors in a row bring a blocked port's
number back to the acknowledged value, so a routine load reopened the port
and data words of a write burst ran on the die as read bursts. A ring reset
while a stack clock was stopped left the withdrawn request in the stack's
handshake flops, and the stack took the withdrawn update on its restart
while ``update_pending`` read 0 (port 4's read burst ended after 87 words
instead of 512). A stack reset that met a run of 18 or more parity errors
of its port was never counted.

The core now keeps the last ``event_ack`` it took since its reset, an
update acknowledges only with an ``event_ack`` that differs from it and
equals the event number, and a blocked port's event number steps past the
last ``event_ack`` taken. The ring reset also clears each stack's request
synchronizer, request-seen and acknowledge flops through a new reset
synchronizer on each stack clock. A flop for each port keeps a deferred
stack reset until a cycle without a parity error. The bench's new run
``events`` holds one case for each fault and a fourth for the repeated
``event_ack`` in the cycle before the step; each case failed on release
1.2's RTL at both depths and passes on the repaired RTL:

============================  ===================================================================
Case                          Release 1.2's RTL
============================  ===================================================================
``ack_after_core_reset``      port 0: command cycle (byte ce) with no operation pending, 1434
                              errors (1458 at depth 8)
``sixteen_errors``            port 5 error_flag 0, model 1; command cycle (byte d2) with no
                              operation pending, 1535 errors
``repeat_after_event``        port 1: command cycle (byte 77) with no operation pending
``ring_reset_stopped_stack``  stack B update_pending 0 with its clock stopped since the ring
                              reset; cycle 348 of port 4's read burst saw write data, 2136 errors
``reset_behind_errors``       port 3 reset_flag 0, event_number 8 (expected 1 and 9), 28 errors
============================  ===================================================================

The ``aborts`` run acknowledged every round by the defaults of a ring
reset after exactly 16 errors, which the new rule no longer allows; its
rounds now alternate between a ring load and a ring reset, still 130 of
them with ``aborted_bursts`` checked past 128. The mutant draw of the
changed RTL gave the same two survivors as before, now numbered 11 and
106; a new survivor of the first pass (``ack_changed[1]`` stuck at 1, seen
only in the cycle before the step) is caught by ``repeat_after_event``.
The bench's runs took about 31 s together under the load of the layout
runs, against 21.74 s in release 1.2's run, and a pass over their waits
took 4.5% of the simulated time out. Not run on the repaired RTL: the
Murphi models (``make model``).
