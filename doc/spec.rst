Chafer-NBR design specification
===============================

Chafer-NBR is the bridge logic of the SSD bridge die. It connects one
controller channel, clocked at 80 MHz by the channel PHY, to eight NAND die
ports in two stacks of four. Each stack runs on its own 33 MHz clock, which
can stop at any edge, and has its own reset. A serial register ring on a
10 MHz clock holds the configuration and the status.

The block is one flat sky130hd level, ``chafer_nbr``, with eight
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros and a sign-off corner of ss,
1.60 V, 100 C. What is seen at its pins and in the register ring is given
in the Chafer-NBR interface specification. This document gives the
structure behind it, which the RTL, the testbench and the physical design
follow.

Overview
--------

Reads flow from the die ports on the west edge to the channel on the east
edge, and writes the other way. The layout follows that flow.

On a read, a die port's sequencer (``nbr_seq``) strobes bytes from its die
into the port's read gearbox (``nbr_gbx_rd``), which packs them into 32-bit
words and carries them from the stack clock to the core clock. The port's
reassembly control (``nbr_reasm``) writes each word into the port's SRAM,
which holds the burst until its last word has arrived. The scheduler
(``nbr_sched``) then grants the port channel slots, and each grant reads
one word, which the port select (``nbr_rdsel``) and the framer
(``nbr_framer``) put on ``ch_tx_*``.

On a write, the deframer (``nbr_deframer``) checks a word's parity, decodes
its port and carries it across the macro field to the port's write gearbox
(``nbr_gbx_wr``). The sequencer takes it on the stack clock, as an
operation word when it is idle and as write data in a write burst. Write
credits return through the framer, and read credits enter through the
deframer. The register ring (``nbr_ring``) gives each clock domain its own
copy of the configuration and collects the status.

Units
-----

Unit table
~~~~~~~~~~

==================  ======  ============  ==================================  =============================================
Unit                Copies  Domain        Placed in                           Function
==================  ======  ============  ==================================  =============================================
``nbr_seq``         8       stack         west band, beside its die pins      die-bus sequencer
``nbr_gbx_wr``      8       core, stack   west band, east side                32-to-8 gearbox, core writes, stack reads
``nbr_gbx_rd``      8       stack, core   west band, east side                8-to-32 gearbox, stack writes, core reads
``nbr_reasm``       8       core          channels around its SRAM            SRAM pointers, commit, urgent flag, read
                                                                              register
``nbr_sram``        8       core          macro field                         one 512x32 SRAM, port 0 writes, port 1 reads
``nbr_sched``       1       core          north-east corner of the field      weighted round-robin grant, read credits
``nbr_rdsel``       1       core          east edge, by the ``ch_tx`` pins    8:1 select, byte parity, two transport stages
``nbr_framer``      1       core          between the SRAM columns            channel output register, write credits
``nbr_deframer``    1       core          ``ch_rx`` pins, SRAM column gap     channel input, parity, port decode, events
``nbr_ring``        1       ring, all     north band                          shift register, configuration, updates,
                                                                              status
==================  ======  ============  ==================================  =============================================

The wrappers ``nbr_sync`` (two flops, ``meta_q`` then ``sync_q``),
``nbr_reset_sync``, ``nbr_clock_gate`` (one ``sdlclkp_4``) and
``nbr_clock_mux`` (one ``mux2_4``) hold every synchronizer, clock gate and
clock mux. The SRAM is reached only through ``nbr_sram``.

Sequencer
~~~~~~~~~

The sequencer runs the operations of the Chafer-NBR interface
specification, Die-port operations, from registered die inputs to
registered die outputs. It latches the port's burst length, clamped to 16
to 512 words, when an operation starts. It starts no operation while its
stack holds no configuration copy taken after its last reset, or while its
stop or abort request is set.

Command and read operation words are decoded at the head of the write
gearbox and popped when the operation starts. The operation word of a
write burst is popped as soon as it reaches the head, also while the
operation before it runs, and a flag holds it until the sequencer is idle.
The burst's first data word is then at the head when the previous
operation ends, so bursts run back to back.

A write data word is sent as four bytes, ``data[7:0]`` first. It is popped
at its first byte, and its other three bytes are sent from a 24-bit
register.

The byte of a read strobe in cycle *t* is in the sequencer's input register
from edge *t* + 3 and goes to the gearbox in that cycle, so at most four
bytes are in flight. A read strobe is made only when the gearbox has room
for its byte and every byte in flight.

The ready/busy guard register is loaded with 8 at the edge after a command
or address cycle and counts down to 0. Because it loads one edge late, the
ready condition also excludes a cycle in which ``dieP_cle`` or
``dieP_ale`` is 1, to avoid a read burst directly behind a command seeing
the guard still at 0. The ``review`` run, case b, checks a read right
behind a command.

Gearboxes
~~~~~~~~~

Both gearboxes are asynchronous FIFOs of ``GEARBOX_DEPTH`` entries (*N*
below) with Gray pointers of log2(*N*) + 1 bits. Write entries hold 32 bits,
read entries 33 (the word and a last-word flag taken from its fourth byte).
Entries have no reset and each has its own ``nbr_clock_gate``.

*N* is 16. Trial synthesis gave 26,473 cells at depth 8 and 37,932 at depth
16 against the planned 36,000 (run record Placement of the first netlist,
Netlist size), so 16 was chosen. At depth 16 the entries of the eight
ports hold 8 x 16 x (32 + 33) = 8320 flops of the 13,209 that synthesis
gave.

The write gearbox shows its head entry to the sequencer straight from
storage. The read gearbox reads its head entry into a core-domain output
register, and its read pointer steps when a word moves into that register,
so the read gearbox holds *N* + 1 words in all.

Pointers and their synchronizers are reset by the core reset only, on both
sides, and a stack reset never moves a pointer. The stack-side pointers
(the write gearbox's read pointer and the read gearbox's write pointer)
are kept in Gray code alone and decoded to binary where needed. A stack
reset that clears the logic around such a pointer in mid-cycle can then
change at most one of its bits. The core-side pointers keep a binary and
a Gray register, since only the core reset, which clears both at once,
reaches them.

The write gearbox also holds the port's stack reset level, and it pulses
one credit for each entry that the stack side frees, at most one per core
cycle, by stepping a credited pointer toward the synchronized read
pointer.

Core units
~~~~~~~~~~

``nbr_reasm`` writes each word from the read gearbox into its SRAM while
the SRAM has space. It commits the open burst two core cycles after taking
its last word, unless the port's abort level is seen in those cycles, and
pops nothing while a commit is pending. A commit reports the words that
the burst actually wrote (write pointer minus burst start), never a
configured length.

``nbr_sched`` keeps, for each port, the committed words not yet granted and
the read credits. A port is eligible when both are above 0 and its weight
is above 0, and it takes up to its weight in slots in each round. A port
whose SRAM is full while its read gearbox holds a word is urgent. Urgent
eligible ports are granted ahead of the round, in round-robin order among
themselves, and an urgent grant uses none of the port's slots in the round.

``nbr_deframer`` passes read credits to the scheduler from its input
register, so a credit sampled at edge *n* can be used by a grant at edge
*n* + 2. It drops the words of a blocked port and keeps the port's flags
and event number, as given under Stack reset and clock stop. ``nbr_framer``
keeps a count of credits owed to each port, *N* after the core reset, and
returns one credit per cycle in round-robin order.

Read path
~~~~~~~~~

The read latency is exactly 6 core cycles, from the grant register to the
channel output register.

=====  ===========================================  ==============  ===============================================
Cycle  Register                                     Unit            Place
=====  ===========================================  ==============  ===============================================
0      grant, one-hot                               ``nbr_sched``   north-east of the field
1      SRAM input capture, read pointer steps       ``nbr_reasm``   macro field (``csb1`` from the grant)
2      SRAM read register, 32 bits                  ``nbr_reasm``   row channel north of the SRAM, beside ``dout1``
3      8:1 select, byte parity, valid and port      ``nbr_rdsel``   east edge of the macro field
4      transport                                    ``nbr_rdsel``   east edge
5      transport                                    ``nbr_rdsel``   east edge
6      channel output register ``ch_tx_*``          ``nbr_framer``  east edge
=====  ===========================================  ==============  ===============================================

