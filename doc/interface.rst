Chafer-NBR interface specification
==================================

Chafer-NBR connects one controller channel to eight NAND die ports in two
stacks of four. This document gives what is seen at the ports and in the
register ring, which is enough to verify the block from its pins. The
internal structure is in the Chafer-NBR design specification.

Conventions
-----------

Every input is sampled by a register at the rising edge of its clock, and
every output but ``scan_out`` is driven by a register. No input reaches an
output combinationally, except that each ``scan_out`` bit is the AND of its
chain's last flop and ``test_mode``. Cycle *n* of a clock is the period
that begins with its rising edge *n*. An output "in cycle *n*" is launched
by edge *n*. An input "in cycle *n*" is the value that edge *n* + 1
samples.

``GEARBOX_DEPTH`` (the parameter of ``chafer_nbr``) is the number of 32-bit
entries in each gearbox. ``N`` is used for it below.

Byte parity is odd in both directions: ``parity[i]`` is the inverse of the
exclusive OR of ``data[8*i+7:8*i]``, so the byte and its parity bit hold an
odd number of ones.

Ports
-----

Channel and clocks
~~~~~~~~~~~~~~~~~~

======================  ===  =====  =========  ==========================================
Port                    Dir  Width  Clock      Function
======================  ===  =====  =========  ==========================================
``core_clk``            in   1      \-         core clock, 80 MHz
``core_rst_n``          in   1      async      core reset, active low
``ch_rx_valid``         in   1      core_clk   a word for a port is on ``ch_rx_data``
``ch_rx_port``          in   3      core_clk   port of that word
``ch_rx_data``          in   32     core_clk   operation or data word
``ch_rx_parity``        in   4      core_clk   odd parity of each byte of ``ch_rx_data``
``ch_rx_credit_valid``  in   1      core_clk   one read credit for ``ch_rx_credit_port``
``ch_rx_credit_port``   in   3      core_clk   port of that read credit
``ch_tx_valid``         out  1      core_clk   a read word is on ``ch_tx_data``
``ch_tx_port``          out  3      core_clk   port of that word
``ch_tx_data``          out  32     core_clk   read data word
``ch_tx_parity``        out  4      core_clk   odd parity of each byte of ``ch_tx_data``
``ch_tx_credit_valid``  out  1      core_clk   one write credit for ``ch_tx_credit_port``
``ch_tx_credit_port``   out  3      core_clk   port of that write credit
======================  ===  =====  =========  ==========================================

Die ports
~~~~~~~~~

Each die port *P* (0 to 7) has the ports below. Ports 0 to 3 belong to
stack A and are clocked by ``stka_clk``. Ports 4 to 7 belong to stack B and
are clocked by ``stkb_clk``.

=================  ===  =====  ===========================================
Port               Dir  Width  Function
=================  ===  =====  ===========================================
``dieP_dq_in``     in   8      data from the die
``dieP_rb_n``      in   1      ready (1) or busy (0)
``dieP_dq_out``    out  8      data, command or address to the die
``dieP_dq_oe``     out  1      ``dieP_dq_out`` is driven onto the die bus
``dieP_ce_n``      out  1      chip enable, active low
``dieP_cle``       out  1      command latch enable
``dieP_ale``       out  1      address latch enable
``dieP_we_n``      out  1      write strobe enable for this cycle, active low
``dieP_re_n``      out  1      read strobe enable for this cycle, active low
=================  ===  =====  ===========================================

=====================  ===  ======================================
Port                   Dir  Function
=====================  ===  ======================================
``stka_clk``           in   stack A clock, 33 MHz, may stop
``stka_rst_n``         in   stack A reset, active low, async
``stkb_clk``           in   stack B clock, 33 MHz, may stop
``stkb_rst_n``         in   stack B reset, active low, async
=====================  ===  ======================================

Register ring and test
~~~~~~~~~~~~~~~~~~~~~~

==================  ===  =====  =========  ===================================
Port                Dir  Width  Clock      Function
==================  ===  =====  =========  ===================================
``ring_clk``        in   1      \-         ring clock, 10 MHz
``ring_rst_n``      in   1      async      ring reset, active low
``ring_in``         in   1      ring_clk   serial data in
``ring_load``       in   1      ring_clk   load configuration, capture status
``ring_out``        out  1      ring_clk   serial data out
``scan_clk``        in   1      \-         scan clock, 20 MHz
``test_mode``       in   1      static     every domain on ``scan_clk``, resets bypassed
``scan_en``         in   1      scan_clk   shift enable
``scan_in``         in   16     scan_clk   scan chain inputs
``scan_out``        out  16     scan_clk   scan chain outputs, 0 while ``test_mode`` is 0
==================  ===  =====  =========  ===================================

