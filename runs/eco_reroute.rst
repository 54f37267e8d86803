Long reroutes in the last repairs
=================================

The sign-off run on the repaired layout (variant ``base_eco``) counted 240 pins over the slew
limit and 30 over a capacitance limit at ss. The worst of them sit on eight nets that
``make eco`` had routed again at five to twelve times their length. This record traces those
routes to the global router, describes the change to the stage, and measures how far the flow's
own extraction reads from sign-off's.

The long nets
-------------

Lengths are the routed wire of each net in ``base/5_route.odb`` (before the stage) and
``base_eco/5_route.odb`` (after it). Capacitance is from the sign-off extraction of each database
at ss (max rules). Every driver below was resized by ``repair_design`` and moved by a few
micrometres in legalization, so its net was routed again.

.. table:: The eight nets

   ===================================  ===================  ==========  ==========  ======  ==============
   Net                                  Driver change        Before um   After um    Factor  Cap before/after (fF)
   ===================================  ===================  ==========  ==========  ======  ==============
   ``read_credit_port[2]``              sdfxtp_2 to _4       332.0       3851.5      11.6    69 / 631
   ``net13061``                         buf_2 to buf_4       361.1       3720.9      10.3    90 / 749
   ``net13017``                         buf_2 to buf_4       458.2       3793.8      8.3     112 / 681
   ``net13135``                         buf_2 to buf_4       477.1       3931.0      8.2     110 / 627
   ``g_port[2].u_reasm.read_data[24]``  load changed         351.6       2534.7      7.2
   ``net13040``                         load changed         318.1       2161.5      6.8     53 / 350
   ``net13129``                         buf_2 to buf_4       402.3       2385.6      5.9     95 / 390
   ``net13122``                         buf_2 to buf_4       416.8       2262.7      5.4     76 / 393
   ===================================  ===================  ==========  ==========  ======  ==============

All eight lie in the channel between the port 0/1 and port 2/3 SRAM rows. After the stage they
run round the port 0 and port 1 SRAMs, mostly on met1 and met2: out to the east side of the
port 1 SRAM, along the top edge of both SRAMs at y = 2085 um and down the west side of the
port 0 SRAM (``runs/eco_reroute.png``, routes before in blue and after in red, drawn from the
two databases).

.. figure:: eco_reroute.png

   The eight nets before (blue) and after (red) the earlier stage, over the port 0 to 3 SRAMs.

The antenna diodes are not the cause. The nine diodes of ``net13061`` (``ANTENNA_1009`` to
``ANTENNA_1017``) were placed by the route stage's antenna repair, beside the sink
``u_deframer.deframe_data_q[0]_reg/D`` at x = 1205 to 1225 um, and none of them moved. None of the
eight nets was among the 35 that broke an antenna rule after the stage's first detailed route,
and their lengths did not change in the antenna rounds.

Cause
-----

The stage was run again at 4 threads with the guides and lengths of the eight nets printed after
each step. The long paths are already in the guides that ``global_route -end_incremental`` gave
them, and the detailed router follows them:

::

  PROBE before_end_incremental net13061 wire 0.0 guides 38 box 1200.6 1635.3 1545.6 1649.1
  PROBE end_incremental net13061 wire 0.0 guides 52 box 655.5 1635.3 2194.2 2090.7 li1 5 met1 25 met2 18 met3 4
  PROBE route0 net13061 wire 3720.41 guides 52 box 655.5 1635.3 2194.2 2090.7

On a database with detailed routes, ``global_route -start_incremental`` counts every routed wire
as a blockage when it sets up its grid. The stage destroyed the wires of the nets that it routed
again only after that call, so their own old tracks stayed blocked. A sixth of the routing
resource was gone, which the resource column of the congestion reports shows:

.. table:: Global-route resource (met1 to met4)

   ===============================================  ========  ========  ========  ========
   Session                                          met1      met2      met3      met4
   ===============================================  ========  ========  ========  ========
   route stage (``5_1_grt.log``)                    841,665   807,049   821,644   548,099
   repair stage, every wire in place                680,234   644,410   706,855   509,788
   same database, signal wires detached             841,589   807,049   821,644   548,099
   ===============================================  ========  ========  ========  ========