The read register loads only in the cycle after a read, so an unread SRAM
output never enters the pipeline. Both transport stages are kept, even
where placement could do without one, because the controller counts slots
against one fixed figure.

Write path
~~~~~~~~~~

The write latency is 3 core cycles, one inside the specification's limit
of 4.

=====  ===========================================  ================  ===========================================
Cycle  Register                                     Unit              Place
=====  ===========================================  ================  ===========================================
0      input register (edge *n* + 1)                ``nbr_deframer``  east edge
1      parity check and one-hot port decode         ``nbr_deframer``  east edge
2      transport, 32-bit data and per-port valid    ``nbr_deframer``  between the SRAM columns
3      gearbox entry written (edge *n* + 4)         ``nbr_gbx_wr``    west band, east side
=====  ===========================================  ================  ===========================================

The gearbox write enable is formed from the transport register, the
port's block condition and the gearbox's full flag, without a further
register.

A write word frees its entry at the edge that puts its first byte on the
die bus. The entry must hold word *N* further on by the time that word's
first byte is due, 4 *N* stack cycles later, or *N* x 121.2 ns. The
bridge's own part of that loop is 310.9 ns.

======================================================  =======
Step                                                    ns
======================================================  =======
freed read pointer into the core (bound, two edges)     35.0
credit register, counter, ``ch_tx_credit_*`` register   37.5
wait behind seven other ports' credits                  87.5
word from ``ch_rx_*`` into the gearbox (four edges)     50.0
write pointer to the stack (bound, two stack edges)     70.6
pop and first byte on the die bus                       30.3
======================================================  =======

At depth 16 the controller may therefore take up to
16 x 121.2 - 310.9 = 1628.3 ns, or 130 core cycles, from a write credit to
the word that uses it before a write burst pauses.

Memories
--------

Circular buffer
~~~~~~~~~~~~~~~

Each SRAM is a circular buffer of 512 words with 10-bit pointers (9
address bits and a wrap bit), full when the pointers differ in the wrap bit
only. A burst of 16 to 512 words (64 B to 2 KB) fits, and one of 2 KB fills
the SRAM exactly. While a committed burst is read out, the next one fills
the space behind it.

Read timing
~~~~~~~~~~~

The macro captures its inputs at the rising edge of cycle 1, reads on the
falling edge and drives ``dout1`` 0.38 to 0.53 ns later in its typical
Liberty, 0.58 ns with the 10% derate. Data reach the read register
6.25 + 0.58 = 6.83 ns after the capture edge, which leaves
12.5 - 6.83 - 0.4 = 5.27 ns, less the register's setup, for the route.
``dout1`` may drive 27.6 fF at most, so the read register sits in the
channel north of its SRAM, within about 100 um of the pins. These figures
rest on a typical-only view and are estimates.

Port separation
~~~~~~~~~~~~~~~

Port 0 only writes (``csb0`` and ``web0`` from the write enable, every mask
bit set) and port 1 only reads. The two never address one word at the same
edge. A word is read only after its burst is committed, two or more cycles
after its write. A slot is written again only after the read that frees
it, because space is computed from the registered read pointer, which
steps at the read's capture edge.

Urgent rule and its bound
~~~~~~~~~~~~~~~~~~~~~~~~~

Eight ports reading at 33 MB/s use 8 x 4 B / 121.2 ns = 264 MB/s of the
channel's 4 B x 80 MHz = 320 MB/s, or 82.5% of the slots. The average share
is not enough at a 2 KB burst, which fills the SRAM. The next burst then
waits in the read gearbox until the port's first grant frees a word, and
the gearbox must hold out until that space reaches the sequencer.

A die word arrives every 4 x 30.3 = 121.2 ns, or 9.7 core cycles. With the
SRAM full, the sequencer can make 4 (*N* + 1) strobes of the next burst
before it needs a word freed by a grant. Time 0 is the first strobe of the
burst that finds the SRAM full, and the grant is at time *G*.

===============================================================  =========  ==============
Step                                                             ns         Time, ns
===============================================================  =========  ==============
first word packed (byte of cycle 3 in the input register at      7 x 30.3   212.1
edge 6, word written at edge 7)
write pointer into the core (bound, two core edges)              35.0       247.1
output register loaded, urgent register set                      25.0       272.1, urgent
SRAM capture, gearbox pop, read pointer step                     25.0       *G* + 25.0
read pointer to the sequencer (bound, two stack edges) and its   100.9      *G* + 125.9
next strobe
===============================================================  =========  ==============

The strobe at 4 (*N* + 1) x 30.3 ns needs that space, so the slack from the
urgent onset to the latest grant is
121.2 (*N* + 1) - 272.1 - 125.9 = 121.2 (*N* + 1) - 398.0 ns.

The wait for the grant is at most 8 core cycles at any weights above 0,
given a read credit. The grant register takes an urgent port one cycle
after its urgent register is set, and at most seven other urgent ports
come first, since the round-robin order among urgent ports moves past each
port it grants.

At depth 16 the slack is 121.2 x 17 - 398.0 = 1662.4 ns, or 133.0 core
cycles, against the wait of 8 cycles. An ordinary round with seven other
ports at weight 15 takes 7 x 15 slots and the grant register, 106 cycles,
which also fits. At depth 8 the slack was 55.4 cycles, and only the urgent
rule kept the die from pausing. The ``workload`` and ``workload_weighted``
runs check that no die pauses with 2 KB bursts on every port.

After its first grant the port stays urgent, since its SRAM refills at
once while its gearbox holds words. It is then granted at least once in 8
cycles, faster than one word in 9.7 cycles, so the gearbox does not fill
again. A port with weight 0 is never granted, even when urgent.

Clocking
--------

Clocks and modes
~~~~~~~~~~~~~~~~

=============  =================================  ======  ==============  ===========================================
Clock          Pin                                Period  Setup / hold    Domain
=============  =================================  ======  ==============  ===========================================
``core_clk``   east edge, middle                  12.5    0.4 / 0.05      deframer, framer, scheduler, port select,
                                                                          reassembly, SRAMs, core side of every
                                                                          gearbox, the ring's core copy
``stka_clk``   west edge, between die1 and die2   30.3    1.0 / 0.05      sequencers 0 to 3, stack side of their
                                                                          gearboxes, the ring's stack A copy
``stkb_clk``   west edge, between die5 and die6   30.3    1.0 / 0.05      the same for ports 4 to 7
``ring_clk``   north edge                         100     3.0 / 0.05      register ring
``scan_clk``   south edge                         50      1.0 / 0.05      every domain in mode ``shift``
=============  =================================  ======  ==============  ===========================================

Periods and uncertainties are in ns. All clocks are asynchronous to each
other, and ``stka_clk`` and ``stkb_clk`` may stop at any edge.

==========  ============================  ===============================  ==========================================
Mode        Clocks                        Held by case analysis            Timed
==========  ============================  ===============================  ==========================================
``func``    core, stack A, stack B, ring  ``test_mode`` and ``scan_en``    functional paths, crossings by their
                                          at 0                             bound, port budgets, recovery, removal
``shift``   ``scan_clk``                  ``test_mode`` at 1               shift paths (``scan_en`` at 1) and
                                                                           capture paths (``scan_en`` at 0)
==========  ============================  ===============================  ==========================================

In ``shift`` every domain runs on ``scan_clk``, so the paths between
domains are same-clock paths there. Their setup is easy at 50 ns, and
their hold is repaired in that mode against the skew between the trees.

Clock muxes and gates
~~~~~~~~~~~~~~~~~~~~~

