Stop and restart of stack A
===========================

The target is that stack A's clock is stopped and restarted 10 times
mid-burst, and the stack is reset twice, within 40,000 core cycles, while
stack B carries full traffic. No word may be lost, duplicated or reordered,
and stack B's throughput must not change. The ``stop_restart`` run of the
top-level testbench makes this test, on the RTL and on the netlists.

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
1      stop 1, on request                    after the ring's stop request and the quiescent status.
                                             Two ring loads while stopped change the burst length of
                                             ports 0 and 1 to 64 and then 32 words, and the clock
                                             restarts 0.5 to 3 us after the second load.
2      stops 2 to 5, without request         each while a stack A burst that has strobed since the
                                             last stop or reset has more than 8 strobes left, held
                                             0.3 to 4 us and 2 to 6 us apart
3      reset 1, 125 ns                       as in step 2. The controller then acknowledges the
                                             events and reissues what was lost.
4      stops 6 to 9, without request         as in step 2
5      stop 10, on request                   at quiescence, held 1 to 4 us
6      stops 11 and 12, without request      as in step 2
7      reset 2, 125 ns                       as in step 3. The window ends at its release.
=====  ====================================  =========================================================

The window counts core cycles from the first stop to the end of the second
reset pulse. A stop request halts every sequencer after its current byte,
and the bench forbids any stack A strobe while the request is in force.
``stka_clock_stops`` counts the stops without request, and only those that
find a burst that has strobed since the last stop or reset and has strobes
left. The bench fails the run if such a stop or a reset finds none. The two
stops on request are counted apart, in ``stka_requested_stops``.

Run
---

The figures below come from the ``bench`` and ``gatesim`` groups of the
sign-off run of ``make signoff`` for release 1.0 (run record Release 1.0),
at commit 841575e, bench seeds 1 and 2:

::

  signoff run signoff/chafer_nbr.toml --record --out build/signoff/chafer_nbr

  PASS  bench        18 of 18 items passed, 41 s
  PASS  gatesim      22 of 22 items passed, 412 s

Where the stops and resets fell
-------------------------------

Each new line gives the event and its number, whether a stop was requested
through the ring, the time, the core cycle counted from the start of the
simulation, and for each stack A port the running operation with its
strobes done and in total, or ``idle``. One strobe moves one byte.

::

  stka stop 8 no request, 374861.2 ns, core cycle 29988: port 0 read #43 107/128, port 1 read #42 108/128, port 2 read #36 245/2048, port 3 read #37 245/2048

A restart line repeats the positions of its stop, since nothing moves on
stack A while its clock is stopped. The tables give the hold time instead.

.. table:: Seed 1

   ==================  ===========  ==========  =========  ====================  ====================  ====================  ====================  ========
   Event               Time (ns)    Core cycle  Held (us)  Port 0                Port 1                Port 2                Port 3                Counted
   ==================  ===========  ==========  =========  ====================  ====================  ====================  ====================  ========
   stop 1, request     151,076.3    12,086      80.1       idle                  idle                  idle                  idle                  no
   stop 2              231,971.8    18,557      2.7        idle                  idle                  idle                  read #26, 3/2048      yes
   stop 3              240,311.4    19,224      3.5        idle                  idle                  read #27, 180/2048    read #26, 190/2048    yes
   stop 4              249,339.5    19,947      1.6        idle                  idle                  read #27, 362/2048    read #26, 372/2048    yes
   stop 5              255,603.0    20,448      2.0        idle                  idle                  read #27, 516/2048    read #26, 526/2048    yes
   reset 1             259,906.3    20,792      \-         idle                  idle                  read #27, 593/2048    read #26, 603/2048    yes
   stop 6              363,440.7    29,075      2.1        read #38, 1/128       idle                  read #36, 4/2048      read #37, 4/2048      yes
   stop 7              369,493.3    29,559      2.0        idle                  idle                  read #36, 134/2048    read #37, 134/2048    yes
   stop 8              374,861.2    29,988      2.3        read #43, 107/128     read #42, 108/128     read #36, 245/2048    read #37, 245/2048    yes
   stop 9              379,796.0    30,383      3.8        write #48, 61/128     read #49, 62/128      read #36, 333/2048    read #37, 333/2048    yes
   stop 10, request    496,982.7    39,758      3.2        idle                  command #68, 2/3      read #36, 1483/2048   read #37, 1483/2048   no
   stop 11             536,816.1    42,945      2.4        read #69, 4/128       idle                  read #36, 1487/2048   read #37, 1487/2048   yes
   stop 12             544,245.5    43,539      1.1        read #80, 27/128      read #81, 28/128      read #36, 1654/2048   read #37, 1654/2048   yes
   reset 2             547,694.8    43,815      \-         read #80, 102/128     read #81, 103/128     read #36, 1729/2048   read #37, 1729/2048   yes
   ==================  ===========  ==========  =========  ====================  ====================  ====================  ====================  ========

