Closure pass
============

The closure pass took the misses of the first full pass one class at a time
and changed each where it starts: the floorplan holds every register group
to its band (run record Floorplan bands), the read pointer of every read
gearbox is a one-hot select, the flow repairs to margins measured against
sign-off, and the repair stage on the routed database extracts as sign-off
does, routes globally on free tracks, reroutes detours and runs two rounds
(run record Reroutes of the repair stage). A second RTL change came from the
bench: ``ce_n`` rose for one cycle between a command and a waiting write
(review case e).

The run of record is a clean clone of commit 952d0e8 with an empty build
folder, ``make finish``, followed in the same clone by ``git pull`` to
commit a16926f, which changed only the repair stage's scripts, and ``make
signoff``. Every stage up to the routed database was taken over from the
first invocation by its content hash.

Stage times
-----------

===========================  ==========  ============================================
Stage                        Time        Note
===========================  ==========  ============================================
synthesis                    0.5 min     37,147 cells, 2.688 mm2 with the SRAMs
floorplan, macros, grid      0.7 min
global placement             4.5 min     with the band seeding, on a loaded machine
resize                       48 min      repair_design, 30% slew and 20% cap margin
detailed placement           1.8 min     47.5% utilization
clock trees and repair       4.5 min
global route and repair      9.5 min     overflow 0
detailed route               41.5 min    0 violations
fill, GDS, final report      3.5 min
``make finish`` in all       115 min     8 threads
repair stage                 aborted     see below
sign-off run on the routed   about 25 m  ``-j 8``
database
===========================  ==========  ============================================

The repair stage aborted
------------------------

The first round of the repair stage aborted in the detailed router on this
layout, three times, each about eight minutes in:

.. code-block:: text

   [INFO DRT-0028]   Complete met5.
   .../stl_vector.h:1130: ... Assertion '__n < this->size()' failed.
   Signal 6 received
    7# drt::io::GuideProcessor::genGuides(drt::frNet*, ...)

The same scripts had run a full round on the banded layout of the previous
RTL. Runs of the round with one part left out each time, on this routed
database at 3 or 4 threads:

===============================================  ==========================================
Round                                            Outcome
===============================================  ==========================================
without clock balancing                          aborted in guide generation
without the scan clock buffers                   aborted in guide generation
without the detour reroute                       aborted in guide generation
reroute of the detours only, no repairs          passed guide generation
repair_design only                               passed guide generation
hold repair only                                 passed guide generation
setup repair only                                aborted in guide generation
setup repair without pin swaps                   stopped in the global router: ``Pin
                                                 wire1906/X does not have geometries below
                                                 the max routing layer (met4)`` (GRT-0029)
===============================================  ==========================================

The abort follows the setup repair (94 to 114 cells sized up, 10 pin
swaps, no clones and no removed buffers) and not the steps added in this
pass. Which net it stops on was not found. The repair stage now leaves
setup to the placement, tree and global-route stages, which work to a
0.2 ns margin. ``make signoff`` on that change (commit 152baa7) passed
guide generation and then stopped in the first round's detailed route:

.. code-block:: text

   [ERROR DRT-1231] Pin u_sched.credits_q\[76\]_reg/RESET_B does not have access point

That net was not touched by the repairs. The stage now reroutes the nets of
such pins and runs the router again (commit 9a886d7). ``make signoff`` on
that commit started over from the clock-tree stage, because an earlier
commit had edited a comment in ``flow/cts.tcl`` and the stage hashes its
inputs, so it was stopped. The first round was then run by hand on the
routed database with the same script at 12 threads. It met DRT-1231 on the
same pin, rerouted its net (the core reset, net4151) and ran the router
again. The router worked down from 44,449 violations after its first pass
to 1,480 after its sixth and ended its 64 passes at 1,455, so that round
gives no usable layout: the core reset net, routed again from scratch on a
filled database, could not be fitted back in. A retry that reroutes only the
part of such a net near the pin, or frees the pin's neighbours, is the next
step. The figures of this record are therefore those of ``make finish``'s
layout, judged by ``signoff run`` with ``final`` set to it.

The stop on a pin without an access point
-----------------------------------------

Later runs on the same routed database, at 4 to 6 threads, found the cause
elsewhere:

=================================================  =================================================
Run                                                Outcome
=================================================  =================================================
``detailed_route`` on the routed database with     DRT-1231 at u_sched.credits_q[76]_reg/RESET_B,
fillers removed and nothing else changed           70% into the first pass, with 0 violations
the first round's edits, written out, then         the same stop at the same pin
``detailed_route`` in a new session
as above, with net4151 routed anew first           0 violations after the sixth pass
the same retry in the session that stopped         first pass at 51,209 violations at 80%, stopped
                                                   by hand
=================================================  =================================================