Each domain root has one ``nbr_clock_mux``, placed beside its functional
clock pin, that passes ``scan_clk`` when ``test_mode`` is 1. Each mode
defines its clocks on the pins, so no generated clock sits on a mux output.

Every clock gate is an ``sdlclkp_4`` with ``scan_en`` on its test enable,
so every gate is open during shift. Gearbox entries are gated through
``nbr_clock_gate``, and synthesis infers gates for other enables of four or
more flops, whose test enable the scan step connects to ``scan_en``.

Clock trees
~~~~~~~~~~~

The core sinks span from the core side of the gearboxes (x about 0.7 mm)
to the east pins (x 2.89 mm) and include the 16 SRAM clock pins, ``clk0``
on each macro's west edge and ``clk1`` at its north-east corner, about
1 mm apart around the macro. The balanced tree is rooted at the centre of
these sinks, near x = 1.8 mm. A trunk of about 1.1 mm runs west from the
core clock mux at the pin, along the channel between SRAM rows 1 and 2, to
the root, which feeds an H-tree over the core sinks. No branch runs back
east. The stack clocks drive compact trees over their quarters of the west
band, the ring clock a small tree in the north band, and ``scan_clk``
reaches the four muxes from the south edge.

Every tree has the same shape below its root. Each tree is built over
the clock gates and over twins, ``clkbuf_4`` cells that stand in for a gate
in front of free registers, so that gated and free registers sit at the
same depth. The core and stack trees are built by levels, as given under
Trees by levels, and their gates and twins drive their registers directly.
The ring tree is left to the tree builder. Each of its gates or twins
drives up to four leaf buffers (``clkbuf_16``), and each leaf up to 20
registers within 150 um, which keeps the clock-pin slew near 120 ps at tt,
under sign-off's 150 ps. The flow variant ``builder`` leaves the core and
stack trees to the tree builder in the same way, as releases 1.0 to 1.2
did.

Stage budget
~~~~~~~~~~~~

The stage delays below were measured at ss on the routed layout of the
first full pass, with sign-off's extraction, on the paths to the latest
core and stack A sinks.

===================================  ================  ==============
Stage                                Load (pF)         Delay (ns)
===================================  ================  ==============
pin and clock mux ``mux2_4``         0.016             0.34 to 0.36
driver ``buf_16`` into the trunk     0.20 to 0.24      0.39 to 0.43
tree ``buf_16``, input slew < 0.4    0.10 to 0.27      0.35 to 0.60
tree ``buf_16``, input slew 0.8      0.11              0.81
gate ``sdlclkp_4`` or twin           0.02 to 0.07      0.41 to 0.53
leaf ``clkbuf_16``, 8 to 14 flops    0.05 to 0.06      0.30 to 0.42
===================================  ================  ==============

Mux and driver take 0.75 ns, which leaves 2.75 ns of the core's 3.5 ns
and 2.25 ns of a stack's 3.0 ns. At about 0.45 ns a stage with a clean
input slew, that is six stages below the driver on the core (root, three
tree levels, gate or twin, leaf) and five on a stack (root, one tree level,
a cluster buffer, gate or twin, leaf). A tree level can drive about
0.25 pF, or 800 um of met3 with its loads, before its own delay passes
0.5 ns and its output slew degrades the next stage. The core's three levels
below the root therefore cover sinks within about 2.4 mm of the root,
which the core sinks from x = 0.44 mm to the east pins fit. A stack's
sinks lie within its 300 by 1100 um band and its gearboxes' 250 um strip,
which one level covers.

The first full pass had eight stages below the core driver and measured
4.62 ns. Its extra levels came from leaf clusters of at most 50 um, which
gave 243 cluster buffers over 1,700 gates and twins, and from a tree level
that drove 0.53 pF into a 0.8 ns slew. Clusters of up to 150 um did not
take a level out: the tree of the closure pass still has five levels and a
cluster buffer above its gates and twins, since the builder splits in two at
every level (run record Closure pass). Its stack trees had five stages below the driver but spanned stack
registers from the west edge to the east SRAM column, with 0.27 and
0.34 pF on the first two levels. The limits are 3.5 ns of insertion delay
and 0.6 ns of skew on the core, and 3.0 ns and 0.5 ns on each stack, at
every corner and with the SRAM clock pins included. ``make clock-report``
measures them.

The port budgets count from each tree's mean clock arrival, and the
registers on port paths must lie within 3% of the clock's period, and at
least 0.5 ns, of that mean. The repair stage on the routed database delays
the leaf drivers of port registers that arrive more than 0.4 ns before
their tree's mean, and puts a delay cell at a clock mux's scan input when
that tree's port registers arrive more than 1.2 ns before the scan clock's
mean, which only shift mode passes through. On release 1.1 that delayed one
core leaf, which clocks the deframer's input registers by the ``ch_rx``
pins, and the ring's scan input (run record Third closure pass).

Trees by levels
~~~~~~~~~~~~~~~

The tree builder splits in two at every level, which gave release 1.2's
core tree eight stages below its driver. The core and stack trees above
their gates and twins are therefore built by script, with each level's
fanout set by load and span, and ``scan_en`` gets a buffer tree after
global placement (run record Resize step). The ring and scan trees are
built by the tree builder as above. Every buffer is a ``buf_16``, placed
at the centre of the pins it drives except on the trunk. The stage delays
below are those of the path to the latest core register at the tree stage,
on placement estimates at ss (run record Trees by levels, eight registers
a gate). The pad is on other branches.

=================  ===================  ==========================================  ============  =============
Level              Cell                 Drives                                      Load at ss    Delay at ss
=================  ===================  ==========================================  ============  =============
pin and mux        ``mux2_4``           the driver and its copy                     0.045 pF      0.41
driver             ``buf_16``           the trunk's first segment, its pads and     0.37 pF       0.55
                                        top buffers
trunk repeater     ``buf_16``           the next segment, at most 1.2 mm            0.33 pF       0.68
pad                ``clkdlybuf4s15_2``  one top buffer                              0.016 pF      0.54
top buffer         ``buf_16``           level-1 buffers                             at most 0.30  0.61
level 1            ``buf_16``           gates and twins within 500 um               at most 0.25  0.48
gate or twin       ``sdlclkp_4``,       up to 8 registers within 60 um              0.018 pF      0.40
                   ``clkbuf_4``
=================  ===================  ==========================================  ============  =============

Spans are the width plus the height of a group's bounding box. Loads count
the pins and the wire as the flow estimates it, on met3 (0.215 fF per um).
The gates, their copies and the twins are grouped into level-1 buffers by
splitting at the median of the longer side until each group fits its load
and span, about 15 sinks a buffer. A register or SRAM clock pin that no
gate drives is a free sink, and free sinks are grouped into twins by the
same rule as a gate's registers, so that each SRAM clock pin has a twin of
its own or one shared with registers within 60 um. Both pins of an SRAM,
about 1 mm apart, are then at the same depth.

The trunk runs from the driver at the height of the clock pin towards the
far end of the level-1 buffers, west for the core tree along the channel
between SRAM rows 1 and 2, east for a stack tree. Repeaters divide it into
equal segments of at most 1.2 mm. The level-1 buffers are grouped into top
buffers by load, each placed on the trunk where it passes closest to the
centre of its group. A top buffer on an earlier segment than the last gets
one pad for each segment that remains, so every branch from the driver to
a register has the same number of stages. A top buffer placed over an SRAM
is moved off it by legalization, which lengthens its wire.

