First pass after placement
==========================

This run took the placed ``chafer_nbr`` through the clock trees, routing on met1 to met4, fill
and GDS, in the flow variant ``backend``. The first clock tree and the full pass to GDS were built
on placements of the ``GEARBOX_DEPTH`` 8 netlist. The redesigned tree was then built on the
depth 16 placement with the corrected SRAM rows (6,522 core, 2,742 stack A, 2,742 stack B and
1,219 ring registers, 8 SRAMs), which stopped at global route. Clock figures are from
``flow/clock_report.tcl``, without the SDC's derates and with placement estimates. Timing is the
flow's, at ss_100C_1v60 (slow) and ff_n40C_1v95 (fast).

First clock tree
----------------

The first core tree followed the plan literally. Four ``clkbuf_16`` at 600 um steps carried
the clock from the mux at the east pin along the channel between SRAM rows 1 and 2 to a root at
the centre of the core sinks, and the tree builder built the tree below the root and a tree below
every clock gate.

================  ===============  ===============  ===============  ===================
Corner            core ins / skew  stka ins / skew  stkb ins / skew  core clock-pin slew
================  ===============  ===============  ===============  ===================
ss_100C_1v60      5.536 / 1.678    4.240 / 1.023    3.901 / 1.363    0.725
tt_025C_1v80      3.177 / 0.960    2.374 / 0.558    2.192 / 0.735    0.492
ff_n40C_1v95      2.180 / 0.650    1.619 / 0.383    1.497 / 0.483    0.391
================  ===============  ===============  ===============  ===================

::

  FAIL core_clk insertion 5.536 ns at g_port[7].u_reasm.read_data[1]_reg/CLK, over 3.5 ns
  FAIL core_clk skew 1.678 ns in the core_clk tree, from g_port[2].u_reasm.u_sram.u_macro/clk0
       to g_port[7].u_reasm.read_data[1]_reg/CLK, over 0.6 ns

At ss every ``clkbuf_16`` stage costs 0.35 to 0.45 ns, so the mux and the four trunk buffers
took 1.9 ns to the root. A tree level drove 0.73 pF of wire (1.04 ns, 1.08 ns of slew), the
builder put two buffer levels under each clock gate (1.1 ns more on gated registers), and it
drove the SRAM clock pins from a tree of their own that arrived 1.7 ns early.

Redesigned tree
---------------

- The mux sits at its pin with a ``buf_16`` beside it, which drives the whole trunk (1.3 mm of
  channel) in one stage to the root. The tree builder put the root at (1454, 1130) um.
- The only sinks of each tree are clock gates and their twins, one ``clkbuf_4`` for every
  group of free registers. Each drives up to four leaf buffers of at most 20 registers within
  150 um, and a gate with more leaves is copied on the same enables. Gated and free registers
  then sit at the same depth, and the SRAM clock pins are leaves like any register.
- The upper tree is the tree builder's, in ``buf_16``.
- After the tree, a buffer whose loads see over 0.5 ns of slew gets a copy beside it, and every
  leaf that is more than 0.4 ns (0.3 ns on the stacks) early gets a delay cell (610 of them).

================  ===============  ===============  ===============  ===============
Corner            core ins / skew  stka ins / skew  stkb ins / skew  ring ins / skew
================  ===============  ===============  ===============  ===============
ss_100C_1v60      4.484 / 0.490    3.344 / 0.465    3.539 / 0.441    3.196 / 0.486
tt_025C_1v80      2.583 / 0.287    1.885 / 0.264    2.031 / 0.279    1.800 / 0.256
ff_n40C_1v95      1.767 / 0.209    1.272 / 0.177    1.381 / 0.196    1.228 / 0.171
================  ===============  ===============  ===============  ===============

Skew is met on every tree at every corner and in both modes. The clock-pin slew is at most 95 ps
at typical, and the slew anywhere in a tree at most 0.62 ns at ss. The insertion limits are met
at tt and ff and missed at ss:

::

  FAIL core_clk insertion 4.484 ns at u_rdsel.transport_valid_q_reg/CLK, over 3.5 ns
  FAIL stka_clk insertion 3.344 ns at g_port[2].u_gbx_rd.g_entry[11].data_q[10]_reg/CLK, over 3.0 ns
  FAIL stkb_clk insertion 3.539 ns at g_port[4].u_seq.u_abort_sync.meta_q_reg/CLK, over 3.0 ns

The cause is the spread of the sinks. The core registers reach from x = 0.02 mm to 2.87 mm, and
3,500 of them lie west of x = 0.4 mm, where the plan puts the core side of the gearboxes at
x = 0.5 mm. Stack A's registers reach from x = 0.07 to 1.78 mm, 1,148 of them east of
x = 1.2 mm beside the east SRAM column, where the plan keeps each stack in a quarter of the
0.6 mm west band. At ss the path from the mux to the far corner then needs the driver, six tree
levels, a gate or twin and a leaf, against the plan's five levels. Moving those registers to
their bands is a placement change and was not made here.

Global route
------------

The first global route, of the depth 8 placement with the SRAM top edges 0.6 um above the 6.9 um
grid, had no overflow:

=====  ========  ======  =====  ========
Layer  Resource  Demand  Usage  Overflow
=====  ========  ======  =====  ========
met1   604305    100212  16.6%  0
met2   629593    92827   14.7%  0
met3   665186    72124   10.8%  0
met4   428406    26852   6.3%   0
=====  ========  ======  =====  ========

