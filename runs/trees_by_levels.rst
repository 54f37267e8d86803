Trees by levels
===============

Release 1.2's core tree read 4.236 ns of insertion delay and 0.523 ns of
skew at ss at the tree stage, and 4.048 ns and 0.708 ns on the routed layout, against
3.5 ns and 0.6 ns. The tree builder splits in two at every level, so the
path to the latest core register had the mux, the driver, five builder
levels, a gate and a leaf buffer. This record covers the tree stages run to
replace the builder's levels by levels built in ``flow/level_tree.tcl``, a
placement with the macro field moved east, and the choice that went into
the flow. The routed result is in the run record Trees by levels, make
signoff.

Each tree-stage run took the placed database, ran the flow's tree stage
(``do-cts``, 4 threads, 4 to 6 minutes) and read the trees with
``flow/clock_report.tcl`` at ss on placement estimates in modes ``func``
and ``shift``. Runs 1 to 9 used release 1.2's placed database. Runs 10 to
13 used a placement with the ``scan_en`` tree of the run record Resize step,
which the flow variant ``levels`` builds.

Runs
----

Insertion delay and skew are in ns at ss in ``func``. Shift mode gave the
same skew in every run. Setup is the tree stage's worst slack at the slow
corner with its failing count, and hold its worst at the fast corner.

====  ==================================================  ============  ============  ============  ============  =======
Run   Core tree                                           Core          Stack A       Stack B       Setup         Hold
====  ==================================================  ============  ============  ============  ============  =======
0     tree builder, leaves (release 1.2)                  4.236 0.523   2.961 0.407   2.969 0.412   -0.454, 3     0.044
1     three levels by load, a chain of repeaters from     5.006 1.117   2.960 0.406   2.969 0.412   -0.454, 3     0.038
      the driver to each of 20 top buffers, leaves
2     two levels, top buffers on a trunk of three         4.431 1.147   as run 0      as run 0      -0.454, 3     0.041
      segments, leaves
3     as 2, gates and twins drive their registers         3.938 0.842   as run 0      as run 0      -0.454, 3     0.047
4     as 3, trunk of two segments (1.2 mm)                3.574 1.307   as run 0      as run 0      -1.286, 54    0.047
5     as 4, ``clkdlybuf4s25_2`` pads, walk of the delay   3.503 0.519   as run 0      as run 0      -0.454, 3     0.050
      cells through pads and the driver's copy
6     as 5, ``clkdlybuf4s15_2`` pads                      3.487 0.521   as run 0      as run 0      -0.454, 3     0.050
7     as 6, delay cells within 0.25 ns of the latest      3.487 0.441   as run 0      as run 0      -0.454, 3     0.049
8     as 7, lower loads (0.12, 0.22, top 0.25 pF)         3.513 0.452   as run 0      as run 0      -0.454, 3     0.040
9     one level of 0.25 pF within 500 um, cells 0.2 ns    3.382 0.567   as run 0      as run 0      -0.447, 3     0.039
10    as 7 on the new placement                           3.510 0.461   3.001 0.405   2.967 0.424   -0.451, 39    0.045
11    as 9 on the new placement                           3.345 0.431   3.001 0.405   2.967 0.424   -0.451, 3     0.033
12    as 11, stack trees by levels too                    3.345 0.431   2.177 0.318   2.181 0.353   -0.515, 3     0.033
13    as 12, delay cells within 0.1 ns (the flow)         3.345 0.394   2.177 0.318   2.181 0.353   -0.515, 3     0.033
====  ==================================================  ============  ============  ============  ============  =======

The three setup misses of every run but 4 and 10 are the ``scan_out`` ports,
which the flow's constraints time in a functional budget that sign-off does
not. Run 4's misses came from a 1.3 ns skew before the delay cells reached
the branches behind pads: the walk that finds them passed only buffers and
gates, so branches behind a ``clkdlybuf4s`` pad, or behind the copy of the
driver that the tree stage makes for slew, got none. Run 5 fixed the walk.

What the runs showed
--------------------

Driving the registers from the gates and twins took the leaf stage out. A
gate that drove four leaf buffers over 0.086 pF took 0.638 ns, and a leaf
0.424 ns. A gate that drives eight registers over 0.043 pF takes 0.497 ns,
so the pair became one stage and run 3 read 0.49 ns less than run 2.

The trunk costs a stage for every segment. From the pin at x = 2.87 mm to
the level-1 buffers of the gearbox band at x = 0.48 mm it is 2.39 mm long.
In three segments it read 3.938 ns, in two 3.574 ns. A segment of 1.2 mm
carries 0.26 pF of wire, so the driver, which also carries the first
segment's pads and top buffers, reached 0.36 pF and the tree stage copied it
and the first repeater for slew.

A second level above the gates and twins cost more than it saved. The
level-2 buffers were 0.17 to 0.24 pF stages of 0.52 to 0.58 ns, and one
level of up to 0.25 pF within 500 um, with the top buffers carrying more of
the fanout, read 0.10 to 0.17 ns less (runs 9 and 11).

Branches near the pin drive little wire at every level and come out early.
Pads of ``clkdlybuf4s15_2`` are a little faster than a repeater with its
segment, and the branches behind them were early by up to 1.3 ns before
the walk was fixed. With ``clkdlybuf4s25_2`` the pad branches became the
latest, by 0.016 ns. The delay cells then brought the skew from 0.52 to
0.39 ns as their window went from 0.4 to 0.1 ns.

The builder's stack trees read 3.001 ns on the new placement, over the
3.0 ns limit by 1 ps. Built by levels, with one segment of 236 um, they read
2.18 ns. In shift mode the core tree then arrives about 1.0 ns after the
stack trees (5.955 ns against 4.940 and 4.927 ns), against about 0.2 ns
with the builder's stack trees, which the hold repair of shift paths
between the domains has to cover. The tree stage's hold slack at the slow
corner fell from 0.375 to 0.155 ns and stayed at 0.033 ns at the fast
corner.

