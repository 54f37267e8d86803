Placement at GEARBOX_DEPTH 16
=============================

The trial synthesis (Placement of the first netlist, GEARBOX_DEPTH 8) gave
26,473 cells at depth 8 and 37,932 at depth 16. The planned size is about
36,000 instances, so the RTL default became 16 (commit a20be37), and the
outline was derived again for it. This run is the flow of ``.ci/flow.sh``
from an empty ``build/flow`` on commit a20be37, on eight threads, with
``flow/check_floorplan.tcl`` as corrected in the commit after it.

Outline
-------

The cell area after scan replacement was estimated from depth 8, where it
was 1.195 times the synthesized area: 413,830 x 1.195 = 494,500 um2. With
the SRAMs (2,276,308 um2) and taps (0.98% of the core) at 45%, the core is
(2,276,308 + 494,500) / (0.45 - 0.0098) = 6.294 mm2, or 2860.28 by 2200.48 um
at 1.3 to 1 (6218 sites by 809 rows). The die is 2887.88 by 2228.08 um.
The flow snaps the core's lower edge to whole rows (16.32 um) and fits 808
rows, so the core measures 2860.3 by 2197.8 um. In this run the SRAM tops
were placed 0.8 um above the 6.9 um grid counted from that core origin,
which is 3.32 um above the router's grid (it starts at the die origin).
The first global route of this placement overflowed for that reason
(First pass after placement), and the macro script now counts from the
die origin (commit d67879a).

.. table:: Result of the run (``make check-floorplan`` and ``make timing``)

   ==================================  ==========================
   Item                                Value
   ==================================  ==========================
   cells after synthesis               38,053 (SRAMs included)
   scan flops, chains                  13,209 in 16 chains
   chain lengths                       core 8 of 813 or 814,
                                       stacks 3 + 3 of 914,
                                       ring 2 of 609 or 610
   utilization after placement         45.8%
   SRAM tops above the router's grid   3.32 um, all eight
   core_clk setup WNS, ss / ff         +1.021 / +4.768 ns
   core_clk hold WNS, ss / ff          +0.295 / +0.051 ns
   worst crossing (path delay), ss     +1.638 ns
   recovery, ss                        +6.484 ns
   global placement                    18 min 31 s
   whole flow to placement             24 min 30 s
   ==================================  ==========================

Timing is read with ideal clocks and placement wire estimates, from
``constraints/flow.sdc`` at both corners. TNS is 0 in every group after
detailed placement. After global placement alone the worst crossing was
-0.885 ns and scan_clk -0.717 ns at ss, both repaired by the placement's
own repair step. The core figure is well inside the bound of -0.63 ns
(5% of the period).

.. image:: placement_depth16.png
   :alt: Placed Chafer-NBR at depth 16

Findings
--------

The first depth-16 run stopped in scan stitching with ``FLW-0922``: the
stitcher had been changed to end each chain on a flop with a reset, because
the four-state check (``make check-xprop``) found ten ``scan_out`` bits
unknown in functional mode, and chain 8 held only gearbox storage, which
has no reset. The rule was taken back, and each ``scan_out`` is now gated
with ``test_mode`` by an ``sky130_fd_sc_hd__and2_2``. The floorplan check
then reported 16 breaks between the order file and the netlist, because it
followed the chain only through buffers. It now follows the gate too.

Placement with the tops on the router's grid
--------------------------------------------

The CI flow on a clean clone of commit d67879a placed the same netlist with
the macro script counting from the die origin. Every SRAM top now sits
0.80 um above the router's grid, utilization is 45.8%, and timing with
ideal clocks is +1.158 ns on core_clk at ss and +4.713 ns at ff after
detailed placement, TNS 0, crossings +1.319 ns (after global placement
alone, -0.710 ns on core_clk and -0.392 ns on one crossing at ss, which the
placement's repair closed). Global placement took 17 min 52 s, and the
whole CI run, function checks included, 28 minutes.

Own checks on the placed netlist
--------------------------------

``make check-xprop`` passed on the RTL, the synthesized and the placed
netlist: from an all-unknown start through the minimum-length resets, every
control output was known from 3 ns and stayed known over 3,200 core, 1,320
stack and 400 ring cycles (5,039 samples). ``make check-scan`` shifted a
pseudo-random pattern through all 16 chains in 1,836 cycles of 50 ns, and
every chain gave its length (813 to 914 flops) and its contents without a
wrong bit. Both fault targets passed, that is, each check failed on its bad
input (a framer counter without reset, and a cut chain). These ran on the
netlist of this run, not on the RTL of commit ac466d2, which changed the
sequencer's abort and the status flag after it.

Open
----

The logic of all eight ports sits in one cluster in the middle of the west
band, beside rows 1 and 2 of the SRAM field, rather than stack A in the
north half and stack B in the south half as the plan draws it. Timing does
not need the split at placement, but the die pins of ports 0, 1, 6 and 7 are
several hundred micrometres from their logic. Region constraints for each
stack were not tried. Congestion is judged only once global routing runs.
