Stop and restart of stack A
===========================

The target is that stack A's clock is stopped and restarted 10 times
mid-burst, and the stack is reset twice, within 40,000 core cycles, while
stack B carries full traffic. No word may be lost, duplicated or reordered,
and stack B's throughput must not change. The ``stop_restart`` run of the
top-level testbench makes this test, on the RTL and on the final netlist.

How the run is made
-------------------

The bench takes its test and seed from plusargs. ``design.json`` lists two
stop/restart runs, ``+test=stop_restart`` (bench seed 1) and
``+test=stop_restart +seed=2``, and the sign-off command adds
``+period_ns=12.5``. The project has no target of its own that runs this
testbench on a netlist. The gate-level runs are those of the sign-off group
``gatesim``, which builds the same bench with Verilator around the
synthesized netlist and around the final netlist, the one that sign-off
writes from ``base_eco/6_final.odb``. Cells come from their Liberty
functions without delays, and every run is repeated from three random
start states of the flops and memories (``seed1`` to ``seed3``) and from
all ones (``ones``).

Both groups ran in one command on an export of commit e36b873 (``git
archive``), so no uncommitted change entered the run. At that time the
checkout had uncommitted changes in ``rtl/nbr_gbx_rd.sv`` and
``signoff/chafer_nbr.limits.toml``, and none in ``tb/``.

::

  signoff run signoff/chafer_nbr.toml --only bench,gatesim -j 2 --out build/handoff_dev/signoff_stop_restart

  PASS  bench        17 of 17 items passed, 291 s
  PASS  gatesim      20 of 20 items passed, 893 s

Sequence
--------

After start-up, all eight ports stream for 30 us. Stack A's ports keep one
operation in flight at a time (45% reads, 10% command cycles, the rest
writes), and stack B's ports keep two (50% reads, no command cycles), with
1000 read credits outstanding on every port. Bursts are 2 KB. The run then
steps through these events on stack A.

=====  ====================================  =========================================================
Step   Event                                 Placement
=====  ====================================  =========================================================
1      stop 1, on request                    after the ring's stop request and the quiescent status;
                                             two ring loads while stopped change the burst length of
                                             ports 0 and 1 to 64 and then 32 words; restart 0.5 to
                                             3 us after the second load
2      stops 2 to 5, without request         each while a stack A burst runs with more than 8 strobes
                                             left; held 0.3 to 4 us, 2 to 6 us apart
3      reset 1, 125 ns                       while a burst runs; the controller then acknowledges the
                                             events and reissues what was lost
4      stops 6 to 8, without request         as in step 2
5      stop 9, on request                    at quiescence, held 1 to 4 us
6      stop 10, without request              as in step 2
7      reset 2, 125 ns                       while a burst runs; the window ends here
=====  ====================================  =========================================================

The window counts core cycles from the first stop to the second reset.
Eight of the ten stops are placed by the bench while a burst is running.
Stops 1 and 9 follow a stop request, which halts every sequencer after its
current byte. A burst can be open across such a stop, but the bench does not
check that one is, so only eight stops are known to be mid-burst.

Where the stops and resets fell
-------------------------------

The bench prints a line for each burst that a reset aborts, with its time,
burst number and the strobes done. It prints nothing for the stops. Each
strobe moves one byte, so a word is four strobes.

=====  ===========  ==========  ====  ======================  ===================
Seed   Time (ns)    Core cycle  Port  Burst                   Done at the reset
=====  ===========  ==========  ====  ======================  ===================
1      305,923.5    24,473      3     #30, 2048 strobes       617 strobes, 154 words
1      635,080.7    50,806      0     #88, 128 strobes        101 strobes, 25 words
1      635,080.7    50,806      1     #89, 128 strobes        95 strobes, 23 words
1      635,080.7    50,806      3     #85, 2048 strobes       318 strobes, 79 words
2      302,074.2    24,165      3     #29, 2048 strobes       555 strobes, 138 words
2      634,547.6    50,763      0     #90, 128 strobes        18 strobes, 4 words
2      634,547.6    50,763      1     #89, 128 strobes        111 strobes, 27 words
2      634,547.6    50,763      2     #86, 2048 strobes       239 strobes, 59 words
=====  ===========  ==========  ====  ======================  ===================

From the window and the second reset, the first stop fell about 160.2 us
into the run (core cycle 12,813) for both seeds. The cycle, burst and word
of each stop are not known from this run.

Checks
------