Path to the latest core register in run 13, from ``report_checks`` at ss:

.. code-block:: text

   Fanout  Cap    Slew   Delay   Time    Description
        2  0.031  0.181  0.403   0.432 ^ u_core_clock_mux.u_mux/X (mux2_4)
       10  0.358  0.550  0.581   1.013 ^ core_clk_driver/X (buf_16)
        4  0.299  0.464  0.711   1.723 ^ core_clk_trunk_1_split1/X (buf_16)
        7  0.279  0.433  0.652   2.376 ^ core_clk_top_10/X (buf_16)
       27  0.230  0.364  0.577   2.952 ^ core_clk_level1_20/X (buf_16)
        8  0.041  0.216  0.559   3.511 ^ g_port[2].u_gbx_wr.g_entry[14].u_gate.u_gate/GCLK (sdlclkp_4)

The clock report gives this register 3.345 ns. ``report_checks`` reads
0.17 ns more on the same database, and the clock report is what the targets
are judged by, as for release 1.2's 4.236 ns.

Clock-pin slew at tt
--------------------

The variant's ``make signoff`` failed on sign-off's 150 ps limit on the
clock-pin slew at tt (run record Trees by levels, make signoff). Five more
tree stages ran on one placement of the variant (``make place
VARIANT=levels`` on 1cc56b8), each read by the clock report at tt and ss:

====  ==========================================  ============  ============  ============  ==========  ============  =======
Run   Gates and twins drive                       Core, ss      Stack A, ss   Stack B, ss   Pin slew,   Setup         Hold
                                                                                            tt (ns)
====  ==========================================  ============  ============  ============  ==========  ============  =======
13    16 registers within 120 um (the variant)    3.345 0.394   2.177 0.318   2.181 0.353   0.190       -0.515, 3     0.033
14    12 within 90 um                             3.434 0.456   2.251 0.404   2.269 0.412   0.159       -1.756, 52    0.043
15    8 within 60 um                              3.330 0.437   2.169 0.293   2.168 0.289   0.108       -0.445, 42    0.050
16    as 15, electrical repair after the trim     3.330 0.437   2.169 0.293   2.168 0.289   0.108       -0.445, 3     0.051
17    as 13, at most 0.04 pF, electrical repair   3.390 0.420   2.153 0.286   2.155 0.315   0.137       -0.475, 3     0.047
18    as 13, at most 0.03 pF, electrical repair   3.454 0.484   2.196 0.406   2.211 0.430   0.114       -0.452, 3     0.040
====  ==========================================  ============  ============  ============  ==========  ============  =======

Smaller groups did not lengthen the trees. Their copies did break the
clock-gating checks: run 15's 39 new misses were all at copies of two
gates, port 7's write gearbox entries 0 and 3, each copied 19 times because
an entry's 32 registers lie across the gearbox's bit columns. The worst
path, at -0.414 ns, ended in the enable's ``nor2_2``:

.. code-block:: text

   Fanout  Cap    Slew   Delay   Time
       19  0.207  3.489  3.056  14.289 ^ _38555_/Y (nor2_2)
                  3.489  0.010  14.299 ^ g_port[7].u_gbx_wr.g_entry[0].u_gate.u_gate_copy_11/GATE
                                       library setup time -1.022

The tree stage's timing repair left it. ``repair_design`` run after the
trim found 629 slew violations, inserted 1,745 buffers in 416 nets in
12 s, and no clock-gating check failed (run 16). Runs 17 and 18 grouped by
load instead, up to 16 registers within 120 um: at 0.04 pF the pins read
0.137 ns, too near the limit for routed wires, and at 0.03 pF the core tree
read 3.454 ns. The flow takes run 16: gates and twins drive at most eight
registers within 60 um, and electrical repair runs once the trees stand.
Run 14 was read without electrical repair.

Field moved east
----------------

With the field and the gearbox and ring bands 500 um further east (the
east strip 175 um wide beside the halo, the stack bands where they were),
the gearbox band would lie 1.7 to 1.95 mm from the core clock pin, which
would take a trunk segment out. ``make place`` of that floorplan
(73.5 minutes, with the resize step before its fix) gave these figures at
placement, against release 1.2's placed database:

===========================================  ==============  ==============
Figure                                       Field centred   Field east
===========================================  ==============  ==============
worst path under a 10 ns crossing bound      -1.055 ns, 5    -1.969 ns, 39
core setup                                   +0.393 ns       -0.758 ns, 6
cells between stack and gearbox bands        456             3,043
utilization                                  47.5%           47.9%
``make check-floorplan``                     PASS            FAIL, bands
===========================================  ==============  ==============

Of the 39 failing crossing endpoints, 36 run from write gearbox entries to
the sequencers' hold registers or the die enables, through about 17
repeaters across the gap. The scheduler spread from x 2139 to 2307 um to
x 1057 to 2740 um and missed core setup. The bands rule of
``make check-floorplan`` asks for at least 550 um of band on each side of
the field, and the east band was 185 um. Since the trees by levels met the
targets on the centred field, the floorplan was left as it was.

Not checked
-----------

Every figure above is a tree-stage estimate. The tree stage's estimates
read 0.19 ns more insertion delay and 0.19 ns less skew than the routed and
extracted release 1.2. The new core tree read 3.226 ns and 0.503 ns after
routing and the repair stage (run record Trees by levels, make signoff). No wider wire rule was given to the trunks and
top levels: the flow routes every clock net on met3 and met4 already, and
a rule was not tried. The field-east placement was not taken to the tree
stage.
