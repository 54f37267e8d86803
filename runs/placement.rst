Placement of the first netlist, GEARBOX_DEPTH 8
================================================

Chafer-NBR was taken from the RTL through global and detailed placement with
the flow in ``flow/``, at the RTL's default ``GEARBOX_DEPTH`` of 8 and on eight
threads. The placed block meets every rule of ``make check-floorplan`` and
``make check-flow``, and timing at placement has positive slack on every clock
at both corners. Figures on SRAM paths rest on the SRAM's typical-only Liberty
with a 10% derate, so they are estimates.

Netlist size
------------

Synthesis maps against the slow corner with the area script of ABC, no adder
map and no first ABC pass (``ABC_AREA = 1``, empty ``ADDER_MAP_FILE``,
``SYNTH_ARGS = -noabc``). Registers are kept apart before the first
optimization, so that equal registers in different lanes are not merged.
Enables shared by at least four flops become ``sky130_fd_sc_hd__sdlclkp_4``
clock gates ahead of flop mapping. The depth of 16 was set with
``make synth GEARBOX_DEPTH=16 VARIANT=depth16``, which hands the parameter to
the slang reader as ``-G``, its form of ``chparam``.

.. table:: Netlist after synthesis (SRAMs included in the cell count, not in the area)

   ===============  ======  ======  ===========  ================
   GEARBOX_DEPTH    Cells   Flops   Clock gates  Cell area (um2)
   ===============  ======  ======  ===========  ================
   8                26,473  8,913   315          288,139
   16               37,932  13,209  443          413,830
   ===============  ======  ======  ===========  ================

The first synthesis of the full RTL, before the sequencer and ring changes that
followed it, gave 26,282 cells at depth 8 and 38,098 at depth 16. Depth 16 lies
nearer the planned 36,000 instances. The outline below is derived for depth 8,
which is the RTL's default. At depth 16 the same rule gives a core of about
6.30 mm2, or 2862 by 2201 um.

Outline
-------

The core is sized so that cells, taps and macros cover 45% of it when placement
starts, with the flops already replaced by their scan twins.

.. table:: Core area at the floorplan

   ==============================  ============
   Item                            Area (um2)
   ==============================  ============
   SRAMs, 8 of 683.1 by 416.54 um  2,276,308
   Cells after scan replacement    344,334
   Taps (46,410)                   58,068
   ==============================  ============

Taps take 0.98% of the core, so the core is (2,276,308 + 344,334) / (0.45 -
0.0098) = 5.954 mm2. At 1.3 to 1 that is 2782 by 2140 um, rounded to whole
sites and rows as 2779.32 by 2137.92 um (6042 sites, 786 rows). The die adds a
margin of 13.8 um on the west and east and 13.6 um on the south and north, so
that the core origin is a whole number of sites and rows from the die origin.

.. table:: Utilization

   ========================  ===========
   Stage                     Utilization
   ========================  ===========
   floorplan, with taps      45.1%
   after global placement    45.6%
   after detailed placement  45.7%
   ========================  ===========

The SRAM columns start 644.5 um from each core edge and are 124.2 um apart. The
row tops lie 0.80 um above a multiple of 6.9 um from the core origin, at a
pitch of 510.6 um, which leaves channels of 94.06 um.

Placement
---------

Global placement is timing driven and not routability driven, at a target
density of 0.55. After it the flow stitches the scan chains, repairs slew and
capacitance, and legalizes. The placed block holds 76,419 instances: 30,001
cells, 46,410 taps and the 8 SRAMs.

.. table:: Run times on eight threads

   ====================  ===========
   Step                  Time
   ====================  ===========
   synthesis             0 min 34 s
   floorplan, with PDN   0 min 39 s
   global placement      11 min 27 s
   repair                1 min 27 s
   detailed placement    1 min 35 s
   ====================  ===========

Slack was read from each stage's database with ``make timing``, which loads
both corners, reads ``constraints/flow.sdc`` and estimates wires from the
placement, with ideal clocks. The flow SDC times shift and functional paths
together, because ``test_mode`` and ``scan_en`` are left free. TNS is 0.00 in
every group at both corners and both stages.

