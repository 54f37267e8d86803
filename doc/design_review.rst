Chafer-NBR design review
========================

The plan of Chafer-NBR, which the Chafer-NBR design specification carries
forward, was reviewed against the requirements before any design work, by
working concrete cases through it and recomputing its budgets. Each row
below is a fault that a case showed, with the fix taken into the design, or
the reason for none, and the test or run that covers it.

Bench runs are named by their ``test`` argument, and a case of the
``review`` run by the label it prints. The message and pipeline models are
those of the Chafer-NBR protocol models. The flow runs are the first
clock-tree run, the first global route and the floorplan check script in
CI. The early sign-off run is ``signoff run --early`` in CI.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Row
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - 1
     - Write credits issued at the end of the core reset only for ports
       whose stack is out of reset find no such port, since the stack
       levels clear several cycles later, and the bridge deadlocks. Credits
       issued whenever a stack leaves reset give the controller twice the
       gearbox depth after a reset in mid write burst.
     - high
     - ``GEARBOX_DEPTH`` credits for every port, once, after the core
       reset. A stack reset returns only the credits of dropped and
       discarded words, and nothing is issued when a stack leaves reset.
     - ``review`` case finding_1 (core reset with a stack clock stopped,
       stack reset in mid write burst, credits equal to the depth at
       quiescence), message model
   * - 2
     - The scheduler's eligible count was raised by the configured burst
       length. A change from 512 to 16 words during a burst, or a ring
       reset to the defaults, strands words or sends one burst's words as
       another's.
     - high
     - The count rises by the words the burst wrote (write pointer minus
       burst start), and the sequencer latches the length when each
       operation starts.
     - ``review`` case finding_2 and ``ring`` (lengths changed and ring
       reset in mid traffic, every burst checked by the scoreboard),
       pipeline model
   * - 3
     - A stack reset zeroed the stack-side Gray pointers. The jump changes
       several bits at once, the core can read it before the reset level,
       take a stale entry with its last flag set and send an aborted burst,
       and the write side returns credits for space never freed.
     - high
     - Pointers and their synchronizers are reset by the core reset only.
       A stack reset empties the gearboxes by catching up in Gray steps,
       and a burst commits two cycles after its last word only if the
       level has not been seen.
     - ``reset_sweep`` (stack reset in each cycle of a word transfer and of
       a burst's last word), ``review`` case finding_3, ``stop_restart``,
       message model
   * - 4
     - A word with a parity error was dropped and the port went on. In a
       write burst the next operation word is then taken as data, and later
       data words run as arbitrary die commands.
     - high
     - A parity error aborts its port as a stack reset would. The
       operation ends, later words are dropped with their credits returned,
       and the port reports the error until the controller acknowledges it.
     - ``errors`` (parity error on an operation word and on a data word,
       no further die cycle, credits balanced), ``review`` case finding_4
   * - 5
     - A 2 KB burst fills the SRAM, so the next burst waits in the read
       gearbox for the port's first grant. A round of seven other ports at
       weight 15 takes over 100 cycles, far beyond the gearbox slack at
       depth 8, and the die pauses.
     - medium
     - A port whose SRAM is full while its gearbox holds a word is urgent
       and is granted ahead of the round, which bounds its wait at 8
       cycles against a slack of 133 cycles at the chosen depth of 16. The
       specification derives both.
     - ``workload`` and ``workload_weighted`` (case finding_5: 2 KB
       bursts, all ports starting together, weights 15 and 1,
       ``die_pause_cycles`` at 0)
   * - 6
     - The ring's toggle update could be lost or torn while a stack clock
       was stopped. Two loads toggle twice and the restarted stack sees no
       change. With a shared register, a later load can rewrite it while
       the stack samples it.
     - medium
     - A request and acknowledge handshake for each destination, with a
       held copy refreshed only while that handshake is idle and a new
       request after the acknowledge when a load arrived meanwhile.
     - ``stop_restart`` and ``review`` case finding_6 (two loads while
       stack A is stopped, the configuration used after the restart
       checked), ``ring``
   * - 7
     - The core tree's trunk ran from the east pin to the die centre and
       its H-tree back east, about 3.85 mm or 4.1 ns at ss against the
       3.5 ns limit. Each SRAM has two clock pins, so the tree has 16 macro
       sinks, not 8.
     - medium
     - The tree is rooted at the centre of the core sinks, about 1.1 mm
       west of the pin, with all 16 SRAM clock pins listed, and is
       redesigned if the first tree exceeds 3.2 ns.
     - first clock-tree run (insertion and skew at every corner, recorded
       with the runs)
   * - 8
     - SRAM rows 90 um apart give a pitch of 506.54 um, 2.84 um off the
       6.9 um routing grid, so the four top edges sit at four offsets and
       two of them where global routing overflowed.
     - medium
     - A row pitch of 510.6 um (74 routing cells, channels of 94 um), with
       every top edge 1.2 um above a grid line, so that the 1.06 um
       ``dout1`` pins lie wholly above it (0.8 um overflowed on one row).
     - floorplan check script in CI (macro offsets), first global route
       (no overflow)
   * - 9
     - The crossing bound was written as ``set_max_delay -datapath_only``,
       which OpenSTA rejects, so every mode's SDC would stop at the first
       crossing.
     - medium
     - ``set_max_delay -ignore_clock_latency 10`` with
       ``set_false_path -hold``.
     - early sign-off run in CI on every landing
   * - 10
     - The locked instance limit of 72,000 is twice the planned 36,000, so
       the size bar allows 108,000.
     - medium
     - Not adopted. The instance count was an estimate until trial
       synthesis, and synthesis settings alone move it by half. The locked
       value stays a ceiling, and the size is held near 36,000 by the
       choice of ``GEARBOX_DEPTH``. Trial synthesis gave 26,473 cells at
       depth 8 and 37,932 at depth 16, so 16 was chosen.
     - run record Placement of the first netlist (Netlist size)

Cases found on a second reading
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Row
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - 11
     - The registered ``dieP_re_n`` and ``dieP_we_n`` change at most once
       per stack cycle. Used as strobes, back-to-back read cycles give one
       falling edge for many bytes, or one byte in two cycles, half the
       33 MB/s that the workload needs.
     - high
     - They are strobe enables for one cycle. The die-side PHY makes one
       low pulse per enabled cycle.
     - ``review`` case a (the die model takes one byte per enabled cycle,
       no pause at the full rate), ``workload``
   * - 12
     - A read burst that follows its command at once can sample ready
       before the die has gone busy (its busy delay of up to 100 ns and
       two cycles of return path) and read stale data.
     - high
     - ``dieP_rb_n`` is ignored for 8 stack cycles after the last command
       or address cycle, and the burst then waits for it high. The guard
       register loads one edge after the command cycle, so the command
       cycle itself also holds a read off.
     - ``review`` case b. It failed before the last rule was added to
       ``nbr_seq``: a read right behind a command strobed after one cycle.
   * - 13
     - With a stack clock stopped and an update pending, an operation can
       start with the old burst length, and the words of a longer write
       burst are then executed as operations.
     - high
     - An ``update_pending`` status bit for each destination. The
       controller sends no operation that depends on the update until it
       reads 0, and a burst keeps the length latched at its start.
     - ``review`` case c, ``ring``
   * - 14
     - The configuration repeated after a stack reset carries the old
       acknowledge and can clear a new reset flag before the controller
       has seen it, so aborted work is never reissued.
     - high
     - Each port has an event number in the status and an ``event_ack``
       field in the configuration. Flags clear only when an update's
       ``event_ack`` differs from the last one the core took and equals the
       current event number (row 42).
     - ``review`` case d, ``errors`` (event number wrapped to 0 and
       acknowledged by a ring reset), ``events``
   * - 15
     - Scan capture between domains was timed in no mode, since ``func``
       leaves out ``scan_clk`` and ``shift`` held ``scan_en`` at 1.
     - medium
     - Mode ``shift`` holds only ``test_mode`` at 1 and leaves ``scan_en``
       free, so shift and capture paths are both timed on ``scan_clk``.
     - mode ``shift`` (``constraints/shift.sdc``), judged by the full
       sign-off timing run

Hazards found while the RTL was written
---------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Row
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - 16
     - A parity error sets its port's flag and the controller acknowledges
       it while the stack clock is stopped. A request that fell with the
       flag never reaches the sequencer, and after the restart the words
       queued in the write gearbox run as operations.
     - high
     - The core holds ``abort_request`` until it has seen the
       acknowledge at 1, and blocks the port until it has seen it at 0.
     - message model; ``errors``, case abort_as_contracted (the parity
       error and its acknowledge both behind a stopped stack A clock)
   * - 17
     - A ring reset withdraws a request that the first synchronizer stage
       of a stopped stack already holds. On the restart the stale 1
       reaches the stack while the ring refreshes the held copy for the
       defaults, and the stack loads a mix of two copies. A leftover
       acknowledge also answers the ring's next request, which the
       destination then never takes.
     - high
     - The ring's acknowledge synchronizers reset to 1, and a destination
       takes its copy only after its synchronized request has been 1 at
       two successive edges. The ring reset also clears each stack's
       request synchronizer, request-seen and acknowledge flops (row 43).
     - ``ring`` and ``resets`` (ring reset under traffic and from random
       states), ``events`` case ``ring_reset_stopped_stack``
   * - 18
     - A read byte still in the sequencer's return path when an abort
       begins reaches the read gearbox after ``read_clear``, starts a new
       word with a byte of the abandoned burst, and shifts every later
       word of the port by one byte.
     - high
     - The sequencer empties its return path in the first cycle of the
       abort and pulses ``read_clear`` in the next, after its last byte.
     - ``errors`` (parity error during a read burst and in its first
       words)
   * - 19
     - The sequencer ends an abort as soon as the request falls, with
       words still queued in its write gearbox (more than the abort's few
       cycles can discard), and the reissued operation then follows old
       data words that run as operations.
     - high
     - The sequencer holds its acknowledge until its write gearbox and
       its read gearbox are both empty, and the core blocks the port
       until it sees the acknowledge fall.
     - message model (variant abort_ends_early must fail); ``errors``,
       cases abort_as_contracted and abort_ends_early
   * - 20
     - A stack is reset while its clock is stopped and the controller
       acknowledges at once. The status shows both flags clear while the
       port still drops words for the flush, so the reissued operation
       word is dropped and the next data word is taken as an operation.
     - high
     - reset_flag in the status reads 1 while the port drops words for any
       reason, and the controller resumes only after a status with both
       flags at 0.
     - message model (variant status_ignores_level must fail);
       ``errors``, case status_ignores_level
   * - 21
     - The next burst's first word is taken one cycle after a burst's last
       word, and a commit that counts the write pointer two cycles later
       makes that word eligible before its own burst is complete.
     - high
     - ``nbr_reasm`` stops taking words while a commit is pending, so the
       commit counts only the burst's own words. The pipeline model
       checks the same rule by committing up to the pointer recorded
       after the last word.
     - pipeline model (variant commit_to_write_pointer must fail);
       ``review``, case commit_to_write_pointer

Findings of the first full pass
-------------------------------

The first full pass took the frozen RTL to a routed and repaired layout and
ran sign-off on it (run record First full pass). Each row below is a fault
that a report of that pass showed, with the change made and the run that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Row
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - 22
     - The placer spread each domain beyond its band: about 3,500 core
       registers lay west of x = 0.4 mm, 1,148 stack A registers beside the
       east SRAM column, and the east band stayed nearly empty. The core
       tree then measured 4.62 ns of insertion delay and the stack trees
       3.46 and 3.42 ns at ss. Fence regions diverged (GPL-0305), because
       the placer subtracts the fixed area of the whole core from a
       region's area.
     - high
     - Every register is held to its group's band through global placement
       (design specification, Floorplan groups).
     - ``make check-floorplan`` (band rule per group, fails on a moved
       stack A register in ``make check-floorplan-fault``); ``make
       clock-report``
   * - 23
     - The core tree had eight stages below its driver, from leaf clusters
       of 50 um and a tree level that drove 0.53 pF into a 0.8 ns slew, and
       its skew grew from 0.475 ns at placement to 0.889 ns once routed.
     - medium
     - Stage budget in the design specification (Stage budget), leaf
       clusters of 150 um, bands that shorten each tree's span.
     - ``make clock-report`` on the routed layout at ss, tt and ff in both
       modes
   * - 24
     - The repair stage on the routed database rerouted eight nets on paths
       several times longer (net13061 from 0.092 to 0.767 pF), which held
       the worst of 240 slew and 30 capacitance misses at ss. The SRAM
       ``dout1`` pins drove up to 108 fF against the macro's 27.56 fF.
     - high
     - The repair stage checks each rerouted net's length against the
       routed database and fails on a detour (run record Reroutes of the
       repair stage). Each ``dout1`` register is held beside its pin
       through global placement.
     - sign-off electrical check at ss, tt and ff
   * - 25
     - Setup failed by 0.033 ns at ``g_port[4].gearbox_word[22]`` from
       ``read_binary_q[0]``, which drove 268 mux inputs, and the flow read
       +0.137 ns there. The flow's repairs ran on a lighter extraction than
       sign-off's, with no setup margin.
     - medium
     - One-hot entry select in ``nbr_gbx_rd`` (34 loads a bit). Setup,
       slew and capacitance margins set from the measured gap, and the
       repair stage extracts as sign-off does.
     - sign-off slack check; ``rtl`` and ``equiv`` checks on the new
       netlist; bench runs
   * - 26
     - With the scheduler, framer, deframer and read select held in a band
       east of the macro field, the write gearboxes' entry enables ran from
       the gearbox band to the deframer's write gating and back (25
       repeaters over about 3 mm), since that gating mixes each gearbox's
       full flag and stack reset with the transport registers. Setup
       failed by 0.953 ns at 58 clock-gate enables at func ss.
     - high
     - The east group is left to the placer (design specification,
       Floorplan groups).
     - sign-off slack check at func ss
   * - 27
     - repair_design buffered each reset net as a chain along its Steiner
       tree. The core reset reached the scheduler through 60 buffers, 31 ns
       at placement, and timing repair left its recovery 0.47 ns short at
       global route.
     - high
     - Every net with 64 or more reset pins gets a buffer tree after global
       placement (design specification, Reset distribution).
     - sign-off slack check (recovery) at func ss
   * - 28
     - The repair stage's detailed route stopped on a pin without an access
       point (DRT-1231) of a net that no repair had touched. The same stop
       came on the routed closure layout with nothing changed, and a second
       detailed route in the session that stopped began with over 50,000
       violations.
     - high
     - Each detailed-route attempt of the repair stage runs in a session of
       its own, and the nets of such pins are routed anew in the next one.
     - ``make eco`` on the closure layout (run record Closure pass)
   * - 29
     - With the east logic free, the scheduler's count paths run across the
       macro field. ``u_sched.count_q[69]_reg`` passed the flow's repairs on
       wire estimates and missed setup by 0.089 ns on the extracted layout,
       where the repair stage had no setup repair.
     - medium
     - The repair stage sizes cells for setup, without pin swaps, buffering
       or clones, which had stopped the router on the closure layout.
     - sign-off slack check at func ss (run record Second closure pass)
   * - 30
     - The repair stage's rounds size the buffers that they add on wire
       estimates. Repeaters of its second round (``clkbuf_2``, ``buf_6``)
       drove about 1 mm that the detailed router took round the SRAMs,
       mostly on met1 and met2, with up to 42 antenna diodes by the load:
       159 pins over the slew limit and 3 over capacitance at ss on
       release 1.0.
     - high
     - A last round sizes the driver of every net within 10% of a limit on
       the extraction, splits a net that ``buf_16`` cannot hold, moves an
       SRAM output's one load beside its pin, and repairs hold; the two
       weakest buffer sizes are kept out of the rounds' repairs.
     - sign-off electrical check at ss, tt and ff (run record Third closure
       pass)
   * - 31
     - The repair stage routed again every net of a cell whose connections
       changed. When the first round buffered three address nets of
       ``g_port[3]``'s SRAM, all 123 of its signal nets were routed again,
       and its ``dout1[11]`` net went from 27 to 132 um.
     - medium
     - Only the nets of the changed pins are routed again, unless the cell
       moved or changed its master.
     - ``make check-eco-lengths`` (run record Third closure pass)
   * - 32
     - With the deframer's input registers by the ``ch_rx`` pins, at the
       start of the core tree, six of them were clocked 0.5006 ns before
       the tree's mean arrival, from which the port budgets count; sign-off
       allows 0.5 ns.
     - medium
     - The repair stage delays the leaf drivers of port registers more than
       0.4 ns before their tree's mean arrival.
     - sign-off clocks check, port skew (run record Third closure pass)
   * - 33
     - The repair stage's last hold repair ran before its last routing, and
       one shift-mode endpoint at ff came out 1.8 ps short on the final
       extraction.
     - low
     - The last round repairs hold on the extraction of the second round's
       layout, with 0.05 ns of margin.
     - sign-off slack check at shift ff (run record Third closure pass)

