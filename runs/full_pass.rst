First full pass at depth 16
===========================

This run took the depth 16 netlist from synthesis to GDS in the flow variant ``base``, with the
SRAM tops 1.2 um above the routing grid, and then ran ``signoff run signoff/chafer_nbr.toml`` in
full on the routed GDS, in both modes and at the three corners. The flow ran on 8 threads on
commit 8423342 with the RTL of ac466d2. The sign-off run used 12 cores.

Stage times
-----------

==========================  ==========  ====================================================
Stage                       Time (min)  Notes
==========================  ==========  ====================================================
synthesis                   0.5         37,721 cells
floorplan                   0.8         macros, taps, grid, scan replacement
global placement            18.0        timing driven
repair and legalization     3.7         573 buffers in 361 nets
clock trees                 3.8         designed trees, 1,419 hold buffers
global route                14.0        overflow 0, repair, 4,256 antenna diodes
detailed route              54.5        5 antenna rounds after the first route
fill, report and GDS        2.7
sign-off run                23.0        drc the longest check (1,379 s)
last repairs (make eco)     18.3        repair, reroute of 1,563 nets, antenna rounds
fill, report and GDS again  3.3
==========================  ==========  ====================================================

The detailed router started at 31,434 violations and ended at 0 after its 9th pass. Each of the
five antenna rounds that followed routed again (2,728, 106, 51 and 24 violations at the start of
the later rounds), and two nets still broke a rule at the end.

Flow timing
-----------

The flow's own figures, from ``constraints/flow.sdc`` with both corners loaded (slow is
ss_100C_1v60, fast ff_n40C_1v95), in ns:

================  ===========  ================  ===========  ================
Stage             Setup slow   Hold slow / fast  Setup fast   Failing hold
================  ===========  ================  ===========  ================
clock trees       +0.499       +0.053 / +0.045   +2.947       0
global route      -0.190 (7)   +0.200 / -0.025   +3.070       10 fast
final, extracted  +0.166       +0.024 / -0.073   +3.032       10 fast
================  ===========  ================  ===========  ================

Sign-off
--------

The run ended ``SIGNOFF FAIL``, with 26 checks passed and ``antenna``, ``slack`` and
``electrical`` failed. DRC (no marker, density not checked), LVS, routing (0 router
violations), placement, grid, power, IR drop, clocks, equivalence, gate-level simulation,
crossings, coverage and mutants passed.

=====  ======  ==============  ==============  =============  =============  =========
Mode   Corner  Setup WNS (ns)  Setup TNS (ns)  Hold WNS (ns)  Hold TNS (ns)  Failing
=====  ======  ==============  ==============  =============  =============  =========
func   ss      -2.708          -16.53          +0.161         0              9 setup
func   tt      +0.471          0               -0.028         -0.043         2 hold
func   ff      +1.860          0               -0.028         -0.047         2 hold
shift  ss      +14.715         0               +0.161         0              0
shift  tt      +21.359         0               -0.028         -0.043         2 hold
shift  ff      +22.443         0               -0.028         -0.047         2 hold
=====  ======  ==============  ==============  =============  =============  =========

==============================  ===================================================
Figure                          Value
==============================  ===================================================
die                             2887.88 x 2228.08 um, 6,434,428 um2
core (snapped to rows)          2860.28 x 2197.76 um
cells placed                    51,822 (658,961 um2, with fill and taps excluded)
utilization after routing       47.7% (cells, taps and macros over the core)
wire                            2.96 m, 427,714 vias, met1 to met4 only
power, workload window          107.2 mW (SRAMs 75.5 mW, clock 16.5 mW)
static IR drop                  VDD 0.330%, VSS 0.316%, both at the port 2 SRAM
==============================  ===================================================

Misses
~~~~~~

Setup in func at ss. The scan inputs are timed against ``core_clk`` in func, and the first flops
of the stack and ring chains take them at their SCD pins, so the core-to-ring crossing bound of
10 ns timed a path from the south edge to the ring in the north band:

::

  fail setup/func/ss_100C_1v60: -2.7079 ns (at least 0), scan_in[15] to u_ring.frame_q[236]_reg/SCD;
       9 of 27739 endpoints miss, by 16.53 ns in all

``scan_en`` is held at 0 in func, so these flops never select SCD there. The func SDC now sets a
false path from the scan inputs to the stack and ring clocks, with that reason.

Hold at tt and ff, in both modes, on one status counter:

::

  fail hold/func/ff_n40C_1v95: -0.028449 ns (at least 0), g_port[0].u_reasm.aborted_count_q[7]_reg/Q
       to g_port[0].u_reasm.aborted_bursts_gray[6]_reg/D; 2 of 27087 endpoints miss, by 0.04731 ns in all

Slew and capacitance. The global-route stage repaired 675 slew and 91 capacitance violations and
then added 4,256 antenna diodes, and the detailed-route antenna rounds added more. The diodes load
their nets after the last repair:

::

  fail slew/func/ss_100C_1v60: 810 pins over; worst _35727_/A2 5.268 ns (at most 0.75), place13070/A 2.519 ns
  fail capacitance/func/ss_100C_1v60: 33 pins over; worst place12414/X 704.6 fF (at most 353.4),
       g_port[5].u_reasm.u_sram.u_macro/dout1[11] 135.4 fF (at most 27.56)

Antennas. Five rounds of repair left two nets:

::

  fail nets: 2 nets break an antenna rule: net14973 on met1 at g_port[1].u_reasm.read_data[28]_reg/D
       (ratio 574.48, at most 400.00), clknet_1_0_0_scan_clk on met3 at u_stkb_clock_mux.u_mux/A1
       (ratio 8827.31, at most 8685.80)