In the channel under the port 0 and 1 SRAMs nothing was left, so the maze router took the nets
round the SRAMs, and its final report showed no overflow. The 478 nets that the router routed
again were those whose pins had left their routing cells (``GRT-0009 rerouting 478 nets``). The
other 1,085 destroyed nets kept their old guides.

Change
------

``flow/eco.tcl`` now gives the global router the context that it had at the route stage:

- The signal wires are detached, every net is routed globally (``global_route``), the
  incremental session is opened and the wires are attached again. The repairs follow.
- The global route runs without the route stage's met1 and met2 adjustments (0.3 and 0.25).
  With them, the channels between the SRAM rows were full once the new buffers joined them, and
  14 nets still took detours (attempt 4 below).
- ``global_route -end_incremental`` and ``repair_antennas`` take ``-allow_congestion``. Without
  it the global router stopped (``GRT-0232``), or the detailed router refused the guides after
  the first antenna round (``DRT-0352 Input route guides are congested``).
- The parasitics are extracted as sign-off does, in sessions of their own (``flow/extract.tcl``:
  cut resistances of mcon 9.3, via 4.5, via2 3.41, via3 3.41 and via4 0.38 ohm, max rules for
  ss, min for ff). The stage reads them per corner after the global route. Read before it, the
  same SPEF gave the repairs 153 slew violations instead of 270, which points to annotations
  that the route dropped.
- The routed length and pin span of every net are recorded before the repairs
  (``6_eco_lengths_before.txt``) and compared after the antenna rounds
  (``flow/eco_lengths.tcl``). A net that is more than twice as long and over 25 um longer fails
  the stage (``FLW-0971``, after the database is written), unless its pins spread by at least half
  of the growth, in which case it is listed as moved.
- After the stage, the result is extracted again and ``flow/eco_timing.tcl`` prints setup and
  hold by corner and the pins over their slew, capacitance and fanout limits.

The check failed on the layout of the earlier stage, with the lengths of ``base/5_route.odb``
as reference:

::

  grown: net13061 361.1 to 3720.9 um (10.30 times), pins 338.2 to 331.2 um
  grown: net11077 829.0 to 1672.8 um (2.02 times), pins 487.1 to 513.3 um
  [ERROR FLW-0971] 9 nets routed again at over twice their length

.. table:: Attempts on ``base/5_route.odb``, 4 threads

   ========  ===================================================  ==============================================
   Attempt   Change                                               Result
   ========  ===================================================  ==============================================
   1         earlier stage, with probes                           eight nets long again, as above
   2         full global route with wires detached                ``GRT-0232`` in the incremental route
   3         ``-allow_congestion`` on the incremental route        ``DRT-0352`` after the first antenna round
   4         ``-allow_congestion`` in the antenna rounds too       routed clean, ``FLW-0971`` on 14 nets
   5         no layer adjustments in the stage's global route     routed clean, ``FLW-0971`` on 1 net
   ========  ===================================================  ==============================================

Attempt 5 took 48 minutes in the repair session: 1,664 nets routed again, the router from 11,725
violations to 0, then antenna rounds of 50, 8 and 1 nets and none left.

Before and after
----------------

Both columns come from the sign-off extraction at ss and ff read with ``constraints/func.sdc``.
The earlier layout is ``base_eco/6_final.odb`` with sign-off's own SPEF, whose figures match those
of the sign-off run exactly. The new one is attempt 5's ``5_route.odb`` with the stage's own
extraction (no metal fill, no sign-off run).

.. table:: Repaired layout, func mode

   ==========================  ================  ================
   Figure                      Earlier stage     Attempt 5
   ==========================  ================  ================
   setup WNS / TNS at ss (ns)  -0.033 / -0.03    +0.062 / 0
   hold WNS at ss / ff (ns)    +0.203 / +0.054   +0.229 / +0.050
   slew pins over, ss / ff     240 / 115         165 / 44
   capacitance pins, ss / ff   30 / 7            22 / 6
   ``net13061``                3721 um, 749 fF   368 um, 85 fF
   length of the input's nets  2,955,470 um      2,913,794 um
   ==========================  ================  ================