.. table:: Seed 2

   ==================  ===========  ==========  =========  ====================  ====================  ====================  ====================  ========
   Event               Time (ns)    Core cycle  Held (us)  Port 0                Port 1                Port 2                Port 3                Counted
   ==================  ===========  ==========  =========  ====================  ====================  ====================  ====================  ========
   stop 1, request     151,061.1    12,084      80.3       idle                  idle                  idle                  idle                  no
   stop 2              232,284.4    18,582      2.3        idle                  idle                  idle                  write #25, 3/2048     yes
   stop 3              240,219.1    19,217      2.7        idle                  idle                  write #26, 185/2048   write #25, 190/2048   yes
   stop 4              245,660.0    19,652      2.5        idle                  idle                  write #26, 277/2048   write #25, 282/2048   yes
   stop 5              251,334.9    20,106      2.0        idle                  idle                  write #26, 381/2048   write #25, 386/2048   yes
   reset 1             255,386.2    20,430      \-         idle                  idle                  write #26, 447/2048   write #25, 452/2048   yes
   stop 6              358,780.0    28,702      2.0        read #37, 1/128       idle                  write #35, 4/2048     write #36, 4/2048     yes
   stop 7              363,074.4    29,045      1.7        read #37, 77/128      write #38, 75/128     write #35, 80/2048    write #36, 80/2048    yes
   stop 8              369,099.5    29,527      1.2        write #39, 83/128     read #40, 85/128      write #35, 222/2048   write #36, 222/2048   yes
   stop 9              373,558.7    29,884      0.7        write #42, 55/128     write #41, 59/128     write #35, 331/2048   write #36, 331/2048   yes
   stop 10, request    492,222.2    39,377      2.4        idle                  read #69, 16/128      write #35, 1636/2048  write #36, 1636/2048  no
   stop 11             532,135.8    42,570      2.5        read #70, 5/128       read #69, 21/128      write #35, 1641/2048  write #36, 1641/2048  yes
   stop 12             540,006.2    43,200      0.4        read #80, 50/128      write #79, 61/128     write #35, 1817/2048  write #36, 1817/2048  yes
   reset 2             545,071.4    43,605      \-         write #82, 66/128     write #81, 80/128     write #35, 1969/2048  write #36, 1969/2048  yes
   ==================  ===========  ==========  =========  ====================  ====================  ====================  ====================  ========

Every stop without request and both resets fell while a stack A burst was
moving, and each found strobes made since the event before it. Stop 10,
on request, held bursts open on two ports (seed 1) and three (seed 2),
because the request lets a sequencer stop inside a burst, and stop 11
waited for new strobes on them (1483 to 1487 of 2048 on port 2 in seed 1).

The reset lines of the scoreboard agree with the tables. In the seed 1 run,
for example:

::

  259906.3 ns: port 2: read burst #27 of port 2 aborted after 593 of 2048 strobes, counts
  547694.8 ns: port 2: read burst #36 of port 2 aborted after 1729 of 2048 strobes, counts

Checks
------

