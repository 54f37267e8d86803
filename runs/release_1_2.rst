Release 1.2
===========

Release 1.2 is commit 1378ddf, the first release whose ``make signoff`` ran
as one invocation from an empty build folder. That run was on commit
64b446e; the release commit differs from it only in records (this one, the
run index, the README, the integration notes and the reasons in
``signoff/pending``). Its layout is release 1.1's, rebuilt from the
committed files: the same database and DEF, and the same GDS but for its
date fields. The block is not signed off, because the core clock tree
misses its insertion delay and skew targets at ss, which made ``make
signoff`` end with exit status 2.

How it was built
----------------

A clean clone of 64b446e, its ``build`` folder linked to a new, empty
folder under ``/var/cache``, ran ``make signoff`` once, at the flow's 8
threads, from 19:09 to 22:34. Nothing was stopped, restarted or pulled
while it ran. From 19:48 to 20:44 a CI run (``bash .ci/run`` on another
clean clone of 64b446e, with an empty home) shared the machine, which made
the resize step of placement take 51.5 minutes against 44.8 in release
1.1.

The stage times below are read from the stage stamps and output files that
the run wrote:

=========================  ===========  ==============================================
Stage                      Time (min)   Note
=========================  ===========  ==============================================
synthesis                  0.7
floorplan                  0.7
placement                  55.3         resize step 51.5
clock trees                3.9
route                      46.3         global route 9.0, detailed route 37.1
fill, final report, GDS    3.0          ``make finish`` ends after 109.8 minutes
repair stage, three        46.8         the rounds of the run record Third closure pass
rounds
hand-off views             4.7
sign-off run               24.5         DRC, the last check to end, at 1,467 s
own checks                 18.8
``make signoff``           204.5        exit status 2, from ``make clock-report``
=========================  ===========  ==============================================

The same layout as release 1.1
------------------------------

Every stage repeated release 1.1's result. The sha1 that the flow prints
for each database is the same for placement, the clock trees and detailed
route (``3_4_place_resized`` bf3e8670, ``4_1_cts`` 1291459e, ``5_2_route``
a4039439) and for the repair stage's filled database (``6_1_fill`` of the
variant ``base_eco``, 36b01cf6). Only the global route database differs
(a074634b against 8ed38679), while its log is the same line for line but
for the lines of times, the DEF written from each database is the same, and
the next stage's result is the same. The final DEF is equal to release
1.1's, and the final GDS differs from it only in the 350 date fields of its
library and structure headers: a digest taken record by record with those
fields left out is the same for both. The hand-off LEF, netlist, Liberty
views, SDC and the flat port timing of ``make check-handoff`` are equal to
release 1.1's, and its SPEF but for the date line. The three repair rounds
printed the same slack tables before their edits, and the stage the same
table after them, as release 1.1's; with the same database at the end, the
refactor in bea407c made the same choices.

Sign-off run of make signoff
----------------------------

.. code-block:: text

   signoff run signoff/chafer_nbr.toml --record --out build/signoff/chafer_nbr

   PASS  electrical   19 of 19 items passed, 314 s
   PASS  slack        48 of 48 items passed, 319 s
   PASS  clocks       19 of 19 items passed, 464 s
   PASS  drc          3 of 3 items passed, 1467 s
   N/A   record       32 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS chafer_nbr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every check passed. The run rewrote ``runs/signoff.csv`` with the same 32
figures, to the last digit, as release 1.1's (the file was unchanged in the
clone afterwards): setup +0.11504 ns, hold +0.051266 ns, power 110.86 mW,
78,570 timed endpoints, 37,139 cells after synthesis, and the bench
figures. Every other entry of the run's report (slew, capacitance, port
skew, drop, mutants, coverage and the rest) is equal to release 1.1's,
compared entry by entry, but for the folder names, the GDS's hash, the
seconds each check took, and the bench's simulation time, 21.74 s against
25.77 s.

The own checks that ``make signoff`` ran after the command:

==================================  ==============================================================
Check                               Result
==================================  ==============================================================
``make check-floorplan``            pass: every rule, 0 registers outside in each of 20 groups,
                                    49.8% utilization
``make clock-report``               fail: core tree 4.048 ns and 0.708 ns at ss in both modes
                                    (tt 2.299 / 0.391 ns, ff 1.558 / 0.259 ns); stack A
                                    2.870 / 0.416 ns, stack B 2.883 / 0.419 ns, ring
                                    2.614 / 0.425 ns at ss
``make check-scan`` and fault       pass: 16 chains, lengths and contents; the cut netlist fails
                                    (1 of 16 chains)
``make check-xprop`` and fault      pass on the RTL, synthesized and final netlists; the bad RTL
                                    fails
``make check-handoff`` and fault    pass: GDS, LEF, both netlists, six Liberty views; every
                                    damaged view fails
``make check-eco-lengths``          pass
==================================  ==============================================================

Release run
-----------

A clean clone of 1378ddf, the commit that adds this record up to here,
with its build folder linked to the one above:

.. code-block:: text

   signoff run signoff/chafer_nbr.toml --release --out build/signoff/release

   PASS  record       34 of 34 items passed, 0 s
   SIGNOFF PASS chafer_nbr: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every check passed again, and the record check found the figures equal to
those in ``runs/signoff.csv``. It took 27 minutes. Release 1.2 is commit
1378ddf.

A trial at the tree stage, not kept
-----------------------------------

While the run went on, a scratch copy of the tree script was tried on
release 1.1's placed database, at the tree stage only, to see whether a
level could come out of the core tree. In it each clock gate, and a copy of
it for each further group, drives up to 24 registers within 150 um
directly, and a clkbuf_4 twin drives each such group of free registers, so
the leaf buffers below the gates go. ``make clock-report``'s script, run on
the placement estimates after the stage's own repairs (the skew trim, its
pattern for leaves widened to gates and twins, and the timing repair), read
at ss in func, insertion delay / skew in ns:

========================================  ===============  ===============  ===============
Tree stage                                Core             Stack A          Stack B
========================================  ===============  ===============  ===============
the flow's (release 1.1)                  4.236 / 0.523    2.961 / 0.407    2.969 / 0.412
gates and twins drive registers           3.992 / 0.485    2.622 / 0.381    2.598 / 0.379
the same, builder clusters of 40 within   4.024 / 0.540    2.737 / 0.424    2.532 / 0.390
250 um
========================================  ===============  ===============  ===============

A gate's registers lie far apart, so groups of 24 within 150 um took the
core tree's gates and their copies from 512 to 1,161, and its twins from
110 to 233. The tree builder, given 1,394 sinks in place of 622, added a
level (``clkbuf_4_*``), so that of the leaf level's 0.37 to 0.39 ns only
0.244 ns was gained; larger builder clusters did not remove the level. The
path to the latest register still has six buffer levels between the trunk's
driver and the twin, at 0.36 to 0.56 ns each. The trial was not taken
further or into the flow: the register clock-pin slew rose from 0.14 to
0.36 ns at ss, and the insertion delay would still miss 3.5 ns.

What is open
------------

The core tree misses its insertion delay (4.048 ns against 3.5 ns) and skew
(0.708 ns against 0.6 ns) targets at ss, after three attempts and the trial
above; it is a target of the project's own ``make clock-report``, not a
sign-off item, and stands in ``signoff/pending``.
