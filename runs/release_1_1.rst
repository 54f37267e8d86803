Release 1.1
===========

Release 1.1 is commit 2648e00. Its layout is layout B of the second closure
pass up to GDS, taken through the repair stage of the third closure pass
(run record Third closure pass). The block is not signed off, because the
core clock tree misses its insertion delay and skew targets at ss.

How it was built
----------------

A clean clone of 6e5fc51 with an empty build folder (linked to
``/var/cache``) ran ``make finish`` at 8 threads, and then ``make signoff``
in the same clone on 9e2354c, which changes from 6e5fc51 only the repair
stage's scripts and the design review table, so every stage before the
repair stage was reused by its input hash. While the repair
stage ran, the clone was brought to 593a6c4, which changes only
``signoff/pending`` (the rows of the four sign-off items that the new
repair stage was expected to close); the sign-off run read that list. The
release commit differs from 593a6c4 only in records and in
``runs/signoff.csv``, which ``make signoff`` wrote. ``signoff run
signoff/chafer_nbr.toml --release`` then ran on a clean clone of the
release commit whose build folder was that of the clone above.

=========================  ===========  ==============================================
Stage                      Time (min)   Note
=========================  ===========  ==============================================
``make finish``            110          synthesis to GDS
repair stage, three        51           see the run record Third closure pass
rounds
hand-off views             5
sign-off run               27           DRC, the last check to end
own checks                 20
release run                27
=========================  ===========  ==============================================

Sign-off run of make signoff
----------------------------

.. code-block:: text

   signoff run signoff/chafer_nbr.toml --record --out build/signoff/chafer_nbr

   SIGNOFF PASS chafer_nbr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every check passed: DRC (the kit's deck, 0 markers, density not checked),
LVS, antenna, routing, grid, placement, macros, parasitics, corners,
electrical (0 pins over at any corner; worst slew 0.726 ns at
``clkbuf_leaf_52_core_clk_root/A`` against 0.75 ns, worst capacitance
26.14 fF at ``g_port[0]``'s ``dout1[29]`` against 27.56 fF), slack (worst
setup +0.115 ns at func ss, worst hold +0.051 ns at ff), clocks (port skew:
core 0.361 ns against 0.5 ns, stack A 0.190 ns and stack B 0.127 ns against
0.909 ns, ring 0.027 ns, scan clock in shift 1.366 ns against 1.5 ns, at
ss), sdc, constrained, exceptions, equivalence, ``rtl``, structure,
gate-level simulation, crossings, bench (25.77 s of simulation), coverage
(100% of lines and branches), mutants (29 of 30, 19 of 20 in control
logic), power (110.86 mW on the workload window at tt, SRAMs 75.5 mW, clock
trees 18.3 mW), static drop (0.313% on VDD, 0.303% on VSS) and the goals.
The record check had nothing to compare, since this run wrote
``runs/signoff.csv``.

The own checks that ``make signoff`` runs after the command:

==================================  ==============================================================
Check                               Result
==================================  ==============================================================
``make check-floorplan``            pass: every rule, 0 registers outside in each of 20 groups
``make clock-report``               fail: core tree 4.048 ns and 0.708 ns at ss in both modes;
                                    stack A 2.870 / 0.416 ns, stack B 2.883 / 0.419 ns
``make check-scan`` and fault       printed pass, with its length check failed on chain 12 and
                                    the verdict overwritten; after the fixes (7219b44, 5f27686)
                                    pass on the same database, and the cut netlist fails
``make check-xprop`` and fault      pass on the RTL, synthesized and final netlists; the bad RTL
                                    fails
``make check-handoff`` and fault    pass: LEF, both netlists, six Liberty views; every damaged
                                    view fails
``make check-eco-lengths``          pass
==================================  ==============================================================

``make signoff`` ended with exit status 2 after 103 minutes, from ``make
clock-report``. The check-scan fault and its fix are described in the run
record Third closure pass.

Release run
-----------

A clean clone of 2648e00, with its build folder linked to the one above:

.. code-block:: text

   signoff run signoff/chafer_nbr.toml --release --out build/signoff/release

   PASS  record       34 of 34 items passed, 0 s
   SIGNOFF PASS chafer_nbr: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every check passed again, and its figures equal those that ``make signoff``
recorded in ``runs/signoff.csv`` (the record check), so the layout and the
bench runs repeat exactly. It took 27 minutes.

What is open
------------

The core tree misses its insertion delay (4.048 ns against 3.5 ns) and skew
(0.708 ns against 0.6 ns) targets at ss, after three attempts; it is a
target of the project's own ``make clock-report``, not a sign-off item, and
stands in ``signoff/pending``.

Commits after the release
-------------------------

Later commits change ``make check-scan``'s scripts (7219b44, 5f27686; its
results above were taken with them on the release database) and, in
bea407c, let one procedure choose the delay cell for the repair stage's
leaf balancing and scan mux delay. Sourced on the second round's input with
its extraction, the scripts before and after bea407c print the same figures
and choices. No commit after the release has been taken through ``make
signoff``, and ``make signoff`` has not yet run as one invocation from an
empty build folder: this release's ran as ``make finish`` and then ``make
signoff`` in the same clone.
