Second closure pass
===================

The closure pass (run record Closure pass) ended with setup failing at 58
clock-gate enables, shift hold failing on channel inputs, slew and SRAM
``dout1`` capacitance over their limits, and a repair stage that never
completed on its layout. This pass changed the floorplan, the flow's hold
margin on inputs, the reset nets and the repair stage, each for a cause
that a report showed, and built two layouts from clean clones.

=================================================  =====================================================  =========
Change                                             Cause                                                  Commit
=================================================  =====================================================  =========
scheduler, framer, deframer and read select left   entry enables ran gearbox band, east band and back,    7cc93a5
to the placer                                      -0.953 ns at 58 clock-gate enables
minimum input delays 0.2 ns below sign-off's in    shift hold -0.069 ns at ``ch_rx_valid``, whose         7cc93a5
the flow's SDC                                     budget's reference register moved after extraction
each repair-stage route in a session of its own,   DRT-1231 on an untouched pin, and 50,000 violations    b2ab8a2
nets of pins without access routed anew            when routed again in the stopped session
buffer trees on every net with 64 or more reset    the core reset buffered as a chain of 60 buffers,      d5b558e
pins, after global placement                       recovery -0.47 ns at global route
repair-stage margins of 30% slew and 20%           75 slew pins after two rounds at 10%, most on          684c098
capacitance, no ``clkbuf_1``, ``buf_1``,           buffers the rounds had added
``lpflow`` or probe cells
=================================================  =====================================================  =========

The design specification gives the new placement of the east logic
(Floorplan groups) and the reset trees (Reset distribution), and the review
table has rows 26 to 28.

Layout A: east logic free
-------------------------

A clean clone of 7cc93a5 with an empty build folder ran ``make signoff``
at 8 threads. After ``make finish`` it was stopped and restarted in the
same clone on b2ab8a2, which changes only the repair stage and the bench,
so every stage before the repair stage was reused by its input hash.

=========================  ===========  ==============================================
Stage                      Time (min)   Note
=========================  ===========  ==============================================
synthesis and floorplan    1.1
global placement           2.0          registers seeded in their bands
resize                     43.2         7,441 buffers in 4,302 nets (48.2 before)
detailed placement         1.5
clock tree and repair      6.0          -0.463 ns, 85 endpoints failing (flow SDC)
global route and repair    8.8          overflow 0, -0.534 ns, 103 failing
detailed route             36.1         42,245 violations after the first pass, 0
                                        after the ninth, three antenna rounds
finish and GDS             3.0
repair stage, two rounds   29           no pin without access on this layout
sign-off run               18
=========================  ===========  ==============================================

The flow's failing endpoints at the tree and at global route were the core
reset's recovery at the scheduler's registers (-0.38 and -0.47 ns) and
``scan_out`` in the flow's functional budget, which sign-off does not time,
since ``test_mode`` holds the scan-out gates low in mode func. The
write-gate enables no longer appeared. With the east logic left free, the
deframer's input registers and the read select settled by their channel
pins, and the deframer's transport registers and write gating between the
SRAM columns, about 0.76 mm from the gearbox band.

The sign-off run ended ``SIGNOFF FAIL`` with 27 checks passed:

.. code-block:: text

   fail recovery/func/ss_100C_1v60: -0.40487 ns (at least 0), u_core_reset.sync_q_reg/Q
        to u_sched.has_credit_q[2]_reg/RESET_B; 75 of 3677 endpoints miss, by 11.45 ns in all
   fail slew/func/ss_100C_1v60: 75 pins over; worst wire6199/A 1.141 ns (at most 0.75)
   fail pending/setup/func/ss_100C_1v60: nothing fails under the pending row
   fail pending/hold/shift/tt_025C_1v80: nothing fails under the pending row
   fail pending/hold/shift/ff_n40C_1v95: nothing fails under the pending row
   fail pending/capacitance/*: nothing fails under the pending row

Setup in every mode and corner, hold and capacitance passed. The recovery
path is the reset chain seen at the tree stage. The slew pins lie on a few
nets: a ``clkbuf_1`` that the repair stage had added driving 336 um, a
``buf_6`` it had added driving 1.3 mm to a clock-gate enable with 32
antenna diodes, and three older repeaters each driving about 1.1 mm across
an SRAM. The record check failed on figures of the layout before, which
``make signoff`` now records. ``make check-floorplan`` failed on a chain
break at ``scan_out[12]`` that was timing repair's swap of the scan-out
gate's inputs, not a break, and the check now follows either input
(dc04db3). ``make clock-report`` measured the core tree at 3.975 ns and
0.744 ns at ss, stack A at 2.872 / 0.411 ns and stack B at 2.900 / 0.419 ns.
``make check-scan``, ``make check-xprop`` and their fault targets passed.

Layout B: reset trees and the repair stage's margins
----------------------------------------------------

A clean clone of d5b558e with an empty build folder ran ``make signoff``
at 8 threads. After ``make finish`` it was stopped and restarted in the
same clone on 5877877, which changes the repair stage's margins, the scan
trace of ``make check-floorplan``, the pending list and the recording of
the figures, none of them an input of an earlier stage. It was restarted
once more in its repair stage, on 841575e (below).

=========================  ===========  ==============================================
Stage                      Time (min)   Note
=========================  ===========  ==============================================
synthesis and floorplan    1.2
global placement           3.2          reset trees: 212 buffers in three levels on
                                        the core reset, 72 in two on the ring reset,
                                        7 to 45 on each stack's resets
resize                     43.7
detailed placement         1.6
clock tree and repair      3.6          -0.454 ns, 3 endpoints failing (flow SDC)
global route and repair    8.6          overflow 0, -0.522 ns, 4 failing
detailed route             40.7         42,520 violations after the first pass, 0
                                        after the sixth, then antenna rounds
finish and GDS             3.1
=========================  ===========  ==============================================

The flow's failing endpoints at the tree and at global route were only
``scan_out`` in its functional budget. The core reset's recovery at the
scheduler, -0.47 ns in layout A, read +4.01 ns on the extraction at the
start of the repair stage. That extraction showed one functional path over,
``u_sched.has_words_q[6]_reg`` to ``u_sched.count_q[69]_reg`` at -0.089 ns:
six repeaters to the grant logic, four more to the count, and a ripple of
14 small gates in the count's increment. The flow had read it as passing.
The repair stage, which had no setup repair, was stopped in its first round,
and restarted on 841575e, whose rounds size cells for setup with pin swaps,
buffering and clones left out. A trial round of that repair on this layout
sized up six cells, which left only the ``scan_out`` budgets within 0.1 ns,
and its detailed route passed guide generation.

The repair stage took 59 minutes with its two rounds, extractions and the
flow's finishing steps. The first round sized six
cells for setup, added 58 buffers in 149 nets and 17 hold buffers, and
routed 1,440 nets again. The second added 29 buffers in 132 nets and routed
460 again. Neither met a pin without access. The extraction after the
stage read one flow hold endpoint at -0.002 ns and 159 slew pins over at
ss, against 75 in layout A.

.. code-block:: text

   SIGNOFF FAIL chafer_nbr (not signed off): 26 passed; failed: slack, clocks, electrical
   fail slew/func/ss_100C_1v60: 159 pins over; worst wire6066/A 1.998 ns (at most 0.75)
   fail capacitance/func/ss_100C_1v60: 3 pins over; worst wire10160/X 233.9 fF (at most 181.3)
   fail hold/shift/ff_n40C_1v95: -0.001849 ns (at least 0),
        u_ring.stka_burst_length_held[23]_reg/Q to g_port[2].u_seq.config_burst_length[3]_reg/D
   fail port_skew/func/ss_100C_1v60/core_clk: 0.50056 ns (at most 0.5),
        u_deframer.rx_data_q[8]_reg/CLK at 3.313, mean 3.814; 2 of 96 port registers over

Setup and recovery passed in every mode and corner, worst +0.112 ns at func
ss. The slew and capacitance misses lie on long-wire repeaters that the
repair stage added at its new margins: ``clkbuf_2`` cells (wire10160,
wire10158) driving 0.99 to 1.14 mm across the macro field, some with
antenna diodes, and older repeaters behind them. The repairs size a new
buffer on wire estimates of a route that then runs round the SRAMs, and the
wider margin added more of them. The hold miss is 1.8 ps on one ring to
sequencer path at shift ff. The port-skew miss is 0.6 ps: the deframer's
input registers now sit by the ``ch_rx`` pins near the start of the core
tree, 0.5 ns before its mean arrival. ``make check-floorplan`` passed every
rule, with 0 registers outside in each of 20 groups.

Results
-------

All figures are at ss unless a corner is named. Clock figures come from
``make clock-report`` on the final database, sign-off figures from the
sign-off runs of ``make signoff``.

=================================  ======================  ======================  ======================  ==============
Class                              Closure pass            Layout A                Layout B                Target
=================================  ======================  ======================  ======================  ==============
core insertion / skew              4.343 / 0.695 ns        3.975 / 0.744 ns        4.037 / 0.842 ns        3.5 / 0.6 ns
stack A insertion / skew           2.877 / 0.433 ns        2.872 / 0.411 ns        2.858 / 0.387 ns        3.0 / 0.5 ns
stack B insertion / skew           2.901 / 0.440 ns        2.900 / 0.419 ns        2.882 / 0.422 ns        3.0 / 0.5 ns
setup and recovery, func           -0.953 ns, 58 ends      -0.405 ns, 75 ends      +0.112 ns               0 failing
                                   (before repairs)        (recovery)
hold                               shift -0.069 ns at ff   met, +0.052 ns          shift -0.0018 ns at ff  0 failing
slew pins over                     103 (before repairs)    75, worst 1.141 ns      159, worst 1.998 ns     0
capacitance pins over              6 (before repairs)      0                       3, worst 233.9 fF       0
core port skew, func               met                     met                     0.50056 ns              0.5 ns
repair stage                       aborted                 two rounds              two rounds              completes
=================================  ======================  ======================  ======================  ==============

What remains
------------

* Slew and capacitance on the repair stage's long-wire repeaters. A trial
  on the release database, outside the flow and at 6 threads, sized the 17
  drivers of the nets over the limit (13 ``clkbuf_2`` and 4 ``buf_6``, all
  added by the repair stage) up to ``buf_8`` and routed 35 nets again in one
  session. The flow's extraction then read 83 slew pins and 1 capacitance
  pin over at ss, against 159 and 3 before, no slew pin at ff, and the same
  setup and hold. It was not signed off and is not in the flow. Keeping
  ``clkbuf_2`` and ``buf_2`` out of repeaters that cross the field was not
  tried.
* One hold endpoint at shift ff by 1.8 ps and the core port skew by 0.6 ps.
* The core tree misses its insertion and skew limits at ss, after three
  attempts (run record Closure pass). Its skew grew with the east logic left
  free, since the deframer's registers by the channel pins are clocked
  first.

Each stands in ``signoff/pending`` with these figures.