The slew, capacitance, hold and antenna misses are repaired on the routed database by the
scripted stage ``make eco`` (``flow/eco.tcl``), which the next section records.

Last repairs on the routed database
-----------------------------------

``make eco`` reads the routed database and the flow's SPEF, repairs slew, capacitance and fanout,
then setup and hold, legalizes only the new and resized cells, routes again every net that gained,
lost or moved a pin and the two nets that broke an antenna rule, and repairs antennas until none
is left. The flow's finishing steps then take the result to GDS in the variant ``base_eco``.

The first attempt stopped on a router option that this OpenROAD no longer takes. The second
stopped in the router, because parasitics extracted in the same session had dropped the
router's patches from the wires, which the router then read back as diagonal segments:

::

  [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1.38, 707.54) end=(2.3, 708.22), layer met3 on net die5_dq_oe

The parasitics now come from the flow's final report. A third attempt routed clean and stopped
at the final placement check on the padding of one ``conb_1``, which is now taken off before
fill.

====================================  =======================================================
Step                                  Result
====================================  =======================================================
repair_design                         270 slew, 41 capacitance and 12 fanout violations;
                                      194 cells resized, 72 buffers in 205 nets
repair_timing -hold (0.05 ns margin)  60 endpoints, 63 hold buffers
cells held in place                   51,624
nets routed again                     1,563, router from 5,860 violations to 0
antennas                              35 nets after routing, 0 after the repair rounds
flow timing, slow / fast              setup +0.137 / +3.028 ns, hold +0.174 / +0.045 ns
====================================  =======================================================

The sign-off run on the result passed ``antenna``, ``drc``, ``lvs`` and hold at every corner:

=====  ======  ==============  ==============  =============  =============
Mode   Corner  Setup WNS (ns)  Setup TNS (ns)  Hold WNS (ns)  Hold TNS (ns)
=====  ======  ==============  ==============  =============  =============
func   ss      -0.033          -0.033          +0.203         0
func   tt      +3.592          0               +0.105         0
func   ff      +4.172          0               +0.054         0
shift  ss      +15.255         0               +0.331         0
shift  tt      +21.613         0               +0.125         0
shift  ff      +22.485         0               +0.054         0
=====  ======  ==============  ==============  =============  =============

Power in the workload window was 107.4 mW (SRAMs 75.5 mW, clock trees 16.4 mW), and the static
drop 0.330% on VDD and 0.317% on VSS, both at the port 2 SRAM. 52,047 cells were placed
(661,103 um2), 47.7% of the core with taps and macros. The run left these misses:

::

  fail setup/func/ss_100C_1v60: -0.032573 ns (at least 0), g_port[4].u_gbx_rd.read_binary_q[0]_reg/Q
       to g_port[4].gearbox_word[22]_reg/D; 1 of 27731 endpoints miss, by 0.03257 ns in all
  fail slew/func/ss_100C_1v60: 240 pins over; worst ANTENNA_1017/DIODE 5.633 ns (at most 0.75)
  fail capacitance/func/ss_100C_1v60: 30 pins over; worst place13062/X 760 fF (at most 353.4)
  fail crossings/func: core_clk to stka_clk: no bound on the paths to
       g_port[1].u_gbx_rd.g_entry[10].data_q[1]_reg/SCD, ...

The worst slew is on ``net13061``, a ``buf_4`` driving ``u_deframer.deframe_data_q[0]_reg`` and
nine diodes. The flow's extractions give it 0.092 pF before the repairs and 0.767 pF after them,
so the net was routed again on a much longer path. Comparing the two SPEF files, eight nets more
than doubled by over 50 fF in the same way, among them ``net13017`` (0.114 to 0.687 pF) and
``read_credit_port[2]`` (0.069 to 0.633 pF), and their drivers hold the worst slew and
capacitance misses. Why the router took those paths was not found in this pass. The repair
itself ran with the flow's nominal extraction and with wire-load estimates on the nets that it
changed (``EST-0027``), and found 270 slew violations where the first sign-off run had counted
810 at ss with maximum RC. Repairing on global-route estimates of every net, as the flow's own
route stage does, and keeping the rerouted nets to their old length are the next steps.

A last full run on the same layout, with the SDC below and the open items listed, ended
``SIGNOFF OPEN``: 27 checks passed, and ``slack`` and ``electrical`` stayed open with the
figures above. Its figures are in ``runs/signoff.csv`` (written with ``--record``).

The crossing miss came from the false path that the func SDC had first set from the scan
inputs to the stack and ring clocks: the command holds every path between clocks to a bound. The
SDC now bounds those paths at 20 ns, the scan inputs' budget in ``shift``, in place of a false
path.

Clock trees on the routed layout
--------------------------------

``make clock-report`` on the routed database, with the flow's SPEF and without derates:

=================  ===============  ===============  ===============  ===============
Corner, mode       core ins / skew  stka ins / skew  stkb ins / skew  ring ins / skew
=================  ===============  ===============  ===============  ===============
ss_100C_1v60 func  4.653 / 0.922    3.472 / 0.604    3.424 / 0.480    3.398 / 0.718
=================  ===============  ===============  ===============  ===============

The skew met at placement (0.475 ns on the core tree) grew to 0.922 ns once the tree was routed.
The earliest core sink is ``u_deframer.rx_data_q[8]_reg`` at 3.731 ns, the latest
``u_sched.count_q[5]_reg`` at 4.653 ns, both in the east band. The first run of the report on
this layout also failed on 160 antenna diodes that the router had put on clock nets, which the
report took for sinks. Diodes are now passed over as loads.
