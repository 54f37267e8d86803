Resize step
===========

The resize step of placement (``3_4_place_resized``) took 51 minutes in the
build of release 1.2 (run record Release 1.2), 3,006 s of it in
``repair_design``, which found 6,297 slew and 397 capacitance violations.
It kept CI at 56 minutes. This record gives the cause of the time, the fix,
and the classes of the violations. Each trial ran the flow's global placement
step from that build's ``3_2_place_iop.odb`` with the hooks of a patched
``flow/``, and then ``repair_design`` with the flow's arguments, on one to four
threads. Timing figures use ideal clocks and placement estimates.

Cause of the time
-----------------

After global placement ``scan_en`` is one net of 13,796 pins behind its port
buffer, the test enable of every scan flop and clock gate, with a slew of
605 ns. ``repair_design`` visits drivers from the outputs back and reaches
that port buffer last. Until then each flop that it resizes changes a pin of
the net, and the whole net is estimated and timed again. One flop swap with
timing brought up to date took 0.62 s, a gate swap 0.009 s, and a flop swap
0.001 s once ``scan_en`` had a tree. Time stamps on the per-net debug lines of
a rerun of the step (3,529 s) put the time here.

==========================================  =======  =========  ==========
Drivers at 3_3                              Count    Seconds    Each
==========================================  =======  =========  ==========
register outputs over the repair target     1,599    3,477      2.2 s
register outputs within it                  11,755   32         0.003 s
gates over the repair target                4,340    10         0.002 s
other gates                                 18,996   4          0.000 s
==========================================  =======  =========  ==========

The repair target is the flow's margin on the limits: 0.525 ns of slew (70% of
the 0.75 ns in the SDC) and 80% of each pin's Liberty capacitance.

Fix
---

``flow/reset_tree.tcl`` builds a tree on ``scan_en`` behind its port buffer,
with the same procedure as the reset trees:

.. code-block:: text

   [INFO FLW-0945] scan_en: 13796 pins, 893 tree buffers in 4 levels
   [INFO RSZ-0034] Found 6318 slew violations.
   [INFO RSZ-0036] Found 397 capacitance violations.
   [INFO RSZ-0039] Resized 6266 instances.
   [INFO RSZ-0038] Inserted 6487 buffers in 4315 nets.

Global placement is unchanged (iteration 470, HPWL 2.793431e+06 um, overflow
0.0998), and the other 88,958 instances of ``3_3_place_gp.odb`` keep their
cells and places. The flow variant ``levels`` builds the tree, and in its
``make signoff`` the step's ``repair_design`` took 66 s (run record Trees by
levels, make signoff). The default build leaves it out, since it changes
release 1.2's layout.

Violations
----------

The tree leaves the count as it was. Of the 5,898 nets over the repair target
at ``3_3_place_gp``, 4,414 are also over the limits.

=============================================================  =====  ==========
Class                                                          Nets   Mean HPWL
=============================================================  =====  ==========
50 um or more inside one band or channel                       2,844  276 um
under 50 um, weak cell at ss (o311ai_0, a221oi_1, o21ai_0)     1,437  22 um
stack band to gearbox band, across the 125 um between them     897    542 um
between west bands, macro field, ring band and east            621    1,231 um
port pins, ``scan_in`` and ``scan_out``                        66     1,726 um
``g_port[0].u_gbx_wr.core_data``, 128 loads each               32     2,219 um
=============================================================  =====  ==========

Of the 901 nets between a stack band and its gearbox band, 899 are over the
target. The bands hold the registers at 25 to 30% of their area, so the gates
follow their inputs: 88% of the gates that feed only the core side of a
gearbox lie in the stack band, and 75% of those that feed only a stack port
lie in the gearbox band. The core-side write data register of port 0 feeds the
write gearboxes of all eight ports, over 2.2 mm.

Before the bands, timing-driven placement made this repair during global
placement (Floorplan bands). With the reset and scan enable trees built in
``PRE_GLOBAL_PLACE_TCL`` on the fixed registers, and ``-timing_driven`` through
``GLOBAL_PLACEMENT_ARGS`` so that ``remove_buffers`` does not take the trees out
again, it finishes.

===============================  =========  =========  ============  ===============
Figure                           Release    scan_en    Without       Timing driven,
                                 build      tree       bands         trees first
===============================  =========  =========  ============  ===============
threads                          8          1          1             4
global placement step            123 s      139 s      90 s          456 s
repair_design                    3,006 s    72 s       67 s          19 s
slew / capacitance violations    6,297/397  6,318/397  4,849/218     1,372/37
resized / buffers inserted       6,245      6,266      4,772         1,026
                                 / 6,978    / 6,487    / 3,663       / 898
``core_clk`` slack after resize  +0.23 ns   +0.23 ns   +0.74 ns      +0.80 ns
recovery slack after resize      +5.61 ns   +5.61 ns   +7.21 ns      +6.27 ns
design area after resize         2,983,644  2,984,344  2,928,464     2,930,588 um2
===============================  =========  =========  ============  ===============

The run without bands only measures their share (about 1,470 slew
violations); the bands stay. A first timing-driven trial that kept the trees
with ``set_dont_touch`` stopped in the placer's repair (RSZ-3006, a dont-touch
load), and one that built only the ``scan_en`` tree first lost the reset trees
to the placer's own buffering.

Timing-driven placement with the trees built first was not taken into the
flow. It changes the placement that the trees by levels were judged on, and
no trial of it went past the resize step.

Not checked
-----------

Apart from the ``scan_en`` tree, which the variant carried to sign-off, no
trial went past the resize step: the clock trees, routing, hold repair and
sign-off were not run on the other changes. ``check_floorplan.tcl`` and
``check_flow.tcl`` passed on both placed databases at ``LEGALIZED=0``.
Timing-driven placement adds about five minutes on four threads to the flow up
to global placement, which CI runs.
