First pass after placement
==========================

This run took the placed database of ``chafer_nbr`` through the clock trees, routing on met1 to
met4, fill and GDS, in the flow variant ``backend``. The first clock tree and the first global
route were built on the placement of the ``GEARBOX_DEPTH`` 8 netlist. The full pass that the
tables report was built on the placement of the depth 16 netlist (6,506 core, 2,742 stack A,
2,742 stack B and 1,219 ring registers, 8 SRAMs). Clock figures are from ``flow/clock_report.tcl``
without the SDC's derates. Timing is the flow's, at ss_100C_1v60 (slow) and ff_n40C_1v95 (fast).

First clock tree
----------------

The first core tree followed the plan literally. Four ``clkbuf_16`` at 600 um steps carried
the clock from the mux at the east pin along the channel between SRAM rows 1 and 2 to a root at
the centre of the core sinks, and the tree builder built the tree below the root and a tree below
every clock gate.

================  ==============  ==============  ==============  ===================
Corner            core ins / skew stka ins / skew stkb ins / skew core clock-pin slew
================  ==============  ==============  ==============  ===================
ss_100C_1v60      5.536 / 1.678   4.240 / 1.023   3.901 / 1.363   0.725
tt_025C_1v80      3.177 / 0.960   2.374 / 0.558   2.192 / 0.735   0.492
ff_n40C_1v95      2.180 / 0.650   1.619 / 0.383   1.497 / 0.483   0.391
================  ==============  ==============  ==============  ===================

::

  FAIL core_clk insertion 5.536 ns at g_port[7].u_reasm.read_data[1]_reg/CLK, over 3.5 ns
  FAIL core_clk skew 1.678 ns in the core_clk tree, from g_port[2].u_reasm.u_sram.u_macro/clk0
       to g_port[7].u_reasm.read_data[1]_reg/CLK, over 0.6 ns

At ss every ``clkbuf_16`` stage costs 0.35 to 0.45 ns, so the mux and the four trunk buffers
took 1.9 ns to the root. A tree level drove 0.73 pF of wire (1.04 ns, 1.08 ns of slew), the builder
put two buffer levels under each clock gate (1.1 ns more on gated registers), and it drove the
SRAM clock pins from a tree of their own that arrived 1.7 ns early.

The tree was redesigned as follows.

- The mux sits at its pin with a ``buf_16`` beside it, which drives the whole trunk (1.3 mm of
  channel) in one stage to the root, placed by the tree builder at (1445, 1111) um.
- The only sinks of each tree are clock gates and their twins, one ``clkbuf_4`` for every
  group of free registers. Each drives up to four leaf buffers of at most 20 registers within
  150 um, and a gate with more leaves is copied on the same enables. Gated and free registers
  then sit at the same depth, and the SRAM clock pins are leaves like any register.
- The upper tree is the tree builder's, in ``buf_16``.
- After the tree, a buffer whose loads see over 0.5 ns of slew gets a copy beside it, and every
  leaf that is more than 0.4 ns (0.3 ns on the stacks) early gets a delay cell.

Redesigned tree on the depth 16 placement, estimated from placement:

================  ==============  ==============  ==============  ==============
Corner            core ins / skew stka ins / skew stkb ins / skew ring ins / skew
================  ==============  ==============  ==============  ==============
ss_100C_1v60      4.510 / 0.487   3.381 / 0.408   3.630 / 0.438   3.164 / 0.470
tt_025C_1v80      2.567 / 0.282   1.942 / 0.265   2.062 / 0.251   1.813 / 0.281
ff_n40C_1v95      1.747 / 0.198   1.319 / 0.182   1.388 / 0.168   1.240 / 0.202
================  ==============  ==============  ==============  ==============

Skew is met on every tree at every corner, the clock-pin slew is at most 98 ps at typical and
the tree slew at most 0.54 ns at ss. The insertion limits are met at tt and ff and missed at ss:

::

  FAIL core_clk insertion 4.510 ns at g_port[6].gearbox_word[13]_reg/CLK, over 3.5 ns
  FAIL stka_clk insertion 3.381 ns at g_port[1].read_byte[5]_reg/CLK, over 3.0 ns
  FAIL stkb_clk insertion 3.630 ns at g_port[6].u_gbx_rd.g_entry[6].data_q[15]_reg/CLK, over 3.0 ns

The cause is the spread of the sinks. The core registers reach from x = 0.02 mm to 2.87 mm, and
3,500 of the 6,506 lie west of x = 0.4 mm, where the plan puts the core side of the gearboxes at
x = 0.5 mm. Stack A's registers reach from x = 0.07 to 1.78 mm, 1,148 of them east of
x = 1.2 mm beside the east SRAM column, where the plan keeps each stack in a quarter of the
0.6 mm west band. At ss the path from the mux to the far corner then needs six buffer levels, a
gate or twin and a leaf, against the plan's five levels. Moving those registers to their bands is
a placement change and was not made here.

Global route
------------

The first global route, of the depth 8 placement with the SRAM top edges 0.6 um above the 6.9 um
grid, had no overflow. That closes the review's row pitch finding for that floorplan.

=====  ========  ======  =====  ========
Layer  Resource  Demand  Usage  Overflow
=====  ========  ======  =====  ========
met1   604305    100212  16.6%  0
met2   629593    92827   14.7%  0
met3   665186    72124   10.8%  0
met4   428406    26852   6.3%   0
=====  ========  ======  =====  ========

The depth 16 placement overflowed 430 times (met3 165, met4 158) with adjustments of 0.45,
0.35, 0.1 and 0.1 on met1 to met4. A met3 or met4 routing cell between the met4 straps holds
only a few tracks, so that any adjustment there removes a whole one, and with 0.3, 0.25, 0 and 0
the overflow fell to a single routing cell at the top edge of the port 2 SRAM:

::

  violation type: Vertical congestion
    srcs: net:g_port\[2\].u_reasm.sram_data\[27\] net:g_port\[2\].u_reasm.sram_data\[28\]
    comment: capacity:1 usage:2 overflow:1
    bbox = (1173.0000, 1573.2000) - (1179.9000, 1580.1000)

That floorplan put the SRAM top edges 3.32 um above the router's grid, which starts at the die
origin, so that the routing cell along each edge kept a sliver of capacity for the ``dout1`` pins.
This is the case that the review found to overflow. Moving the grid origin with
``-grid_origin`` changed nothing, and the detailed route of that placement was not started. The
macro script has since been corrected to count from the die origin.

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

On the depth 16 placement the tree and repair took 3 min 57 s, with 496 delay cells and 845 hold
buffers, and left setup slack of +0.642 ns (ss) and +3.116 ns (ff) and hold slack of +0.204 ns
(ss) and +0.051 ns (ff).

.. image:: first_pass.png
   :alt: Chafer-NBR at depth 16 after the clock tree

Not checked
-----------

``signoff`` was not run on either layout. The fill was not checked against the SRAM
obstructions, and the GDS was not run through the decks. The depth 16 layout has not been
routed, so its post-route clock figures are still to come.