``test_mode`` and ``scan_en`` must be 0 in functional operation.

Die-port operations
-------------------

Operation word
~~~~~~~~~~~~~~

A word sent to a port is an operation word when the port's sequencer is
idle, and data otherwise. The operation word has this format.

=======  ============  =======================================================
Bits     Field         Meaning
=======  ============  =======================================================
31:29    ``opcode``    1 command and address, 2 write burst, 3 read burst,
                       any other value is a no-operation
28:27    ``count``     command and address: number of bytes (1 to 3; 0 is a
                       no-operation)
26:24    ``address``   command and address: bit 24 + *i* set makes byte *i*
                       an address cycle (ALE), clear makes it a command
                       cycle (CLE)
23:0     ``bytes``     command and address: byte *i* in bits 8*i*+7:8*i*,
                       byte 0 first
=======  ============  =======================================================

Fields that an opcode does not use are ignored. A no-operation word is
consumed and makes no die cycle.

A write burst is followed by exactly ``L`` data words, where ``L`` is the
port's burst length latched when the operation starts (see Register ring).
Each data word is sent to the die as four bytes, ``data[7:0]`` first. A read
burst reads ``4*L`` bytes, which are returned on the channel as ``L`` words
with the first byte in ``data[7:0]``.

Die-bus cycles
~~~~~~~~~~~~~~

The sequencer drives at most one die-bus cycle in each stack cycle. The
outputs in each kind of cycle are these.

===========  ======  =====  =====  ======  ======  =======  ==========
Cycle        ce_n    cle    ale    we_n    re_n    dq_oe    dq_out
===========  ======  =====  =====  ======  ======  =======  ==========
idle         1       0      0      1       1       0        0
pause        0       0      0      1       1       0        0
command      0       1      0      0       1       1        the byte
address      0       0      1      0       1       1        the byte
write data   0       0      0      0       1       1        the byte
read strobe  0       0      0      1       0       0        0
===========  ======  =====  =====  ======  ======  =======  ==========

A pause cycle is a cycle inside an operation, or between two operations
that follow each other directly, in which no strobe is made. Cycles spent
waiting for ``dieP_rb_n`` are pause cycles. ``ce_n`` is 0 from the first
cycle of an operation to its last strobe, and stays 0 between operations
while the next operation word is already available. It is 1 in every
other cycle, so it rises after a read burst's last strobe while that
strobe's bytes are still on their way. A command or read operation
started from idle begins one cycle after its operation word is taken, and
a write burst two cycles after. A no-operation word never makes ``ce_n``
0. A no-operation word between two operations may delay the second, and
``ce_n`` may stay 0 in the cycles between. Under a stop request no operation starts, so ``ce_n`` is 1 between
operations even when the next word is ready.

``dieP_we_n`` and ``dieP_re_n`` are strobe enables for one cycle, not
strobes. The die-side PHY makes exactly one low pulse on the die's WE# or
RE# for each cycle in which the enable is 0, so consecutive enabled cycles
give one pulse per cycle. The pulse is low for the first half of the cycle
(15 ns at 33 MHz) and rises at mid-cycle. The die latches DQ, CLE and ALE on
the rising edge of WE#, and these outputs are stable for the whole cycle.

Read data returns with a fixed latency. For a read strobe in cycle *t* the
die's byte is on ``dieP_dq_in`` in cycle *t* + 2. This covers the pulse,
the die's access time and the PHY's input register.

``dieP_rb_n`` is sampled in every cycle. A read burst waits for the die to
be ready. The sequencer ignores ``dieP_rb_n`` for ``RB_GUARD`` = 8 cycles
after the last command or address cycle, because the die lowers its
ready/busy line only after its busy delay (tWB, up to 100 ns, which is
about 3.3 stack cycles) and the return path adds 2 cycles. After the guard
the sequencer makes the burst's first read strobe in the first cycle after
one in which ``dieP_rb_n`` was sampled high. Exactly, if the last command
or address cycle is cycle *c*, the values of ``dieP_rb_n`` in cycles *c*
to *c* + 7 are ignored, and a strobe follows 2 cycles after a cycle in
which ``dieP_rb_n`` is 1, so the earliest first read strobe is in cycle
*c* + 10. Once a burst has started, ``dieP_rb_n`` is not read until the
next read burst. A read burst that follows a read burst reads
``dieP_rb_n`` from the cycle before the previous burst's last strobe.