The scoreboard compares every word on the channel and every byte on the die
buses with the reference model, by port and in order, so a lost, duplicated
or reordered word is an error. ``stop_restart_word_errors`` counts those
errors. After the last reset the traffic drains, and the bench checks that
every committed burst was sent and that every port holds its 16 write
credits. It also fails if fewer than two ring loads fell while stack A was
stopped. Stack B's throughput is taken as unchanged when none of its
sequencers pauses inside a burst for a full or empty gearbox
(``stkb_pause_cycles``) and none idles between the bursts that it streams
(``stkb_gap_cycles``). The bench does not compare stack B's rate with a run
without stops.

Results
-------

=================================  ==============  ==============  ==============  ==============
FIGURE line                        RTL, seed 1     RTL, seed 2     Final, seed 1   Final, seed 2
=================================  ==============  ==============  ==============  ==============
``stka_clock_stops``               10              10              10              10
``stka_requested_stops``           2               2               2               2
``stka_resets``                    2               2               2               2
``stka_loads_while_stopped``       2               2               2               2
``stop_restart_core_cycles``       31,747          31,535          31,747          31,535
``stop_restart_word_errors``       0               0               0               0
``stkb_pause_cycles``              0               0               0               0
``stkb_gap_cycles``                0               0               0               0
``cycles``                         61,479          60,991          61,479          60,991
=================================  ==============  ==============  ==============  ==============

The final netlist is that of release 1.0, simulated by the ``gatesim`` group
with zero-delay cell models from four start states of the flops and
memories (``seed1`` to ``seed3`` and all ones). All eight runs ended
``BENCH PASS`` with the same figures in every start state. Stack A received
21 read bursts in the seed 1 run and 19 in the seed 2 run, and stack B 27
and 25. None was discarded.

::

  FIGURE stka_clock_stops 10
  FIGURE stka_requested_stops 2
  FIGURE stop_restart_core_cycles 31747
  FIGURE stop_restart_word_errors 0
  FIGURE stkb_pause_cycles 0
  stack A bursts received 21, discarded 0; stack B bursts received 27
  BENCH PASS

Reset tests
-----------

The Chafer-NBR design specification (Minimum lengths) gives each reset's
minimum length, 125 ns for ``core_rst_n``, ``stka_rst_n`` and
``stkb_rst_n`` and 200 ns for ``ring_rst_n``. The bench's pulses last at
least that long and end at the next edge of the reset's own clock, so a
pulse is up to about one clock period longer than the minimum. The sign-off
run above ran the cases below on the RTL and on the final netlist, and all
passed.

=============================================  ==================================================================
Test                                           Run and case
=============================================  ==================================================================
core reset alone, mid-traffic                  ``resets``: core reset alone, with words and a read credit in the
                                               two cycles after it
stack A and stack B resets alone, mid-traffic  ``resets``: stack A (and B) reset alone. ``stop_restart``: both
                                               resets. ``review``: finding_1 and finding_3.
ring reset alone, mid-traffic                  ``resets``: ring reset alone. ``ring``: ring reset under traffic.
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
                                               cycles), ``stop_restart`` and ``reset_sweep`` (stacks at
                                               125 ns), ``aborts`` (ring at 200 ns in each of 130 rounds, after
                                               parity aborts on every port)
all resets together at the minimum length      ``resets``: all resets together, at 125, 125, 125 and 200 ns
resets from a random start state               ``resets``: three rounds of a random subset of the four resets
                                               after random traffic, at 125 to 250 ns (ring 200 to 400 ns).
                                               ``gatesim`` runs every case from three random power-up states
                                               and from all ones.
a reset in each cycle of a transfer between    ``reset_sweep``: a stack reset moved in steps of 25 ns over the
clocks                                         last strobe of a burst, the transfer of its last word to the
                                               core and the commit, on both stacks
=============================================  ==================================================================

No run covers these:

- the core reset and the ring reset moved over each cycle of a transfer
  between clocks (gearbox pointers, reset levels, configuration handshakes)
- a stack reset moved over each cycle of a write-gearbox transfer from the
  core to the stack, or of a configuration handshake
- the random-state rounds at exactly the minimum lengths, since their
  lengths are drawn from the minimum upward
- every core cycle of the sweep, since its steps of 25 ns reach every second
  core cycle (each stack cycle is reached)