Equal depth does not give equal delay, since a branch near the pin drives
less wire at every level. The tree stage measures the clock arrival at the
registers of every gate and twin on the estimates, with the flow's
constraints, and puts one delay cell (``clkdlybuf4s50_1``,
``clkdlybuf4s25_1``, ``clkdlybuf4s15_1`` or ``clkbuf_2``, about 0.85,
0.55, 0.42 and 0.25 ns at ss) in front of each gate or twin whose
registers arrive more than 0.2 ns before the latest of the tree, as it does
for the leaf buffers of the other trees. A branch more than about 1.1 ns
early cannot be brought in by one cell. The repair stage then trims on the
extraction, as for the other trees. The pad, ``clkdlybuf4s15_2``, is a
little faster than a repeater with its segment, and its output slew is
lower, so pad branches come out early and are trimmed. With
``clkdlybuf4s25_2`` the pad branches were the latest of the tree, by
0.016 ns, and the tree read 3.503 ns against 3.487 ns.

A trunk segment of 1.2 mm carries 0.26 pF of wire alone, so the driver,
which also carries the first segment's pads and top buffers, runs over the
0.30 pF that the other levels keep. The tree stage copies any clock buffer
whose loads see more than 0.5 ns of slew, and it copies the driver and the
first repeater. The mux then drives two cells.

With a gate or twin driving its registers directly, the leaf stage of the
other trees is left out. A gate with more registers than one group holds
is copied, each copy on the same enables, and the 252 core gates become
about 2,700 gates and copies with about 370 twins. Each copy adds its
``GATE`` and ``SCE`` pins to the enable and ``scan_en`` nets. An enable
that drives many copies across a gearbox's bit columns (19 for a write
gearbox entry) slews over 3 ns at ss until it is buffered, so electrical
repair runs on the whole design once the trees stand, before the tree
stage's timing repair.

Sign-off holds every register and SRAM clock pin to 150 ps of slew at tt.
A gate's output slew at tt is about 0.6 of that at ss, and the tt Liberty
gives a ``sdlclkp_4`` 150 ps at about 0.047 pF, so a gate or twin drives
at most eight registers within 60 um. At the tree stage the worst clock
pin then reads 0.108 ns at tt and 0.175 ns at ss. The ss Liberty gives
``sdfxtp_1`` with a 4.4 fF load a clock-to-output delay of 0.648 ns at
0.08 ns of clock slew and 0.715 ns at 0.22 ns, so the gate's slew costs
little, and leaving out the leaf stage saves 0.30 to 0.42 ns. At 0.30 pF a
``buf_16`` output slews 0.47 ns at ss, which bounds the upper levels. All
clock nets route on met3 and met4.

On the floorplan of release 1.2 the core tree has the mux, the driver, one
repeater, the top buffer, level 1 and the gate on the path to its latest
register, against the mux, the driver, five builder levels, the gate and
the leaf before. A stack tree has no repeater. In mode ``shift`` every tree
runs from ``scan_clk`` through its mux, the trees below the muxes are those
of ``func``, and the difference between the core and a stack tree's
insertion delay is seen by the shift paths between domains, which the flow
repairs for hold in that mode. No scan chain crosses a domain.


Resets
------

Reset table
~~~~~~~~~~~

Every reset is asserted asynchronously and released two edges of its clock
after the pin rises, through its own ``nbr_reset_sync``.

===========================================  ==============================  ==========================
Logic                                        Reset by                        Synchronizer
===========================================  ==============================  ==========================
core domain, core side of every gearbox      ``core_rst_n``                  ``u_core_reset``
with its pointers and synchronizers, the
core copy and its request synchronizer
stack A sequencers, stack side of their      ``stka_rst_n`` or               ``u_stka_reset``
gearboxes except pointers, stack A copy      ``core_rst_n``
stack A's request synchronizer, request      ``stka_rst_n``, ``core_rst_n``  ``u_stka_handshake_reset``
seen and acknowledge                         or ``ring_rst_n``
stack side pointers of stack A's gearboxes   ``core_rst_n``                  ``u_stka_pointer_reset``
and their synchronizers
ring input registers, shift register,        ``ring_rst_n``                  ``u_ring_reset``
configuration registers, update requests
and pending flags, acknowledge, copy-valid
and status synchronizers
the ring's event numbers, bases, count       ``core_rst_n`` and              ``u_number_reset``
synchronizers and count registers            ``ring_rst_n`` together
===========================================  ==============================  ==========================

Stack B is reset as stack A, through ``u_stkb_reset``,
``u_stkb_handshake_reset`` and ``u_stkb_pointer_reset``. Each synchronizer
runs on the clock of the logic it resets. Gearbox entries, SRAM read
registers, held configuration copies, the ring's synchronizer of the core
running level and SRAM contents have no reset. ``u_number_reset`` is reset
by the OR of ``core_rst_n`` and ``ring_rst_n``, so it is asserted only
while both pins are low. In
``test_mode`` every reset synchronizer is bypassed and its pin drives the
resets directly.

A stack reset never resets the core side of a stack's logic, since that
would be a reset crossing inside the core domain. The stack domain instead
drives a level that its reset sets and its flush clears, and the core
synchronizes that level.

Reset distribution
~~~~~~~~~~~~~~~~~~

A reset release must reach every register of its domain within one cycle
of that domain's clock. The core reset has 1,790 reset pins spread over the
whole core and the ring reset 1,071, so every net with 64 or more reset
pins is given a buffer tree after global placement, ahead of repair. The
leaves (``buf_8``) drive at most 32 pins within 200 um, each level above
drives at most 8 buffers, and every buffer is placed at the centre of its
loads. The core reset takes 212 buffers in three levels, the ring reset 72
in two, and each stack's reset and pointer reset 7 to 45 in one or two.
Left to the placement repair, the core reset was buffered as a chain along
its Steiner tree, 60 buffers and 31 ns to the scheduler.

Each reset alone
~~~~~~~~~~~~~~~~

The effects at the pins are in the Chafer-NBR interface specification,
Resets. Inside the block they are these.

* A core reset clears every domain but the ring's, all at once. The SRAMs
  become empty, the credit counters return to *N*, and the stack levels
  are set until each stack has run its flush. The core's level synchronizers reset to 1, so the core counts no
  event. The ring sees every copy-valid at 0 and sends its configuration to
  all three destinations.
* A stack reset clears the stack's sequencers, packing state and
  configuration copy, and sets its ports' levels, to which the core reacts
  as given under Stack reset and clock stop. The ring sends the stack's
  configuration again when it sees the copy-valid at 0.
* A ring reset clears the serial part, restores the configuration
  registers to their defaults, withdraws every request and marks an update
  pending for every destination. Its acknowledge synchronizers reset to 1
  and its copy-valid synchronizers to 0. It also clears each stack's
  request synchronizer, request-seen and acknowledge flops, also while the
  stack clock is stopped. The destinations keep their copies until they
  take the defaults, as given under Register ring.

Minimum lengths
~~~~~~~~~~~~~~~

A reset pin must stay low until every effect that has to come before its
release has taken place. The figures use the 10 ns
crossing and reset-pin bound, 3 ns of reset tree from a synchronizer to its
flops (an estimate until the first clock-tree run reports the reset nets)
and 0.5 ns of clock to output.

A stack reset must let the core see the stack's level through its
synchronizer, stop writing the stack's gearboxes, and let the last write
pointer reach the stack side's synchronizer before the flush can finish.

=====================================================  =====  ========
Step after ``stka_rst_n`` falls                        ns     Total ns
=====================================================  =====  ========
pin to ``u_stka_reset`` (bound)                        10.0   10.0
reset tree to the level flop                           3.0    13.0
level to the core synchronizer (bound)                 10.0   23.0
two core edges after a late arrival                    25.0   48.0
last gearbox write at that edge, its pointer to the    10.5   58.5
stack synchronizer
=====================================================  =====  ========

The reset synchronizer releases at the second stack edge after the pin
rises, and the flush makes its first comparison one edge later (see Flush
by catch-up). That comparison uses the write pointer that the stack's
pointer synchronizer took at the release edge, which comes more than one
stack period, 30.3 ns, after the pin rises. The pin must therefore stay
low for 58.5 - 30.3 = 28.2 ns, 30 ns rounded. The level stays set until
the flush ends, so the core sees it whatever the pulse length.