Findings on the trees by levels
-------------------------------

The section Trees by levels of the design specification was checked
against the requirements alone before the trees were built, by working
cases through it with the ss and ff Liberty tables and the SRAM's LEF. Each
row below is a fault that a case showed, with the change made and the run
that covers it. The tree-stage runs are those of the run record Trees by
levels.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Row
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - 34
     - The latest core register, with every level at its load limit,
       summed to 3.77 ns at ss on the Liberty tables (3.72 to 3.83 ns for
       clock-pin slews of 0.05 to 0.30 ns), over the 3.5 ns limit, and
       the plan gave the top buffer a shorter delay than a repeater at the
       same load and input slew.
     - high
     - One level of ``buf_16`` at up to 0.25 pF within 500 um replaces
       the two levels, which takes a stage out. The section gives the
       stage delays measured on the path to the latest register.
     - ``make clock-report`` at the tree stage (3.345 ns) and in
       ``make signoff``
   * - 35
     - Equal depth does not bound the skew. A branch by the pin with one
       or two sinks a level arrives 1.43 to 1.50 ns before the latest
       register at ss, and the plan left the balancing open.
     - high
     - The section states the balancing: one delay cell in front of each
       gate or twin more than 0.1 ns early on the tree stage's estimates,
       up to about 1.1 ns a branch, then the repair stage's balancing on
       the extraction.
     - ``make clock-report`` at the tree stage (0.394 ns in both modes)
       and in ``make signoff``
   * - 36
     - The plan grouped only gates, copies and twins, so an SRAM clock pin
       hung on a level-1 buffer would be one stage short, 0.62 ns early,
       with no cell in front of it to delay. The two pins of an SRAM lie
       1,029 um apart and never share a group.
     - high
     - A clock pin that no gate drives is a free sink, and free sinks are
       grouped into twins like a gate's registers, so each SRAM pin has a
       twin and the full depth. The flow already did so, and the section
       now says it.
     - ``make clock-report``, which counts the 16 SRAM clock pins in the
       core tree
   * - 37
     - The pad ``clkdlybuf4s15_2`` matches a repeater's delay but slews
       0.153 ns against 0.47 ns, so its top buffer is faster and a pad
       branch about 0.15 ns early at ss.
     - medium
     - Kept. With ``clkdlybuf4s25_2`` the pad branches became the latest
       of the tree and it read 3.503 ns against 3.487 ns, while early pad
       branches are trimmed.
     - tree-stage runs with each pad
   * - 38
     - A 1.2 mm trunk segment carries 0.26 pF of wire, which leaves room
       for three or four top buffers within 0.30 pF.
     - medium
     - The section gives the driver's load (0.36 pF) and states that the
       tree stage copies the driver and the first repeater for slew, so
       the mux drives two cells.
     - tree-stage path to the latest core register
   * - 39
     - The plan claimed that shift mode takes hold repair off the paths
       between domains. With a stack tree near its 3.0 ns limit and the
       core near 3.5 ns, a direct stack-to-core path at ff has −0.10 ns
       of hold with 5% OCV.
     - medium
     - The claim is removed. The section states that the difference
       between the trees in shift is seen by the paths between domains,
       which the flow repairs for hold in that mode, and that no chain
       crosses a domain.
     - sign-off slack check at shift ss and ff
   * - 40
     - Figures: a ``buf_16`` at 0.30 pF slews 0.47 ns, not under 0.45 ns,
       ``sdfxtp_1`` has 0.648 ns of clock-to-output at 0.08 ns of clock
       slew, a buffer at the centre of sinks on two sides of an SRAM
       lands on the macro, and the SRAM's Liberty is typical only.
     - low
     - The figures are corrected, the move off a macro by legalization is
       stated, and SRAM figures stay estimates as elsewhere.
     - none
   * - 41
     - Gates and twins built to a clock-pin slew of 0.40 ns at ss, about
       0.24 ns at tt, against sign-off's 150 ps at tt: in the variant's
       ``make signoff`` 658 of 13,353 clock pins were over, the worst at
       192.68 ps. The cases worked through the plan used the SDC's 0.75 ns
       limit and did not bring up this one.
     - high
     - Gates and twins drive at most eight registers within 60 um, and
       electrical repair runs once the trees stand, for the enables that
       drive the added copies. The worst clock pin reads 0.108 ns at tt at
       the tree stage, and 128.25 ps in release 1.3's sign-off run.
     - sign-off clocks check at tt in ``make signoff`` (run records Trees by
       levels and Release 1.3)