Flow control on the die bus
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A burst can pause, and it never breaks the die's timing, because the
sequencer makes a strobe only when the gearbox behind it can give or take
the byte. The first byte of a write data word is strobed only when the word
is at the head of the write gearbox, and the sequencer takes the word from
the gearbox with that byte. A read strobe is made only when the read
gearbox has room for its byte and for every byte that is already in
flight. The four bytes of a write data word are strobed in consecutive
cycles unless a stop request holds the stack.

The sequencer takes a write burst's operation word from the gearbox while
the operation before it runs. A read burst that directly follows a read
burst, and a write burst whose operation word and first data word are in
the gearbox, start in the cycle after the previous burst's last strobe, so
a stream of bursts has no pause between them.

With the SRAM of the port draining as specified in Reassembly and read
slots, a read burst of any length makes no pause at 33 MB/s.

Stop request
~~~~~~~~~~~~

While a stack's stop request (see Register ring) is 1, each sequencer of the
stack finishes its current cycle and then makes pause or idle cycles only.
The stack is quiescent when every sequencer of the stack has made no strobe
for at least 3 cycles, so that no read byte is in flight. The stack's
quiescent status bit is then 1, and the die-side PHY may stop the stack
clock. When the stop request returns to 0, the operations resume where
they paused.

A stack clock may also stop at any edge without a request. The stack's
logic then holds its state, and it resumes where it stopped when the clock
restarts. No word is lost, duplicated or reordered by a clock stop.

Channel
-------

Write direction
~~~~~~~~~~~~~~~

A word with ``ch_rx_valid`` = 1 in core cycle *n* is for port
``ch_rx_port``. The controller may send a word to a port only while it
holds a write credit for that port, and each word uses one credit. The
input register takes the word at core edge *n* + 1, and the word is
written into the port's write gearbox at edge *n* + 4, after the parity
check and port decode and one transport register. The write latency,
from the input register to the gearbox write, is therefore 3 core
cycles.

A write credit, ``ch_tx_credit_valid`` = 1 with ``ch_tx_credit_port``,
returns one word of space in that port's write gearbox. A credit is
returned for every word that leaves the gearbox and for every dropped
word. A word leaves when the sequencer takes it (a data word at its first
byte) or when it is discarded. After the core reset, the bridge issues
``N`` credits for every port, once, at one credit a cycle, beginning
within 4 core cycles after the core reset synchronizer releases. No credit
is issued when a stack leaves reset. At most one credit is returned in a
cycle. Credits that cannot be returned at once are counted and returned in
later cycles, round robin over the ports.

A word is dropped, counted in the port's ``dropped_words``, and its credit
is returned, when any of these holds at its gearbox write:

* the port's stack is in reset, or has not finished its flush after reset;
* the port's ``reset_flag`` or ``error_flag`` is set;
* the port's sequencer has not yet acknowledged the end of an abort.

A word whose parity is wrong is never written. Words sent before it are
written, and every later word of the port is dropped until the
acknowledge. It sets the port's
``error_flag``, adds one to its ``event_number`` and ``parity_errors``, and
its credit is returned. It is not counted in ``dropped_words``. Only
``ch_rx_data`` is covered by parity. ``ch_rx_port`` and the credit fields
are not.

A word for a port whose write gearbox is full (the controller sent it
without a credit) is dropped and counted in ``dropped_words``, and no
credit is returned for it.

Read direction
~~~~~~~~~~~~~~

A read credit, ``ch_rx_credit_valid`` = 1 with ``ch_rx_credit_port``,
allows one read word of that port onto the channel. Credits add up to 1023
for each port, and the controller must not hold more than 1023 for a port.
A credit sampled at core edge *n* can be used by a grant at edge *n* + 2 at
the earliest.

The bridge sends a read word of port *p* in a channel slot when a
completed burst of *p* has words left, *p* has a read credit and *p*'s
slot weight is above 0. ``ch_tx_valid`` = 1 carries one such word, with
``ch_tx_port``, ``ch_tx_data`` and ``ch_tx_parity``. The read latency, from
the scheduler's grant to ``ch_tx_valid``, is exactly 6 core cycles, so a
controller that tracks grants from its own credits can count on it.

A burst's words are sent only after its last word is held in the port's
SRAM (the burst is committed). The words of one port are sent in the
order that the die returned them, and bursts in the order that they were
committed. The words of different ports interleave in any order that the
scheduler chooses.