A core reset clears the writer, both ends of every gearbox and both ends
of every abort handshake at once, so nothing has to run before its
release. An update request that the ring holds high is taken again by the
destination after its reset. The core reset needs the pin bound, the reset
tree and the 0.37 ns clear pulse of the synchronizer flops at ss, 13.4 ns
in all. A ring reset needs the same, because the rules under Ring reset
below make a withdrawn request safe at any pulse length, and
``u_ring_reset`` holds the serial part for two ring edges after the pin
rises.

==============  ===============  =====================  =========
Pin             Derived minimum  Specification's        Margin
                                 minimum
==============  ===============  =====================  =========
``core_rst_n``  13.4 ns          125 ns                 111.6 ns
``stka_rst_n``  30 ns            125 ns                 95 ns
``stkb_rst_n``  30 ns            125 ns                 95 ns
``ring_rst_n``  13.4 ns          200 ns                 186.6 ns
==============  ===============  =====================  =========

Stack reset and clock stop
--------------------------

Level
~~~~~

Each port's write gearbox holds a stack-domain level flop, which the stack
domain reset sets asynchronously, also while the stack clock is stopped.
The core synchronizes it with a reset value of 1. While the core sees the
level high it drops the port's channel words and returns their credits,
and ``nbr_reasm`` rewinds the open burst and discards the read gearbox's
words. The cycle in which the core first sees the level high sets the
port's ``reset_flag`` and adds one to its event number, unless a parity
error of the port is counted in that cycle (see Events and the abort
handshake).

Flush by catch-up
~~~~~~~~~~~~~~~~~

A pointer that jumped to 0 would change several Gray bits at once, and the
core could read the jump before it saw the level. The gearboxes are
therefore emptied by moving their read pointers forward in ordinary Gray
steps.

The stack side of each write gearbox holds a flop (``running_q``) that
the stack reset clears and the first stack edge after the reset
synchronizer's release sets. From the second edge after the release the
gearbox steps its read pointer by one entry per stack cycle up to the
synchronized write pointer, and at the edge after it finds the two equal
it clears the level. Waiting one edge makes the first comparison use a
write pointer taken at the release edge, which shortens the minimum reset
length as derived under Minimum lengths. The flush ends at most *N* + 2
stack cycles after the release, 545.4 ns at depth 16. The core returns
the credit of each discarded word as its freed entry arrives, and the
sequencer sees no word while the level is set.

On the read side ``nbr_reasm`` pops and discards one word per core cycle
while the abort lasts, starting one cycle after the rewind.
``aborted_bursts`` counts each discarded burst that lost at least one word
at the core: the burst that the rewind removes from the SRAM, and every
other burst when its first word is discarded from the read gearbox. The
rewind and the discards never fall in one cycle, so the count steps by at
most one per cycle and crosses Gray coded. A burst with no word at the
core (still waiting for the die, or with its first word not yet packed)
leaves no count.

Commit rule
~~~~~~~~~~~

The word written into the read gearbox at the edge where the stack reset
asserts can be corrupt, and the level can reach the core one cycle after
that word's pointer. A burst is therefore committed two core cycles after
its last word is taken, and only if the abort level has not been seen by
then. Since the last word is taken at least one cycle after its pointer is
seen, the level always arrives before the commit, and a burst is committed
in full or discarded in full. The ``reset_sweep`` run asserts a stack reset
in each cycle of a word transfer and of a burst's last word.

Events and the abort handshake
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A parity error sets ``error_flag`` and the first cycle in which the core
sees a stack's level high sets ``reset_flag``. Each adds one to the port's
event number, which steps by at most one per core cycle so that it crosses
to the ring Gray coded. When a level edge and a parity error of the same
port fall in one cycle, the parity error is counted in that cycle and the
reset is kept in a flop of the port (``reset_deferred_q``) until the first
cycle without a parity error of the port, in which it is counted. The
level can fall during a long run of errors, so the flop, not the level,
holds the deferred event.

The core keeps the ``event_ack`` of the last update that it took
(``ack_q``, 4 bits a port) and a flop that is set by every update taken
(``ack_valid_q``), both cleared by the core reset. Both flags clear when
the core takes an update while ``ack_valid_q`` is 1 and the port's
``event_ack`` differs from ``ack_q`` and equals the event number at that
moment. An event in the same cycle wins. While a flag is set and
``ack_valid_q`` is 1, an event number equal to ``ack_q`` steps once more
in the next cycle without an event. So a number that has come back to an
old acknowledge after 16 events is never taken as acknowledged, and the
controller can always acknowledge the number that it reads.

The core's event counters restart at 0 with the core reset, but the
numbers that the status shows do not. The ring adds a base of 4 bits a
port (``event_base_q``) to each synchronized count and subtracts it from
every ``event_ack`` that it sends to the core, so the core compares in its
own count. The count is registered once after its synchronizer
(``event_count_q``), because a counter that the core reset clears can
reach the ring torn one cycle before the level. The status shows the base
plus that count, and the last number shown is kept in ``event_number_q``.
While the ring sees the core in reset (``core_running_q`` at 0 through
``u_core_live_sync``) and for four ring cycles after it, the status shows
``event_number_q`` and the base takes its value, so the numbers go on from
the last one shown. The core's update waits until the hold is over, so
each ``event_ack`` that the core takes is translated by the final base. An
``event_ack`` written for an event before the reset, in any frame, names a
number that the ring does not show again for 16 events. A change of the
count reaches the status in at most 4 ring cycles, as the other status
bits do.

The numbers, bases, count synchronizers and count registers are reset
through ``u_number_reset``, which is asserted only while ``core_rst_n``
and ``ring_rst_n`` are both low. A ring reset alone leaves them running,
so the numbers are kept through every ring reset and core reset that do
not overlap, however close together, and overlapping resets (as at
power-up) start them at 0.

A flag aborts its port through a four-phase handshake with the port's
sequencer. The core raises ``abort_request`` with either flag. After the
flags have cleared it holds the request until it has seen the synchronized
``abort_acknowledge`` at 1, and it keeps the port blocked until it has seen
the acknowledge at 0 again. Both are needed because a parity error and the
controller's acknowledge of it can both happen while the stack clock is
stopped. A request that fell with the flags would never reach the
sequencer, and the words queued in the write gearbox would run as
operations after the restart.

While its synchronized request is 1, the sequencer ends its operation after
the current cycle with the die outputs idle, starts no operation, pops and
discards one word of the write gearbox per cycle, and sets
``abort_acknowledge``. In the first cycle of the abort it empties its read
return path, and in the next it pulses ``read_clear`` once to drop the
partly packed word. The return path must be empty first, because a byte
that reached the read gearbox after ``read_clear`` would start a new word
with a byte of the abandoned burst and shift every later word of the port.
When the request has fallen and both of its gearboxes are empty (no write
word offered, ``read_room`` at 4 *N*), the sequencer clears the acknowledge
and goes idle. A request can be short when the flags were acknowledged
while the stack clock was stopped, and the words queued before the error
must still all be discarded (Chafer-NBR protocol models, counterexample
abort_ends_early).

The port is blocked, and ``nbr_reasm`` keeps discarding, while the level,
the request or the synchronized acknowledge is 1 (a flag always comes with
the request). The core thus accepts words again only after it has seen the
acknowledge fall, when the sequencer is taking operation words. The status
shows reset_flag at 1 for as long as the port is blocked, so a controller
that waits for both flags to clear never sends into a blocked port
(counterexample status_ignores_level).

No word lost, duplicated or reordered
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A committed burst lies in the SRAM, whose pointers only the core reset
  moves, and is sent in full and in order.
* An uncommitted burst is removed by the rewind and the discard and never
  reaches the channel. The controller reissues it.
* A word in a write gearbox at the reset is discarded with its credit
  returned, and later words are dropped with their credits returned until
  the controller has acknowledged the event, so no data word is taken as
  an operation word. Only an ``event_ack`` written after the event can
  acknowledge it (see Events and the abort handshake).