The stop needs no edit at all, and the 1,455 violations of the hand-run
round came from running the router a second time in the session where it
had stopped. The repair stage now writes its edited database, routes it in
a session of its own, and when the router stops on such a pin it lists the
pin and ends. The next attempt starts from the edited database again and
routes the listed nets anew (``flow/eco_route.tcl``). The first round,
run that way on this layout with the scripts of commit b2ab8a2:

.. code-block:: text

   [ERROR DRT-1231] Pin u_sched.credits_q\[76\]_reg/RESET_B does not have access point
   [WARNING FLW-0976] no access point for u_sched.credits_q\[76\]_reg/RESET_B, routing again
   [INFO FLW-0974] net4151 routed anew for the access of u_sched.credits_q\[76\]_reg/RESET_B
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 28 net violations.
   [INFO ANT-0002] Found 1 net violations.
   [INFO ANT-0002] Found 0 net violations.
   net lengths: 52188 nets, 4643554 um before, 4623270 um after

The edits took 3 minutes, the first attempt 4 and the second 17, with two
antenna rounds. The round repaired 27 slew, 6 capacitance and 7 fanout
violations, inserted 58 hold buffers, routed 317 nets again, and brought
the ``dout1`` detours back to their pin spans (g_port[5] ``sram_data[13]``
from 325.5 to 22.6 um). No net grew past twice its length. Only that first
round was run on this layout, and it was not signed off.

Results
-------

All figures are at ss in both modes unless a corner is named. Clock figures
come from ``flow/clock_report.tcl`` on the routed database with the flow's
extraction, sign-off figures from the sign-off run above.

=====================================  =========================  =========================  ==============
Class                                  First full pass            Closure pass               Target
=====================================  =========================  =========================  ==============
core insertion / skew                  4.618 / 0.889 ns           4.343 / 0.695 ns           3.5 / 0.6 ns
stack A insertion / skew               3.458 / 0.593 ns           2.877 / 0.433 ns           3.0 / 0.5 ns
stack B insertion / skew               3.420 / 0.473 ns           2.901 / 0.440 ns           3.0 / 0.5 ns
ring insertion / skew                  3.371 / 0.693 ns           2.595 / 0.460 ns           --
slew pins over                         240, worst 5.63 ns         103, worst 1.18 ns         0
capacitance pins over                  30, worst 760 fF           6, SRAM dout1 to 143 fF    0
setup, func                            -0.033 ns, 1 endpoint      -0.953 ns, 58 endpoints    0 failing
hold                                   met, +0.054 ns at ff       shift -0.069 ns at ff,     0 failing
                                                                  39 endpoints
surviving mutants                      4                          2, neither visible at      a test each
                                                                  the ports
bench simulation time (sign-off)       26.18 s                    22.24 s                    under 32 s
=====================================  =========================  =========================  ==============

The first full pass's electrical and setup figures are after its repair
stage, the closure pass's before one, so the two columns are not like for
like on those rows. The previous RTL's banded layout, through the repair
stage's first round with the same scripts, ended with 21 slew pins over, no
capacitance pin over and setup met in func apart from clock-gate checks that
its balancing had caused (run record Reroutes of the repair stage).

The sign-off run ended ``SIGNOFF FAIL``: 27 checks passed, ``slack``
failed and ``electrical`` stood open, and frozen, rebuilt, levels, faults
and record had nothing to judge. DRC (the kit's deck, density not checked),
LVS, antenna, routing, grid, equivalence, ``rtl``, gate-level simulation,
crossings, bench, coverage and mutants passed. Power on the workload window
was 110.0 mW at tt, static drop 0.313% on VDD and 0.301% on VSS at the met5
feed points, and the mutant draw caught 29 of 30 (96.7%) and 19 of 20 in
control logic (95%), with survivor 104 proved equivalent by the command and
survivor 10 the clock gate's inversion. Its figures are in
``runs/signoff.csv``.

What remains
------------

* The core tree misses its insertion limit and skew limit. It has eight
  stages below its driver where the budget allows six, because the builder's
  binary tree takes five levels over the core's leaf clusters, and the
  latest sinks are the gearbox registers at the west edge of the field, 2.4
  mm from the core clock pin. This is the third attempt at it (the tree as
  drawn, the redesigned tree, the bands and wider clusters).
* Setup fails at 58 clock-gate enables of the write gearboxes' entries. The
  enable path runs from the gearbox band (x = 0.65 mm) to logic at the east
  band's edge (x = 2.2 mm) and back, 25 repeaters in all, because the east
  group's registers were held in the east band. The gates take their clock
  1.3 ns before the launching registers. A placement that leaves the east
  group to the placer was started and stopped before it reached the tree.
* Hold fails in shift at tt and ff on channel inputs, and slew and SRAM
  ``dout1`` capacitance miss, all of which the repair stage addresses and
  which stand because it aborted. The ``dout1`` nets are routed on detours
  (up to 400 um of met3 to a register 14 um from the pin), which the repair
  stage's detour reroute brought back to 30 to 56 um on the previous layout.

Each stands in ``signoff/pending`` with these figures.