.. table:: Worst setup slack in ns by path group (recovery and crossings are the asynchronous and path delay groups)

   ============  ========  ========  ========  ========
   Group         GP ss     GP ff     DP ss     DP ff
   ============  ========  ========  ========  ========
   core_clk      2.041     4.344     2.276     4.674
   stka_clk      14.552    16.308    14.550    16.306
   stkb_clk      14.586    16.317    14.610    16.325
   ring_clk      54.405    56.065    54.416    56.070
   scan_clk      18.244    22.494    18.628    22.824
   recovery      6.646     10.037    6.593     10.017
   crossings     0.205     2.348     2.087     3.300
   ============  ========  ========  ========  ========

.. table:: Worst hold slack in ns by path group (crossings have no hold check)

   ============  ========  ========  ========  ========
   Group         GP ss     GP ff     DP ss     DP ff
   ============  ========  ========  ========  ========
   core_clk      0.303     0.054     0.299     0.052
   stka_clk      0.465     0.114     0.468     0.116
   stkb_clk      0.507     0.130     0.505     0.130
   ring_clk      0.675     0.161     0.683     0.163
   scan_clk      0.303     0.054     0.299     0.052
   recovery      0.235     0.108     0.235     0.108
   ============  ========  ========  ========  ========

GP is the database after global placement and scan stitching, DP the one after
repair and detailed placement. Hold is shown with ideal clocks, so it says
little before the tree is built.

The core clock's worst path runs from ``core_weight[7]_reg`` through 27 cells of
the scheduler's arithmetic into ``u_sched.count_q[19]_reg``, arriving at
9.14 ns. The longest crossing reads a write gearbox entry
(``g_port[0].u_gbx_wr.g_entry[4].data_q[31]_reg``, core clock) through the
entry select and the sequencer's decode into ``die0_ce_n_reg`` on the stack A
clock, 7.23 ns against the bound of 10 ns. After global placement the worst
crossing was the end of chain 15, a ring register driving ``scan_out[15]``
(timed against ``core_clk`` in the functional mode) through a buffer that saw
0.53 pF of wire to the south edge. Repair buffered that wire. Recovery is met
with 6.6 ns to spare on the core reset, whose fan-out placement buffers in eight
stages.

.. image:: placement.png
   :alt: Placed Chafer-NBR: SRAM field in the middle, cells in blue, halos and channel mouths in orange

The picture shows the cells without taps. Most of the logic sits in the middle
of the west band, beside rows 1 and 2 of the SRAM field, and only a little lies
in the east band. The channels between the rows hold the read and write
registers of each port.

Problems met
------------

Pins placed by ``flow/floorplan.tcl`` were first written with status PLACED,
and the stock pin placer of the placement stage then moved every one of them to
the south edge. They are now written FIXED, and the pin rules of
``make check-floorplan`` hold them.

Timing repair at the floorplan works from wire-load estimates, with the reset
fan-out still unbuffered. On an early netlist it found 3,900 recovery
violations behind that fan-out and looped without progress for over ten
minutes. It is now given a setup margin of -100 ns, so that it ends at once, and
repair is left to placement.

In the first placement the 16 chains were cut from one order of all flops, so
three chains crossed domains through lockup latches. The flow SDC bounds every
crossing with ``set_max_delay 10``, and the path from the lockup latch on
``stka_clk`` into the ring took the latch's time borrowing into that bound::

   Startpoint: scan_lockup_13_2 (negative level-sensitive latch clocked by stka_clk)
   Endpoint: u_ring.frame_q[130]_reg (rising edge-triggered flip-flop clocked by ring_clk)
   Path Group: path delay
                         13.86   29.01   time given to startpoint
                                 -6.54   slack (VIOLATED)

Chains now stay inside their domain, in proportion to its flops: 8 chains of
546 or 547 flops on the core clock, 3 of 554 on each stack clock and 2 of 609
or 610 on the ring clock. No chain crosses a domain, so no lockup latch is
needed, and the path is gone. A domain too small for a chain of its own would
still join the previous chain through a ``sky130_fd_sc_hd__dlxtn_1``.

A second run from a copy of the tree with an empty ``build/`` and an empty
home directory, through ``.ci/flow.sh``, took 19 minutes and gave the same
figures.

Not checked
-----------

Routing, the clock tree and hold after the tree were not run. The 38 warnings
PDN-0110 at the lower edge of the halo of the top SRAM row (met5 straps that
touch a met4 strap end by 0.28 um) were not examined further, because
``check_power_grid`` finds both nets connected. Congestion was not measured,
since global routing was not run, and the dense cluster of stack logic in the
middle of the west band is its most likely place.