* Every pointer moves forward by single Gray steps only, so no synchronizer
  samples a value that its pointer never held.

The message model of the Chafer-NBR protocol models checks the rules of
this section. That document gives its results and what it leaves out.

Clock stop
~~~~~~~~~~

A stopped stack clock freezes the stack's logic. Its Gray pointers hold,
so the core sees no new data or space and the stack's credits stop, while
the core and the other stack run on. On restart each synchronizer in the
stack samples the core's pointers as they are, always a value that the
pointer held, and the stack resumes where it stopped.

A stop request makes each sequencer of the stack finish its current cycle
and then make pause or idle cycles only. A port is quiet after three cycles
without a strobe, when no byte is in flight, and the stack is quiescent
when its four ports are quiet. A stack reset while the clock is stopped
sets the die outputs idle at once, and its flush runs when the clock
restarts.

Register ring
-------------

The frame, the fields and the update rules seen by the controller are in
the Chafer-NBR interface specification, Register ring.

Update handshake
~~~~~~~~~~~~~~~~

Each destination (core, stack A, stack B) has a four-phase handshake with
the ring and a held copy in the ring domain. The core's copy holds the
weights and the ``event_ack`` fields, 64 bits. Each stack's copy holds its
four burst lengths and its stop request, 41 bits.

1. When the handshake is idle (request low, synchronized acknowledge low)
   and an update is pending, the ring loads the held copy from the
   configuration registers and raises the request at the same edge.
2. The destination synchronizes the request. Once its synchronized request
   has been 1 after two successive edges, it loads its copy at the next
   edge, sets its copy-valid flop and raises its acknowledge.
3. The ring sees the acknowledge and drops the request, and the destination
   drops its acknowledge when its synchronized request falls.

The held copy changes only at a request's rising edge, so it is stable
whenever a destination loads it. An update is pending after a
``ring_load``, after a ring reset, and while the ring sees a copy-valid at
0, which is how it repeats its configuration when a destination leaves
reset. A load that arrives during a handshake is sent by a new request
after the acknowledge, so a stopped stack delays only its own update.
``update_pending`` is 1 while an update is pending, while the request is
unacknowledged and while the copy-valid is 0. For a destination whose
clock runs, it returns to 0 five or six ring cycles after the cycle of
``ring_load``.

The core compares each ``event_ack`` with the event number and with the
last ``event_ack`` taken on every update, as given under Events and the
abort handshake. The default of 0 that a ring reset sends therefore
acknowledges a port whose event number is 0 when the last ``event_ack``
taken was not 0. The ``errors`` run wraps a port's event number to 0 and
checks that a ring reset clears its flag.

Ring reset
~~~~~~~~~~

A ring reset withdraws a request in progress, and every destination must
still hold a complete copy (its previous one, the withdrawn one or the
defaults), never a mix, and must take the defaults. Three rules keep it
so.

* The ring's acknowledge synchronizers reset to 1, so the ring raises no
  request after a ring reset until it has seen the destination's
  acknowledge at 0, and an acknowledge left over from the withdrawn
  request is waited out. With a reset value of 0, the ring would raise
  the request for the defaults at once, take the old acknowledge as the
  answer and drop it, and the destination would never take the defaults
  while ``update_pending`` read 0.
* The ring reset also clears each stack's request synchronizer,
  request-seen and acknowledge flops, asynchronously, through
  ``u_stka_handshake_reset`` and ``u_stkb_handshake_reset``, which release
  them two stack edges after the pin rises. A stack clock can stop while
  these flops hold a request that the ring reset then withdraws. Without
  the clear, the stack would take the withdrawn copy at its second edge
  after a restart and raise an acknowledge that the ring, if it had
  already requested the defaults, would take as their answer, so the
  stack would keep the withdrawn copy while ``update_pending`` read 0.
* The core's handshake flops are not cleared by the ring reset. The core
  clock never stops, so a withdrawn request leaves the core's
  synchronizer within two core edges, long before the ring refreshes the
  held copy, which it does only after it has seen the core's acknowledge
  at 0. Every destination also takes its copy only after its
  synchronized request has been 1 at two successive edges.

The ``events`` run stops stack B with a withdrawn request in its
synchronizer and checks that it takes the defaults after the restart.
The ``ring`` run resets the ring under traffic, and the ``resets`` run
resets it alone, together with the other resets and from random states.

Status
~~~~~~

Each flag and each Gray-coded counter crosses into the ring through its own
``nbr_sync`` and is converted to binary at the capture. A stack's
``in_reset`` is the OR of its four ports' synchronized levels, and its
``quiescent`` the AND of their quiet bits.

Crossings
---------

Every crossing is a single level or a Gray-coded value that enters the
receiving domain through ``nbr_sync`` straight from a flop, or held data
whose use is enabled by such a signal. Every crossing path has a data-path
bound of 10 ns. With 0.6 ns of core skew and 0.5 ns of stack skew, the bits
of one value arrive within 11.1 ns, under the 12.5 ns core period, so a
synchronizer never mixes two successive Gray values. A Gray counter steps
at most once per core cycle for the same reason.

========================================  ============  ===============  ====================================
What crosses                              From, to      Scheme           Synchronizer
========================================  ============  ===============  ====================================
write gearbox write pointer               core, stack   Gray             ``nbr_gbx_wr``, stack side
write gearbox read pointer                stack, core   Gray             ``nbr_gbx_wr``, core side
write gearbox entries, 32 x *N* bits      core, stack   held data        qualified by the write pointer
read gearbox write pointer                stack, core   Gray             ``nbr_gbx_rd``, core side
read gearbox read pointer                 core, stack   Gray             ``nbr_gbx_rd``, stack side
read gearbox entries, 33 x *N* bits       stack, core   held data        qualified by the write pointer
stack reset level, per port               stack, core   level            ``nbr_gbx_wr``, reset value 1
stack reset level, per port               stack, ring   level            ``nbr_ring``
abort request, per port                   core, stack   level            ``nbr_seq``
abort acknowledge, per port               stack, core   level            ``nbr_deframer``
quiet, per port                           stack, ring   level            ``nbr_ring``
update request, three                     ring, dest.   four-phase       destination side of ``nbr_ring``
update acknowledge, three                 dest., ring   four-phase       ``nbr_ring``, reset value 1
copy-valid, three                         dest., ring   level            ``nbr_ring``
held copies, 64, 41 and 41 bits           ring, dest.   held data        qualified by the request
reset and error flags, per port           core, ring    level            ``nbr_ring``
event, aborted, dropped and parity        core, ring    Gray counter     ``nbr_ring``
counters, per port
core running level (``core_running_q``,   core, ring    level            ``u_core_live_sync``, no reset
0 while the core is in reset)
``core_rst_n``                            pin, all      reset            ``u_core_reset``, pointer and stack
                                                                         reset synchronizers, ``u_number_reset``
``stka_rst_n``, ``stkb_rst_n``            pin, stack    reset            ``u_stka_reset``, ``u_stkb_reset``
``ring_rst_n``                            pin, ring,    reset            ``u_ring_reset``, the stacks' handshake
                                          stack                          reset synchronizers, ``u_number_reset``
========================================  ============  ===============  ====================================

The die inputs are not crossings. The die-side PHY drives them on the stack
clock, and their port budget times them.

Floorplan
---------

Outline
~~~~~~~

The core is a rectangle 1.3 wide (west to east) by 1 tall, sized so that
standard cells, taps and macros cover 45% of it when placement starts, with
the flops already replaced by their scan versions. It is sized for depth
16. Trial synthesis gave 413,830 um2 of cell area at depth 16 and
288,139 um2 at depth 8, and at depth 8 scan replacement raised the area to
344,334 um2, a factor of 1.195 (run record Placement of the first netlist).
The cell area below applies that factor to depth 16 and is an estimate
until a placement at depth 16 measures it. Taps take 0.98% of the core, as
they did at depth 8.