The eight nets are back within 10% of their old lengths (318 to 475 um, ``runs/eco_reroute_fixed.png``,
new routes in red).
The worst slew left is 4.95 ns on a scan-data net with nine diodes into
``g_port[1].u_gbx_rd.g_entry[0].data_q[22]_reg/SCD``, which was 4.76 ns on the earlier layout too.

.. figure:: eco_reroute_fixed.png

   The same nets before (blue) and after the changed stage (red).

Flow and sign-off extraction
----------------------------

On ``base_eco/6_final.odb``, with ``constraints/func.sdc`` in both sessions, the flow's SPEF
(platform rules, no cut resistance, read at both corners) against sign-off's per-corner SPEF:

.. table:: Extraction gap

   ==============================  ==============  ==============
   Figure                          Flow            Sign-off
   ==============================  ==============  ==============
   setup WNS at ss (ns)            +0.137          -0.033
   failing setup endpoints at ss   0               1
   hold WNS at ff (ns)             +0.045          +0.054
   slew pins over, ss / ff         202 / 134       240 / 115
   capacitance pins, ss / ff       33 / 16         30 / 7
   ==============================  ==============  ==============

Per net, sign-off's ss capacitance is 9.2% higher at the median (15% at the 90th percentile,
5.2% in total) and its resistance 12.8% higher (23.7%). At ff it reads 13.6% less capacitance
than the flow, so the flow is pessimistic there. On ``base/5_route.odb`` the same gap in setup was
0.181 ns (+0.166 with the flow's SPEF, -0.015 with sign-off's).

.. table:: Margins for the stages before the routed database

   ======================  =====  ==========================================================
   Setting                 Value  Reason
   ======================  =====  ==========================================================
   ``SETUP_SLACK_MARGIN``  0.2    covers the 0.17 to 0.18 ns setup gap measured above
   ``SLEW_MARGIN``         30     a wire slew grows with R times C, 1.23 times at the median
                                  and more at the tail, and 30% covers a factor of 1.43
   ``CAP_MARGIN``          20     covers the 15% capacitance rise of the 90th percentile
   ``HOLD_SLACK_MARGIN``   0.05   unchanged, since the flow reads hold at ff 9 ps worse
   ======================  =====  ==========================================================

The repair stage itself now works on sign-off's extraction, so it needs none of these margins
beyond its own slew and capacitance margin of 10%.

Open items and what was not run
-------------------------------

- Attempt 5 still fails its own check on ``g_port[4].u_reasm.sram_data[19]``, 122.9 to 647.8 um
  with its pins unchanged: its guides reach east to the column gap at x = 1400 um. Which step
  gave it those guides was not traced. The stage writes the database and then stops, so
  ``make eco`` goes no further than the check on this layout.
- ``make eco`` itself was not run. Its recipe was checked with ``make -n``, and the same commands
  ran by hand at 4 threads into a folder of their own. The flow's finishing steps, GDS and a
  sign-off run on the result were not run, and the changed stage has not yet run on a new layout.
- Timing was read in func only, at ss and ff. Slew margins rest on the ratio of per-net R and C,
  not on a pin-by-pin comparison of slews.
- After attempt 5 the option ``-congestion_report_file`` was taken off the incremental route,
  where it had written no file.

Later changes to the stage
--------------------------

After this record the stage gained the detour reroute, clock balancing,
scan clock buffers, a second round on its own extraction, the SDC read after
the parasitics, and a retry of the detailed router on pins without an
access point. It lost setup repair, which left the detailed router aborting
on the closure pass's layout. The grown-net check now lists what is left
for ``check-eco-lengths`` instead of stopping the stage. On the previous
banded layout its first round brought the SRAM ``dout1`` detours back to 30
to 56 um and left no grown net. Those runs and the abort are in the run
record Closure pass.