Reassembly and read slots
~~~~~~~~~~~~~~~~~~~~~~~~~

Each port has a 512-word SRAM used as a circular buffer. A read burst may
be 16 to 512 words long, so one burst of 2 KB fits. While a committed burst
is sent, the next one fills the space behind it.

Ports with committed words, a credit and a weight above 0 are granted in
weighted round robin. Each port takes up to its weight in slots in each
round. A port whose SRAM is full while its read gearbox holds a word is
urgent. Urgent ports are granted ahead of the round, in round-robin order
among themselves, so that a port that has just filled its SRAM with a 2 KB
burst never pauses its die. A port with weight 0 is never granted, even
when urgent.

Eight ports that stream reads at 33 MB/s each use 82.5% of the slots.

Register ring
-------------

Shift and load
~~~~~~~~~~~~~~

The ring is a shift register of ``FRAME_BITS`` = 393 bits. ``ring_in`` and
``ring_load`` pass through input registers. In a ring cycle whose sampled
``ring_load`` is 0, the register shifts by one bit toward bit 0, the
sampled ``ring_in`` enters at bit 392, and ``ring_out`` shows bit 0. So bit
*k* of a frame is the *k*-th bit on the wire, in both directions.

To write the configuration the controller drives the 393 bits of a frame
on ``ring_in`` in 393 consecutive cycles, bit 0 first, with ``ring_load`` =
0, and then drives ``ring_load`` = 1 for one cycle (``ring_in`` is ignored
in that cycle). The load copies bits 145:0 into the configuration
registers and captures the status into bits 392:146. Bits 145:0 keep what
was loaded. With ``ring_load`` = 1 at the pin in cycle *m*, ``ring_out``
carries frame bit *k* in cycle *m* + 2 + *k*, and the next frame's bit 0
may be driven on ``ring_in`` in cycle *m* + 1. So the controller reads
the captured frame while it shifts the next one in.

Status is captured only by a load, and every load also writes the
configuration. To read the status alone, the controller loads a frame
that repeats the current configuration. The update_pending bits that a
load captures describe the loads before it.

Multi-bit fields have their least significant bit at the lower bit number.

Configuration section
~~~~~~~~~~~~~~~~~~~~~

For port *p* (0 to 7), with base *b* = 18 *p*:

=============  ============  =======  ==============================================
Bits           Field         Default  Meaning
=============  ============  =======  ==============================================
b+9:b          burst_length  512      words in a burst; below 16 acts as 16, above
                                      512 as 512
b+13:b+10      weight        1        slots per round (0 disables the port's reads)
b+17:b+14      event_ack     0        the event number that the controller has seen
=============  ============  =======  ==============================================

=====  ===========  =======  =============================================
Bit    Field        Default  Meaning
=====  ===========  =======  =============================================
144    stka_stop    0        stop request for stack A
145    stkb_stop    0        stop request for stack B
=====  ===========  =======  =============================================

Status section
~~~~~~~~~~~~~~

For port *p* (0 to 7), with base *s* = 146 + 30 *p*:

=============  ==============  ==================================================
Bits           Field           Meaning
=============  ==============  ==================================================
s              reset_flag      a reset of the port's stack has been seen and not
                               acknowledged, or the port still drops words while
                               error_flag is 0 (see Events and their acknowledge)
s+1            error_flag      a parity error has been seen and not acknowledged
s+5:s+2        event_number    reset and error events of the port, and its steps
                               past event_ack, modulo 16
s+13:s+6       aborted_bursts  read bursts discarded, modulo 256
s+21:s+14      dropped_words   channel words dropped, modulo 256
s+29:s+22      parity_errors   channel words with a parity error, modulo 256
=============  ==============  ==================================================

=====  =====================  ===========================================
Bit    Field                  Meaning
=====  =====================  ===========================================
386    stka_in_reset          a stack A port is in reset or its flush
387    stka_quiescent         stack A is stopped on request and idle
388    stkb_in_reset          the same for stack B
389    stkb_quiescent         the same for stack B
390    core_update_pending    the core has not yet taken the latest load
391    stka_update_pending    stack A has not yet taken the latest load
392    stkb_update_pending    stack B has not yet taken the latest load
=====  =====================  ===========================================

Status counters and flags are held in the domains that make them and reach
the ring through synchronizers, so a status bit, event_number among them,
can lag its cause by up to 4 ring cycles. Counters and flags are cleared
by the core reset only. Event numbers are not cleared by it (see Events
and their acknowledge).

Updates
~~~~~~~

Each destination (the core, stack A, stack B) holds its own copy of the
fields it uses: the core uses weight and event_ack, each stack uses the
burst lengths of its ports and its stop request. A load is sent to each
destination by a request and acknowledge handshake. A destination whose
handshake is busy, for example because its clock is stopped, gets the
latest loaded values by a new request after the acknowledge, so no load is
lost, although a destination may skip values that a later load replaced
before it took them. The destination's update_pending bit is 1 from the
load until the destination holds the values of that load, and while the
destination holds no copy taken after its own last reset. The ring sends
its current configuration again whenever a destination leaves reset.

A stack's sequencers start no operation while the stack holds no copy
taken after its last reset. The controller must not send an operation
that depends on new settings (for example a burst with a new length)
until the destination's update_pending bit is 0. A burst always runs with
the burst length latched when its operation started. Because an
operation that is queued in the gearbox latches the length only when it
starts, a port's burst_length may be changed only while that port has no
operation queued, and a ring reset, which restores the default
of 512, may be made only while every port is idle.

Events and their acknowledge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A port event is either a reset of the port's stack (counted once when the
core first sees the stack in reset) or a word with a parity error. Each
event adds one to the port's event_number and sets reset_flag or
error_flag. While either flag is set, the port's words are dropped and its
sequencer starts no operation.