The first depth 16 placement overflowed 430 times (met3 165, met4 158) with adjustments of 0.45,
0.35, 0.1 and 0.1 on met1 to met4. A met3 or met4 routing cell between the met4 straps holds
only a few tracks, so that any adjustment there removes a whole one. With 0.3, 0.25, 0 and 0
one routing cell was left, on the top edge of the port 2 SRAM, which that floorplan put 3.32 um
above the router's grid:

::

  violation type: Vertical congestion
    srcs: net:g_port\[2\].u_reasm.sram_data\[27\] net:g_port\[2\].u_reasm.sram_data\[28\]
    comment: capacity:1 usage:2 overflow:1
    bbox = (1173.0000, 1573.2000) - (1179.9000, 1580.1000)

With the corrected rows (every top edge 0.8 um above the grid) the route overflows at the top
edges of the port 4 and 5 SRAMs instead, in 26 routing cells from y = 1062.6 to 1069.5 um:

::

  violation type: Vertical congestion
    srcs: net:g_port\[4\].u_reasm.sram_data\[15\]
    comment: capacity:0 usage:1 overflow:1
    bbox = (1041.9000, 1062.6000) - (1048.8000, 1069.5000)

The same route without ``pin_access`` has no overflow. The ``dout1`` pins are 1.06 um tall, so
that at 0.8 um they reach 0.26 um below the grid line into a routing cell that the SRAM covers.
Where the router's pin access puts a point on that lower part, the point sees no capacity.

To find the offset, the routed rows were moved on the tree database and routed again with pin
access, the same layer settings and four threads:

==================================================  ======================  ===============
SRAM tops                                           Row 2 top (um)          Congested cells
==================================================  ======================  ===============
all rows 0.8 um above the grid (as placed)          1063.4                  27
row 2 one routing cell lower, still 0.8 um          1056.5                  0
row 2 one routing cell higher, still 0.8 um         1070.3                  173
row 2 at 1.2 um                                     1063.8                  0
all four rows at 1.2 um                             1063.8                  0
==================================================  ======================  ===============

At 0.8 um the result depends on where the tracks fall on each row, while at 1.2 um every
``dout1`` pin lies wholly above the grid line. The floorplan now puts every top edge 1.2 um
above the grid.

Stack fences
------------

Each stack's registers, its clock gates and mux, and the logic that feeds only them (8,297 cells
for stack A, 8,341 for stack B, about 104,000 um2 each) were put in an exclusive region of
430 x 1,089 um in their half of the west band, for global placement only. The placer gave each
region a negative target density and diverged:

::

  [INFO GPL-0033] ---- Initialize Nesterov Region: fence_stka
  [WARNING GPL-0302] Target density 0.5500 is too low for the available free area.
  Automatically adjusting to uniform density -0.0500.
  [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

The regions were 22% full, so the free area that the placer computed for them was wrong. The
fences were taken out again, and the first pass went on without them. The stack trees' insertion
at ss therefore still rests on the spread of the stack registers described above.

Full pass
---------

The depth 8 placement was taken to GDS with the redesigned tree. The scripts changed after it in
three ways: clock nets take a ``clknet_`` prefix, the skew windows went from 0.45 and 0.38 ns to
0.4 and 0.3 ns, and a buffer's slew copy is placed beside it.

====================  ====================  ===================  ===================
Stage                 Failing setup         Failing hold         Hold TNS (ns)
                      (slow / fast)         (slow / fast)        (slow / fast)
====================  ====================  ===================  ===================
after the tree        0 / 0                 0 / 0                0 / 0
after global route    0 / 0                 0 / 0                0 / 0
after routing         0 / 0                 68 / 127             -2.62 / -6.95
====================  ====================  ===================  ===================

The final report left about a thousand SPEF nodes unread (``STA-1652``). The new clock nets had
the names of their buffers, so that their internal nodes read as pins, and the hold figures after
routing rest on incomplete clock parasitics. That was the cause of the ``clknet_`` prefix, and the
fix has not been routed yet.

==============================  =======================================
Item                            Result
==============================  =======================================
tree and repair (4_1_cts)       2 min 39 s, 406 delay cells
global route and antennas       7 min 16 s, 2,823 diodes, 1 net left
detailed route                  26 min 16 s on six threads
router's DRC count              0 (18,368 after the first iteration)
antennas after routing          0 nets, 0 pins
fill cells, fill, report, GDS   7 s, 27 s, 2 min 12 s, 14 s
design area                     2,781,750 um2, 47% utilization
GDS fill layers                 36/28, 41/28, 34/28, 51/28, 59/28
==============================  =======================================

On the depth 16 placement the tree and its repair took 3 min 29 s with 1,361 hold buffers, and
left setup slack of +0.807 ns (slow) and +3.180 ns (fast) and hold slack of +0.260 ns and
+0.047 ns.

.. image:: first_pass.png
   :alt: Chafer-NBR at depth 16 after the clock tree

Not checked
-----------

``signoff`` was not run on either layout. The fill was not checked against the SRAM
obstructions, and the GDS was not run through the decks. The depth 16 layout has not been
routed, so its post-route clock and timing figures are still to come.
