Trees by levels, make signoff
=============================

Commit a8a6067 made the layout of the run record Trees by levels the
default build: the core and stack clock trees built by levels above gates
and twins that drive their registers directly, and a buffer tree on
``scan_en`` after global placement (run record Resize step). A clean clone
of it, its ``build`` folder linked to a new, empty folder under
``/var/cache``, ran ``make signoff`` once at the flow's 8 threads, from
06:44 to 10:23. A CI run shared the machine from 06:50 to 07:01 and a
routing trial on 4 threads from 07:05 to 08:45. The command ended SIGNOFF
FAIL in its clocks check, so no release was made, and from a5af252 the
default build is release 1.2's layout again, with these trees in the flow
variant ``levels``.

.. image:: levels_signoff.png
   :alt: the final layout of the run, coloured by floorplan group

The picture was drawn from the final database by ``flow/image.tcl`` with
``BY_GROUP=1`` and ``flow/layout_image.py``.

Stage times
-----------

=========================  ===========  ==============================================
Stage                      Time (min)   Note
=========================  ===========  ==============================================
synthesis                  0.7
floorplan                  0.9
placement                  7.6          global 2.6, resize 2.8 (``repair_design`` 66 s),
                                        detailed 2.1; release 1.2 took 55.3
clock trees                4.7
route                      63.9         global route 14.4, detailed route 49.2, with
                                        the routing trial beside it
fill, final report, GDS    4.0          ``make finish`` ends after 81.8 minutes
repair stage, three        79.7         release 1.2 took 46.8
rounds
hand-off views, sign-off   about 57
run, own checks
``make signoff``           218.5        exit status 2
=========================  ===========  ==============================================

Global route ended with no overflow and detailed route with no violation.

Sign-off run
------------

.. code-block:: text

   FAIL  clocks       17 of 19 items passed, 559 s
           fail slew/func/tt_025C_1v80: 192.68 ps (at most 150), g_port[2].u_gbx_rd.read_select_q[3]_reg/CLK; 658 of 13353 pins over
           fail slew/shift/tt_025C_1v80: 192.68 ps (at most 150), g_port[2].u_gbx_rd.read_select_q[3]_reg/CLK; 658 of 13353 pins over
   SIGNOFF FAIL chafer_nbr (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed: setup +0.099 ns (func ss) and hold +0.051 ns
(ff), no slew or capacitance over Liberty's and the SDC's limits, DRC, LVS,
antennas, power 114.38 mW at tt (110.86 mW in release 1.2), static drop
0.318%, and the bench, coverage and mutants as in release 1.2. The command
holds every register and SRAM clock pin to 150 ps of slew at tt. The
trees by levels were built to a 0.40 ns target at ss, which comes to about
0.24 ns at tt, and 658 pins behind gates and twins that drive up to 16
registers within 120 um were over. The builder's trees, with leaf buffers
of up to 20 registers, stay near 120 ps.

Own checks
----------

``make clock-report`` read the trees on the flow's extraction of the final
database, without derates. Insertion delay and skew in ns, the same in
``func`` and ``shift`` but for the scan clock's own path:

==========  ===============  ===============  ===============
Tree        ss               tt               ff
==========  ===============  ===============  ===============
core_clk    3.226 / 0.503    1.838 / 0.328    1.259 / 0.241
stka_clk    2.132 / 0.348    1.232 / 0.216    0.847 / 0.160
stkb_clk    2.097 / 0.333    1.189 / 0.183    0.816 / 0.135
ring_clk    2.593 / 0.441    1.453 / 0.256    0.985 / 0.175
==========  ===============  ===============  ===============

Every tree met its targets at every corner in both modes, the core tree
with 0.27 ns of insertion delay and 0.10 ns of skew to spare at ss. In
``shift`` the core tree arrived at 5.658 ns against 4.767 and 4.728 ns for
the stacks at ss. The tree stage had read 3.345 ns and 0.394 ns on the
same tree, and the flow's extraction of the routed database before the
repair stage 3.256 ns and 0.610 ns. The repair stage's balancing delayed 11
early branches of the core tree in its first round.

``make check-scan``, ``make check-xprop``, ``make check-handoff`` and their
fault targets, and ``make check-eco-lengths`` passed. ``make
check-floorplan`` failed one rule, ``scan_enable``: 6,709 scan flops and
clock gates not on ``scan_en``. The rule walks back from each test enable
through buffers and delay cells, and 5,279 of the walks stopped at a
``bufbuf_16`` that placement's repair had put in the ``scan_en`` tree. The
cell is a buffer, and the rule now takes it. With that, the check passes on
this run's final database.

Trunk rule trial
----------------

A rule of double width and double spacing (``create_ndr -spacing *2 -width
*2``) was assigned before global routing to the 45 nets of the core tree's
driver, trunk and top buffers, in a copy of the flow's routing stage run
on this layout's tree-stage database at 4 threads. The routed database
held no net with a rule, and the extraction gave those nets the same
capacitance as the run's own, net for net (``core_clk_root`` 0.1696 pF,
the repeater's 0.1945 pF). The router did not keep the rule, and it gained
nothing.

What stays open
---------------

The trees need gates and twins that drive few enough registers for 150 ps
at tt, about 0.25 ns at ss, or their leaf buffers back, and then a
``make signoff`` of that layout. After the run two tree stages were tried
on the same placed database, read by the clock report at ss and at tt on
placement estimates (the run's own tree stage read 0.190 ns at tt there,
against 192.68 ps in the sign-off run):

=====================  ==============  ===============  ==================  ===========
Gate or twin drives    Core, ss (ns)   Worst clock-pin  Gates and copies,   Setup at
                                       slew, tt (ns)    twins (core)        slow corner
=====================  ==============  ===============  ==================  ===========
16 within 120 um       3.345 / 0.394   0.190            1,473, 266          -0.515, 3
(the run)
10 within 80 um        3.330 / 0.448   0.155            2,209, 328          -1.957, 74
8 within 60 um         3.329 / 0.436   0.108            2,710, 371          -0.445, 42
=====================  ==============  ===============  ==================  ===========

At eight registers within 60 um every tree's clock pins stay under 0.11 ns
at tt, and the insertion delay does not grow. The 39 new setup misses are
clock-gating checks at the ``GATE`` pins of gates with many copies, up to
-0.41 ns on port 7's first write gearbox entry, whose enable now drives
twelve copies; the tree stage's timing repair did not mend them. Those
enables need buffering, or fewer copies from gates that sit closer to
their registers, before such a layout is routed. Neither was built. The
two trials are not in the flow. The hand-off views, the integration notes and the README's figures
stay release 1.2's.