The controller acknowledges by writing the port's event_ack field with the
event_number that it read. It then waits until a later status shows both
flags of the port at 0, and only then reissues what was aborted. While a
later status still shows a flag set, the controller writes the
event_number of that status in the same way.

The core keeps the event_ack of the last update that it took since its
own reset. An update acknowledges a port, and clears both of its flags,
only if its event_ack differs from that of the previous update the core
took and equals the port's event_number at that moment. An update that
repeats the previous event_ack therefore clears nothing, as when the ring
repeats its configuration after a stack reset, and so does the first
update after a core reset, which carries only the values loaded before it.
While either flag of a port is set and its event_number equals the last
event_ack taken, event_number steps by one in the next core cycle without
an event. The number that the controller reads thus differs from the one
that it wrote last, also after 16 events or after events counted before
the first update that follows a core reset, except in a status that
captured the single cycle before such a step. The default event_ack of 0
that a ring reset sends acknowledges a port whose event_number is 0 when
the last event_ack taken was not 0.

A core reset clears the flags but not the event numbers. Each port's
event_number stays at the last value that the status showed before the
reset, and the first event after it shows the next number. An event_ack
written before a core reset, whether it is held in the ring, in the frame
being shifted or in a frame that the controller composed before it read a
status taken after the reset, therefore acknowledges no event counted after
the reset, unless 16 events have been counted since the one that it names,
as without a reset. An event counted in the last 4 ring cycles before a
core reset may never be shown, and its number is then given to the next
event. The controller keeps the same rule as without a reset and writes
the event_number that it read.

Event numbers return to 0 only when ``core_rst_n`` and ``ring_rst_n`` are
low at the same time, as at power-up. A ring reset alone keeps them, and
so do a ring reset and a core reset that do not overlap, however close
together. After a ring reset the controller writes each port's event_ack
only from a status captured after that reset, never one read before it,
so that numbers that returned to 0 are acknowledged correctly.