=============================================  ==============================================
Item                                           Figure
=============================================  ==============================================
one SRAM                                       683.1 x 416.54 um = 0.2845 mm2
eight SRAMs                                    2.2763 mm2
cells after scan (estimate)                    413,830 um2 x 1.195 = 0.4945 mm2
core at 45%, less the taps                     (2.2763 + 0.4945) / (0.45 - 0.0098) = 6.294 mm2
core width, square root of 1.3 x 6.294         2860.5 um, 2860.28 um as 6218 sites
core height, width / 1.3                       2200.4 um, 2200.48 um as 809 rows
die, 13.8 um margin on each side               2887.88 x 2228.08 um
taps, 0.98% of 6.2940 mm2                      0.0615 mm2
utilization of that core                       (2.2763 + 0.4945 + 0.0615) / 6.2940 = 45.0%
=============================================  ==============================================

The flow snaps the core's lower edge up to whole rows, so the core origin
lies at (13.8, 16.32) um and the core holds 808 rows (2197.76 um). The
global router's 6.9 um grid starts at the die origin, so the SRAM top
edges are placed 1.2 um above a multiple of 6.9 um counted from the die
origin (at 2085.00, 1574.40, 1063.80 and 553.20 um).

Freeze
~~~~~~

The RTL is frozen at commit ac466d2, the last change to ``rtl/``, and the
outline with it. From the freeze on, an RTL change needs a reason from a
report, a review or a failing test, and the outline stays as below.

=============  =====================================  ============
Outline        Width x height (um)                    Area (um2)
=============  =====================================  ============
die            2887.88 x 2228.08                      6,434,427.67
core, as set   2860.28 x 2200.48, from (13.8, 13.8)   6,293,988.93
core, in rows  2860.28 x 2197.76, from (13.8, 16.32)  6,286,208.97
=============  =====================================  ============

Bands and macro field
~~~~~~~~~~~~~~~~~~~~~

============  =========================================================================
Area          Contents
============  =========================================================================
west band     each port's stack logic in its eighth of the band beside its die pins
              (stack A north, stack B south), the core side of its gearboxes against
              the macro field
macro field   two columns of four SRAMs in R0, centred in the core
east band     scheduler, framer, deframer and read select, left to the placer
north band    register ring, and the read register of each SRAM beside its ``dout1``
              pins
============  =========================================================================

Row *r*, counted from the north, holds the SRAMs of ports 2\ *r* and
2\ *r* + 1, the even port in the west column. The columns are 124.2 um (18
routing cells) apart, so the field is 2 x 683.1 + 124.2 = 1490.4 um wide
and the bands are (2860.28 - 1490.4) / 2 = 684.94 um wide.

The rows are 510.6 um apart, 74 routing cells, so every SRAM's top edge
lies at the same height above a routing-cell boundary, and the field is
placed so that this offset is 1.2 um. The ``dout1`` pins on the top edge
are 1.06 um tall, so at 1.2 um they lie wholly in the routing cell above
the boundary. At 0.8 um they reached 0.26 um below it, and on the row
where the router's pin access chose a point there, global routing
overflowed in the routing cells that the SRAM covers (run record First
pass after placement). Offsets of 2.5 and 3.6 um also overflowed, and rows
90 um apart (pitch 506.54 um) would put the four top edges at four
different offsets. The field is 3 x 510.6 + 416.54 = 1948.34 um tall. It
is centred in the core and then moved down to the nearest top edge at the
1.2 um offset. The top edges lie at y = 553.20, 1063.80, 1574.40 and
2085.00 um from the die origin. The highest is 129.28 um below the north
edge of the core, and the lowest row starts 120.34 um above its south
edge.

The east band holds the channel registers by the east pins, their port
buffers and the clock muxes and drivers, and little else, since the
scheduler, framer, deframer and read select are left to the placer, which
puts most of them in the field's channels. About a quarter of the core,
685 by 2198 um, is therefore white space east of the field. A placement
with the field 500 um further east, the gearbox and ring bands following
it, was made to shorten the core clock tree (run record Trees by levels).
It opened 605 um between the stack and gearbox bands, which filled with
3,015 repeaters of the paths between them. The worst path under the 10 ns
crossing bound then read -1.97 ns at placement, against
-1.06 ns with the field centred, and 36 of its 39 failing endpoints were
on the write gearbox entries into the stack logic. Core setup fell from
+0.39 ns to -0.76 ns in the scheduler, which spread along the moved
field. The trees by levels meet the clock targets at the tree stage with
the field centred, so the field stays centred and the white space east.

Floorplan groups
~~~~~~~~~~~~~~~~

A register belongs to the domain at the root of its clock tree. Core
registers of a port's gearboxes form that port's gearbox group, stack
registers form their port's stack group, and the other core registers,
the scheduler, framer, deframer and read select among them, are left to
the placer east of the stack bands. A combinational cell goes
with the group of the registers it feeds when they all share one. The
areas below were measured on the placement of the frozen RTL (run record
First full pass), with each combinational cell counted in its group.

=====================  ===========  ================  ===========================  ======
Group                  Registers    Cell area (um2)   Band (um, x by y)            Fill
=====================  ===========  ================  ===========================  ======
stack A or B, a port   666          21,600            300 x 274.7                  0.26
stack A or B, shared   76           7,900             300 x 1098.9 (half band)     --
gearbox, a port        599          20,800            250 x 274.7                  0.30
ring                   1,219        43,500            1490 x 119                   0.25
other core logic       1,698        90,400            east of the stack bands      --
=====================  ===========  ================  ===========================  ======

The west band is 684.94 um wide. A port's stack logic and the core side of
its gearboxes each need about 21,000 um2, which at a fill of 0.3 is 75,000
um2 or 270 um of the 274.7 um slice. The stack band is therefore 300 um
wide from the core's west edge and the gearbox band 250 um wide against the
field's halo (x = 438.7 to 688.7 um). The 125 um strip between them carries
the 33-bit entry buses and takes repair and clock buffers. A fill near 0.3
leaves room for the tree and for repair, which added 7 points of
utilization in the first full pass. The ring is placed north of the field,
between the top SRAM row's halo and the core edge. Reassembly logic is
left to the placer and settles at its SRAM.

The scheduler, framer, deframer and read select are not held to a band.
The deframer's write gating combines each gearbox's full flag and stack
reset, from the gearbox band, with the transport registers, and its
output enables the gearbox's entry clock gates. Held 600 um about the
core's mid-height east of the field, that logic put the entry enables on a
path from the gearbox band to the east edge and back, 25 repeaters over
about 3 mm, which missed setup by 0.953 ns at func ss (run record Closure
pass). Left to the placer, the deframer's input registers and the read
select settle by their channel pins, the deframer's transport registers,
its write gating and the framer between the SRAM columns, and the
scheduler at the field's north-east corner, which halves that path.

The placer cannot fence these groups. It gives a fence region the area of
its bounding box and subtracts the fixed area of the whole core (2.49 mm2,
the SRAMs and taps), so any fence smaller than the SRAMs gets a negative
target density (GPL-0302, GPL-0305). The flow therefore places the design
once without bands, spreads each group's registers evenly over its band in
the order that placement gave them (by x into columns, by y within a
column), and holds them there while global placement places the rest of the
logic. The registers are released for legalization and repair. The SRAM
read registers are fixed for global placement too, each 11 to 16 um north
of its ``dout1`` pin, so that the pin drives a few micrometres of wire.
``make check-floorplan`` fails if any register lies more than 10 um outside
its band.

Channels
~~~~~~~~

The channels between rows are 510.6 - 416.54 = 94.06 um tall. The SRAM
obstructs met1 to met4, so no signal crosses a macro.

