Release 1.0
===========

Release 1.0 is commit 35e7473. Its layout is layout B of the second closure
pass (run record Second closure pass), with the east logic left to the
placer, buffer trees on the reset nets and the repair stage in sessions
with setup sizing. The block is not signed off.

How it was built
----------------

A clean clone of d5b558e with an empty build folder (linked to
``/var/cache``) ran ``make signoff`` at 8 threads. It was stopped twice and
restarted in the same clone: after ``make finish`` on 5877877, and in the
repair stage's first round on 841575e. Neither commit changes an input of
an earlier stage, so those stages were reused by their input hashes, and
the repair stage, the hand-off views, the sign-off run and the own checks
ran on 841575e in one invocation. The release commit differs from 841575e
only in records, documents, ``signoff/pending`` and ``runs/signoff.csv``,
which ``make signoff`` wrote. ``signoff run signoff/chafer_nbr.toml
--release`` then ran on a clean clone of the release commit whose build
folder was that of the clone above.

=========================  ===========  ==============================================
Stage                      Time (min)   Note
=========================  ===========  ==============================================
``make finish``            106          synthesis to GDS
repair stage, two rounds   59           round 1: 6 cells sized for setup, 58 buffers
                                        in 149 nets, 17 hold buffers, 1,440 nets routed
                                        again; round 2: 29 buffers in 132 nets, 460
                                        nets routed again; no pin without access
hand-off views             4
sign-off run               24           DRC, the last check to end
own checks                 17
release run                27
=========================  ===========  ==============================================

The stage times of ``make finish`` are in the run record Second closure
pass (layout B). The repair stage's time includes its extractions and the
flow's finishing steps on the repaired database.

Sign-off run of make signoff
----------------------------

.. code-block:: text

   signoff run signoff/chafer_nbr.toml --record --out build/signoff/chafer_nbr

   SIGNOFF FAIL chafer_nbr (not signed off): 26 passed; failed: slack, clocks, electrical;
   not applicable: frozen, rebuilt, levels, faults, record

It passed DRC (the kit's deck, 0 markers, density not checked), LVS,
antenna, routing, grid, placement, macros, equivalence, ``rtl``, structure,
gate-level simulation of both netlists from four start states, crossings,
bench, coverage (100% of lines and branches), mutants (29 of 30, 19 of 20
in control logic), power (110.8 mW on the workload window at tt), static
drop (0.313% on VDD, 0.303% on VSS) and the goals. The record check had
nothing to compare, since this run wrote ``runs/signoff.csv``. The misses:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 159 pins over; worst wire6066/A 1.998 ns (at most 0.75)
   fail capacitance/func/ss_100C_1v60: 3 pins over; worst wire10160/X 233.9 fF (at most 181.3)
   fail capacitance/func/tt_025C_1v80: 1 pins over; worst g_port[1].u_reasm.u_sram.u_macro/dout1[2]
        28.68 fF (at most 27.56)
   fail hold/shift/ff_n40C_1v95: -0.001849 ns (at least 0), 1 of 42669 endpoints miss
   fail port_skew/func/ss_100C_1v60/core_clk: 0.50056 ns (at most 0.5)

The own checks that ``make signoff`` runs after the command:

==================================  ==============================================================
Check                               Result
==================================  ==============================================================
``make check-floorplan``            pass: every rule, 0 registers outside in each of 20 groups
``make clock-report``               fail: core tree 4.037 ns and 0.842 ns at ss in both modes;
                                    stack A 2.858 / 0.387 ns, stack B 2.882 / 0.422 ns
``make check-scan`` and fault       printed pass: the shift run passed 16 chains and the cut
                                    netlist fails; the length check had failed chain 12 (the
                                    trace took the swapped input of ``scan_out_gate_12`` to
                                    ``test_mode``) and the shift run's status overwrote its
                                    verdict (found and fixed in 7219b44, run record Third
                                    closure pass)
``make check-xprop`` and fault      pass on the RTL, synthesized and final netlists; the bad RTL
                                    fails
``make check-handoff`` and fault    pass: LEF, both netlists, six Liberty views; every damaged
                                    view fails
``make check-eco-lengths``          fail: ``g_port[3].u_reasm.sram_data[11]`` routed at 131.9 um
                                    against 27.1 um before the repair stage, pins 27.3 um apart
==================================  ==============================================================

``make signoff`` ended with exit status 2 after 105 minutes from its last
restart. The repair stage's first round routed the ``dout1`` net at
132.6 um, routed it again alone as it does every net over twice its length,
and the second round routed it again as a detour, each time at about 132
um (FLW-0971). It stands in the pending list from the commit after the
release commit, under ``eco_grown_nets``.

Release run
-----------

A clean clone of 35e7473, with its build folder linked to the one above:

.. code-block:: text

   signoff run signoff/chafer_nbr.toml --release --out build/signoff/release

   PASS  record       34 of 34 items passed, 0 s
   SIGNOFF FAIL chafer_nbr (not signed off): 27 passed; failed: slack, clocks, electrical;
   not applicable: frozen, rebuilt, levels, faults

It failed the same items as the sign-off run of ``make signoff``, each now
marked open from ``signoff/pending``, since the release bars let no open
item pass. Its figures equal those that ``make signoff`` recorded in
``runs/signoff.csv`` (the record check), so the layout and the bench runs
repeat exactly. It exited with status 1 after 27 minutes.

What is open, and why
---------------------

* Slew and capacitance: the repair stage adds long-wire repeaters sized on
  wire estimates of routes that then run round the SRAMs. Its margins of
  30% added more of them than the margins of 10% of layout A (159 pins
  against 75). A round that resizes only the drivers of the nets over the
  limit was not tried.
* Hold at shift ff (1.8 ps) and the core port skew (0.6 ps): both came with
  the last repairs and the free east logic, and the repair stage runs no
  round after its second.
* The core tree: eight stages below its driver where the stage budget
  allows six, and sinks from the channel pins to the gearbox band 2.4 mm
  away. The three attempts (the tree as drawn, the redesigned tree, the
  bands with wider leaf clusters) are in the run records First pass after
  placement, First full pass at depth 16 and Closure pass.