The scoreboard compares every word on the channel and every byte on the die
buses with the reference model, by port and in order, so a lost, duplicated
or reordered word is an error. ``stop_restart_word_errors`` counts those
errors. After the last reset the traffic drains, and the bench checks that
every committed burst was sent and that every port holds exactly 16 write
credits. It also fails if fewer than two ring loads fell while stack A was
stopped. Stack B's throughput is taken as unchanged when none of its
sequencers pauses inside a burst for a full or empty gearbox
(``stkb_pause_cycles``) and none idles between the bursts that it streams
(``stkb_gap_cycles``). The bench does not compare stack B's rate with a run
without stops.

Results
-------

The final netlist and the synthesized netlist gave the same lines from all
four start states, and those lines equal the RTL's.

=================================  ==============  ==============  ==============  ==============
FIGURE line                        RTL, seed 1     RTL, seed 2     Final, seed 1   Final, seed 2
=================================  ==============  ==============  ==============  ==============
``stka_clock_stops``               10              10              10              10
``stka_resets``                    2               2               2               2
``stka_loads_while_stopped``       2               2               2               2
``stop_restart_core_cycles``       37,993          37,949          37,993          37,949
``stop_restart_word_errors``       0               0               0               0
``stkb_pause_cycles``              0               0               0               0
``stkb_gap_cycles``                0               0               0               0
``cycles``                         75,911          76,391          75,911          76,391
=================================  ==============  ==============  ==============  ==============

Every run ended ``BENCH PASS``. Stack A received 32 bursts in the seed 1 run
and 29 in the seed 2 run, and stack B 38 and 34.

::

  FIGURE stop_restart_core_cycles 37993
  FIGURE stop_restart_word_errors 0
  FIGURE stkb_pause_cycles 0
  stack A bursts received 32, discarded 0; stack B bursts received 38
  BENCH PASS

Reset tests
-----------

The specification gives each reset's minimum length, 125 ns for
``core_rst_n``, ``stka_rst_n`` and ``stkb_rst_n`` and 200 ns for
``ring_rst_n``. The bench's pulses last at least that long and end at the
next edge of the reset's own clock, so a pulse is up to about one clock
period longer than the minimum. The same ``bench`` and ``gatesim`` command
ran the cases below, which all passed.

=============================================  ==================================================================
Test                                           Run and case
=============================================  ==================================================================
core reset alone, mid-traffic                  ``resets``: core reset alone, with words and a read credit in the
                                               two cycles after it
stack A and stack B resets alone, mid-traffic  ``resets``: stack A (and B) reset alone; ``stop_restart``: both
                                               resets; ``review``: finding_1 and finding_3
ring reset alone, mid-traffic                  ``resets``: ring reset alone; ``ring``: ring reset under traffic
access in the first cycle after the core       ``resets``: words and a read credit are driven in the two core
reset                                          cycles that the synchronizer samples after the pin rises, and
                                               must be ignored without using a credit
access in the first cycle after a stack        ``resets``: a word for port 1 (stack A) and port 5 (stack B) in
reset                                          the first cycle after the pulse, which must be dropped with its
                                               credit returned
access in the first cycle after the ring       ``resets`` and ``ring``: ``ring_in`` and ``ring_load`` driven
reset                                          high in the three ring cycles after the release, with
                                               ``ring_out`` checked at 0
each reset alone at the minimum length         ``resets`` (core and stacks at 125 ns, ring for two to three ring
                                               cycles), ``stop_restart`` and ``reset_sweep`` (stacks at 125 ns)
all resets together at the minimum length      ``resets``: all resets together, at 125, 125, 125 and 200 ns
resets from a random start state               ``resets``: three rounds of a random subset of the four resets
                                               after random traffic, at 125 to 250 ns (ring 200 to 400 ns);
                                               ``gatesim``: every run from three random power-up states and
                                               all ones
a reset in each cycle of a transfer between    ``reset_sweep``: a stack reset moved in steps of 25 ns over the
clocks                                         last strobe of a burst, the transfer of its last word to the
                                               core and the commit, on both stacks
=============================================  ==================================================================

No run covers these:

- the core reset and the ring reset moved over each cycle of a transfer
  between clocks (gearbox pointers, reset levels, configuration handshakes);
- a stack reset moved over each cycle of a write-gearbox transfer from the
  core to the stack, or of a configuration handshake;
- the random-state rounds at exactly the minimum lengths, since their lengths
  are drawn from the minimum upward;
- every core cycle of the sweep, since its steps of 25 ns reach every second
  core cycle (each stack cycle is reached).