=====  ===============================================================
Edge   SRAM pins
=====  ===============================================================
west   ``clk0``, ``csb0``, ``web0``, ``addr0[8:2]``
south  ``din0``, ``addr0[1:0]``, ``wmask0``, ``addr1[8:7]``, ``dout0``
north  ``dout1``, ``addr1[1:0]``, ``clk1``
east   ``addr1[6:2]``, ``csb1``
=====  ===============================================================

The channel north of an SRAM holds its read register and the one south of
it the write data. The gap between the columns carries the east column's
write controls and the west column's read controls, and the read address
reaches three edges of each macro. Soft blockages keep the placer out of
the channel mouths, where the routes turn into the bands, and a halo of
10 um surrounds each SRAM.

Pins
~~~~

=====  =====  ======================================================================
Edge   Layer  Pins, in order
=====  =====  ======================================================================
west   met3   die ports 0 to 7 from north to south, each port's 23 pins together,
              ``stka_clk`` between die1 and die2, ``stkb_clk`` between die5 and die6
east   met3   ``ch_rx_*`` in the north half, ``core_clk`` in the middle, ``ch_tx_*``
              in the south half
north  met2   ``stka_rst_n`` and ``stkb_rst_n`` to the west, the ring pins in the
              middle, ``core_rst_n`` to the east
south  met2   ``scan_in`` and ``scan_out`` bits interleaved, ``scan_clk``,
              ``test_mode`` and ``scan_en`` in the middle
=====  =====  ======================================================================

The west edge carries 186 pins, about 11.8 um apart, the east edge 89, the
north edge 8 and the south edge 35.

Power grid
----------

=====  ======================================  =======  =============
Layer  Use                                     Width    Pitch per net
=====  ======================================  =======  =============
met1   rails along the cell rows               0.48 um  5.44 um
met4   vertical straps                         1.6 um   27.14 um
met5   horizontal straps to the die edge, the  1.6 um   27.2 um
       block's supply pins
=====  ======================================  =======  =============

The met5 straps cross the SRAMs and join the met4 sides of each macro's
``vccd1`` and ``vssd1`` rings, about 15 straps of each net per macro. The
chip grid feeds the straps at their west and east ends.

The limit is 3% of 1.60 V, 48 mV, on each rail. A met5 strap is
0.0285 ohm/sq x 2860.28 um / 1.6 um = 50.9 ohm end to end, and the core
has about 2200.48 / 27.2 = 80 straps of each net.

* Each SRAM takes 5 mW, 3.125 mA at 1.60 V. A row of two draws 6.25 mA
  through 15 straps, 0.42 mA each. As one load at the middle of a strap fed
  from both ends, that drops 0.42 mA x 50.9 ohm / 4 = 5.3 mV, or 0.33%.
* Logic spread evenly over 80 straps drops
  *I* x 50.9 ohm / (8 x 80) = *I* x 0.080 ohm at the middle, 0.50 mV for
  each 10 mW.
* A met1 rail between two met4 straps is 0.125 ohm/sq x 27.14 / 0.48 =
  7.1 ohm and carries microamperes, so its drop is in microvolts.

The straps therefore drop about 5 mV plus 0.5 mV for each 10 mW of logic,
which leaves most of the 48 mV to the vias and the SRAM rings. No strap
carries 1 mA, against its limit of 16.3 mA. The logic power and the drop
come from the sign-off drop check with the activity of the ``workload``
run.

Timing rules
------------

Clocks and interfaces
~~~~~~~~~~~~~~~~~~~~~

Each mode's SDC defines the clocks of its mode on their pins, with the
uncertainties of the clock table, and counts port budgets from the mean
clock arrival at the port registers. Every input is driven by a
``sky130_fd_sc_hd__buf_4`` and every output loads 20 fF.

===============  ==========  ===============  ===============================
Ports            Clock       In / out delay   Left inside, less uncertainty
===============  ==========  ===============  ===============================
``ch_*``         core        5.6 ns           6.5 ns
``die*``         own stack   12 ns            17.3 ns
``ring_*``       ring        40 ns            57 ns
``scan_*``       core        5.6 ns           6.5 ns, in ``func``
every port       scan        20 ns            29 ns, in ``shift``
===============  ==========  ===============  ===============================

Timing is closed at ss_100C_1v60 and ff_n40C_1v95 with 5% OCV on cells and
nets. Recovery and removal are timed on every reset flop in both modes, and
the core reset must meet recovery from ``u_core_reset`` to most flops of
the block in 12.1 ns.

Exceptions
~~~~~~~~~~

===========================================  ==========================================================
Exception                                    Reason
===========================================  ==========================================================
``test_mode`` and ``scan_en`` at 0 by case   every mux passes its functional clock, scan flops take
analysis in ``func``                         functional data and gates follow their enables
``test_mode`` at 1 by case analysis in       every domain runs on ``scan_clk`` with its reset
``shift``                                    synchronizers bypassed, and ``scan_en`` stays free so that
                                             shift and capture are both timed
``set_max_delay -ignore_clock_latency 10``   each crossing enters through ``nbr_sync`` or as held data,
and ``set_false_path -hold`` between each    and 10 ns with 1.1 ns of skew keeps a Gray value's bits
pair of functional clocks                    within one core cycle
the same bound from the reset pins           the pins are asynchronous and reach only reset
                                             synchronizers in ``func``
a 20 ns bound from ``scan_in`` to the stack  in ``func`` those pins reach only the SCD pins of chain
and ring clocks in ``func``                  heads, which ``scan_en`` at 0 never selects, and 20 ns is
                                             their budget in ``shift``
10% derate on the SRAM cells                 the SRAM has a typical Liberty only
``set_max_transition 0.75`` on the design    no sky130hd driver meets the SRAM Liberty's 0.04 ns limit on
                                             address and mask pins at ss, so the flow's copy of that
                                             Liberty drops it and the SDC holds those pins like others
===========================================  ==========================================================

No other false path, multicycle path or clock group is used in ``func``
or ``shift``. OpenSTA rejects ``-datapath_only``, so the crossing bound is
written with ``-ignore_clock_latency``.

The flow reads one SDC of its own from synthesis to routing, so that
repair covers both modes at once. It leaves ``test_mode`` and ``scan_en``
free and defines all five clocks. ``scan_clk`` and the four functional
clocks are logically exclusive groups, because they share every tree behind
the clock muxes but never run together. The scan data pins of the
registers are timed against ``scan_clk`` only, since ``scan_en`` is 0
whenever a functional clock runs. The reset pins take only the scan budget
there, because with ``test_mode`` free their bypass to every register is
the longer path. Sign-off times ``func`` and ``shift`` separately.

Test
----

The design has full scan in 16 chains, shifted at 20 MHz in mode
``shift``. Flops become scan flops after the floorplan and are stitched by
location after global placement. Each chain stays inside one clock domain,
and each domain gets chains in proportion to its flops. At depth 8 that
gave 8 chains of 546 or 547 flops on the core clock, 3 of 554 on each stack
clock and 2 of 609 or 610 on the ring clock (run record Placement of the
first netlist, Problems met). The split at depth 16 comes from the scan
step of the first placement at that depth. Since no chain crosses a
domain, no lockup latch is needed. A domain too small for a chain of its own would join the
previous chain through a ``sky130_fd_sc_hd__dlxtn_1`` lockup latch, so that
shift hold does not depend on the skew between the trees. No chain ends on
a synchronizer's first stage (``meta_q``).

A chain can end on a storage flop without reset, whose value is unknown in
functional mode. The scan step therefore gates each ``scan_out`` with
``test_mode`` through a ``sky130_fd_sc_hd__and2_2``, which holds the output
at 0 in functional mode. ``scan_out`` is tied low in the RTL until the
chains are stitched.

Every clock gate takes ``scan_en`` on its test enable. In ``test_mode``
every reset synchronizer is bypassed, so the reset pins control the domain
resets in capture, and they are held high during shift. The SRAMs are not
scanned. Their outputs are unknown in capture, and the read registers load
only after a read. A scan shift simulation through every chain is one of
the project's own checks.