The port can still drop words after the flags clear: while its stack is in
reset or has not finished its flush, and while its sequencer has not
finished discarding the words of an abort, which needs the stack clock to
run and both gearboxes of the port to be empty. reset_flag reads 1 in the
status for as long as the port drops words for any of these reasons while
error_flag is 0 (even after a parity error alone, once error_flag is
cleared, and after a core reset until the stack's flush is over), so a
controller that waits for both flags to read 0 never sends into a port
that still drops.

Resets
------

Every reset is asynchronous when asserted and is released through a
synchronizer two edges of its clock after the pin rises. The minimum low
time of each reset pin is given below. Shorter pulses are not allowed.

==============  ========  ==============================================
Pin             Minimum   What the reset does alone
==============  ========  ==============================================
``core_rst_n``  125 ns    resets the core domain, both stack domains and
                          every gearbox. Status counters and flags return
                          to 0, configuration copies to their defaults.
                          Event numbers are kept. The ring domain keeps
                          its configuration and sends it again, and that
                          first update clears no flag.
``stka_rst_n``  125 ns    resets stack A's sequencers and the stack-side
                          control of its gearboxes (never a gearbox
                          pointer). The core and stack B run on.
``stkb_rst_n``  125 ns    the same for stack B.
``ring_rst_n``  200 ns    returns the ring's shift register and
                          configuration to the defaults and sends the
                          defaults to every destination as an ordinary
                          update. Status held in the other domains is
                          unchanged, and event numbers are kept. An
                          update in progress is either taken or
                          withdrawn, so every destination holds a
                          complete copy until it takes the defaults.
==============  ========  ==============================================

Core reset
~~~~~~~~~~

While the core is in reset and during the two core edges of its
synchronizer, the channel accepts nothing: words and read credits are
ignored and use no credit. ``ch_tx_valid`` and ``ch_tx_credit_valid`` are 0
from the assertion of ``core_rst_n``. Read credits count from the
third core edge after ``core_rst_n`` rises. The die ports are idle throughout. The
credits issued after the core reset are the only credits that the
controller may hold for each port at the start. The controller sends to a
port only after a status captured after the core reset shows both of the
port's flags at 0. An event_ack that it wrote before the reset
acknowledges none of the events counted after it, because event numbers
are kept (see Events and their acknowledge).

Stack reset
~~~~~~~~~~~

The stack's die outputs go to the idle values as soon as the reset is
asserted. An operation in progress is abandoned. A read burst that was not
committed is discarded, and bursts that were committed are kept and
sent. aborted_bursts counts each discarded burst of which at least one
word had reached the core. A burst that was still waiting for the die, or
whose first word had not yet been gathered, leaves no count, so the
controller must reissue every read burst that it has not received in
full. The words in the stack's write gearboxes are
discarded once the stack's clock runs after the reset, and their credits
are returned as they leave. Each port of the stack counts one event and
sets reset_flag, so that later words are dropped until the controller
acknowledges. The other stack and the core are not disturbed, and stack B
keeps its throughput while stack A resets or stops.

A burst whose last word reaches the core close to the stack reset is
either committed and sent in full, or discarded in full. It is committed
only if the core took its last word at least 2 core cycles before it saw
the stack in reset.

Ring reset
~~~~~~~~~~

While the ring is in reset and during the two ring edges of its
synchronizer, ``ring_in`` and ``ring_load`` are ignored and ``ring_out`` is
0.

The ring reset also clears each stack's side of its update handshake,
which is released two stack clock edges after ``ring_rst_n`` rises. A
request that the reset withdraws is discarded, also by a stack whose clock
is stopped, so the stack takes the defaults when its clock runs, and its
update_pending bit reads 1 until it has.

Where requests meet
-------------------

======================================================  =====================================================
Case                                                    Outcome
======================================================  =====================================================
two ports complete bursts in one cycle                  both are committed in that cycle, independently;
                                                        the order of their words on the channel is the
                                                        scheduler's
a grant and a read credit for one port in one cycle     both count: the port's credits go up by one and
                                                        down by one
a commit and a grant for one port in one cycle          both count
a ring load while a handshake is pending                the configuration registers take the load at once;
                                                        the destination gets the latest values by a new
                                                        request after the acknowledge
a stack reset during a burst's last word                the burst is committed in full or discarded in
                                                        full, as given under Stack reset
a parity error in a write burst                         the port aborts. For the word with the error on the
                                                        channel in core cycle *n*, no byte of it or of a
                                                        later word reaches the die, and the port's die
                                                        outputs are idle from the third stack edge after
                                                        core edge *n* + 4. Words still in the gearbox are
                                                        discarded with their credits returned, a read burst
                                                        in progress on the port is discarded, and later
                                                        words are dropped until the acknowledge
words for a port in reset or not yet acknowledged       dropped, counted in dropped_words, credit returned
a burst-length change during a burst                    the burst keeps the length latched at its start;
                                                        the new length applies to operations that start
                                                        after the stack took the update
an event and an acknowledging update in one cycle       the event counts first, so the update's event_ack
                                                        no longer matches and the flags stay set
a stack reset seen and a parity error for one port in   both count as events. The parity error counts in
one cycle                                               that cycle and the reset in the first later cycle
                                                        without a parity error of the port, so
                                                        event_number steps once per cycle and both flags
                                                        are set. A second stack reset seen before that
                                                        cycle is counted with the first.
a stack reset while its clock is stopped                the die outputs go idle at once; the flush and the
                                                        end of the reset take effect when the clock runs
core reset together with a stack or ring reset          the core reset decides; no port event is counted.
                                                        With a ring reset that overlaps it at the pins,
                                                        event numbers return to 0
======================================================  =====================================================