Findings on resets and acknowledges
-----------------------------------

Simulation at the pins of release 1.2's RTL, at gearbox depths 16 and 8,
showed three faults that the rows above had not closed (rows 42 to 44),
and the same on release 1.3's RTL showed a fourth (row 45), and on
release 1.4's RTL two more (rows 46 and 47). Each case below failed on the
RTL it was found on and passes on the repaired one.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Row
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - 42
     - A port's flags were cleared by an ``event_ack`` written for an
       earlier event. The core reset returns the event numbers to 0 while
       the ring keeps and resends the controller's ``event_ack``, and
       sixteen parity errors in a row bring a blocked port's number back to
       the acknowledged value. Either way a routine load reopened the port,
       and data words of a burst ran on the die as operations.
     - high
     - The core keeps the last ``event_ack`` it took since its reset. An
       update acknowledges only with an ``event_ack`` that differs from it
       and equals the event number, the first update after a core reset
       acknowledges nothing, and a blocked port's event number steps past
       the last ``event_ack`` taken.
     - ``events`` cases ``ack_after_core_reset``, ``sixteen_errors`` and
       ``repeat_after_event``
   * - 43
     - A ring reset while a stack clock was stopped left the withdrawn
       request in the stack's handshake flops. On the restart the stack
       took the held copy of the withdrawn update, its acknowledge answered
       the ring's request for the defaults, and ``update_pending`` read 0
       with the old burst length in force.
     - high
     - The ring reset also clears each stack's request synchronizer,
       request-seen and acknowledge flops, through a reset synchronizer on
       the stack clock.
     - ``events`` case ``ring_reset_stopped_stack``
   * - 44
     - A stack reset that met a run of parity errors of its port was put
       off only while the stack's reset level was high, and was lost when
       the flush ended inside the run: ``reset_flag`` was never set and
       ``event_number`` was one short.
     - low
     - A flop for each port keeps the deferred reset until a cycle without
       a parity error of the port.
     - ``events`` case ``reset_behind_errors``
   * - 45
     - An ``event_ack`` written for an event before a core reset cleared
       the flags of a new event after it. The event numbers restarted at 0,
       and the ``event_ack`` reached the core after the first update, in
       the frame being shifted at the reset or in one that the controller
       had composed before it read a status taken after the reset. The
       port reopened and data words of a write burst ran on the die as
       operations.
     - high
     - The ring keeps the event numbers across a core reset. It shows each
       count plus a base that takes the last number shown when the core
       resets, and subtracts the base from every ``event_ack`` it sends to
       the core.
     - ``events`` cases ``ack_composed_before_reset`` and
       ``ack_shifted_at_reset``
   * - 46
     - A ring reset and a core reset close together but not overlapping
       returned the event numbers to 0. The base took the shown number
       only after the ring's refill, so a core reset seen during a ring
       reset or its refill, or one not yet seen when a ring reset began,
       restarted the counters without moving the base. An ``event_ack``
       read before the resets then cleared the flags of the first event
       after them.
     - high
     - The event number logic is reset only while ``core_rst_n`` and
       ``ring_rst_n`` are both low (``u_number_reset``), so a ring reset
       alone leaves it running, and the base takes the last number shown
       whenever the ring sees the core in reset.
     - ``events`` cases ``ring_then_core_reset`` and
       ``core_then_ring_reset``
   * - 47
     - ``event_number`` lagged its cause by up to 6 ring cycles, so a
       status could show ``reset_flag`` at 1 with the number before the
       reset.
     - low
     - The count is registered once after its synchronizer and shown
       without a further register outside the hold, 4 ring cycles at most.
     - ``events`` case ``event_number_lag``
