Protocol models
===============

The credit, burst and reset protocol between the controller channel, the
core domain and the stack domains is checked by two Murphi models in
``model/``. The message model follows words from the controller to the die
and back through one stack's ports, with the stack reset and the abort
handshake. The pipeline model follows the core's read side cycle by cycle,
from the read gearbox output register to the SRAM read. ``make model`` runs
both with rumur on two threads, compiles each verifier with
``cc -O2 -mcx16`` and stops a run after five minutes. It fails when a model
reports an error, does not finish or cannot be built. It also runs one
variant for each fault listed under Faults found, with that fault's fix
undone, and fails unless the variant reports the fault. Build products and
logs are placed in ``build/model/``.

Both models use the interface specification's names (Chafer-NBR interface
specification, Channel, Events and their acknowledge, Resets) and the unit
contracts of the design specification. Where these leave a rule open, the
models take the decisions listed under Decisions, which are part of the
specification.

Message model
-------------

Structure
~~~~~~~~~

``model/messages.m`` contains two ports of stack A with
``GEARBOX_DEPTH`` = 2 and bursts of 2 words. Port 0 (the writer) is given a
write burst, that is an operation word and two data words. Port 1 (the
reader) is given one read burst. Both ports are on one stack because their
requests meet there: one stack reset aborts both, both write gearboxes are
flushed before the stack's level clears, and the release waits for both
ports' core sides. Ports on different stacks share only the channel and
the core units behind it, which this model also contains.

Each step of an actor is one rule, and the rules of all actors interleave
freely. A synchronizer can therefore lag by any number of steps, and a
stack clock can stop between any two stack steps, so a clock stop needs no
state of its own.

================  ==============================================================
Actor             Steps
================  ==============================================================
controller        Sends one word at a time on the shared channel against its
                  write credits. One word in the run may have a parity error.
                  Gives 2 read credits with each read operation. Reads the
                  status, acknowledges each event that it reads, and reissues
                  every operation of the port once it reads the port clear.
deframer          At the gearbox write, writes the word, or drops it and
                  returns its credit while the port is blocked, or counts an
                  event for a parity error. Takes the ring update that clears
                  the flags.
core samples      Takes the write gearbox read pointer, the read gearbox write
                  pointer, the reset level and the acknowledge in one step,
                  returns the credits of freed entries and counts a reset
                  event on the rising level.
reassembly        Rewinds to the burst start when it first sees the abort and
                  discards read words while the abort lasts. Otherwise it
                  takes read words and commits a burst after its last word.
scheduler         Grants a committed word to a port with a read credit.
stack samples     Takes the write gearbox write pointer, the read gearbox read
                  pointer and the abort request in one step.
sequencer         Starts an operation, sends data words, writes read words,
                  aborts on the request, discards words while aborted and ends
                  the abort.
stack reset       Asserts once, at any step, and releases once every port's
                  core side has seen the level. Each write gearbox is then
                  flushed one entry a step before its level clears.
================  ==============================================================

A word carries its position in the controller's list and the number of
reissues before it (its epoch). A read word carries the same for the read
operation that made it. These tags are checked and never steer the design.

Checks
~~~~~~

=====================================================  ==============================================
Check                                                  Meaning
=====================================================  ==============================================
write credits balance (invariant)                      controller credits, the word on the channel and
                                                       the entries that the core counts as used add up
                                                       to ``GEARBOX_DEPTH`` for each port
channel word for a full write gearbox                  the controller never overruns a gearbox
entry written before taken, never overwritten          ownership of every gearbox entry and SRAM word,
                                                       checked at each transfer
data word taken as an operation word, and the reverse  die-side framing
word of a reissued operation reached the die           nothing that the controller has reissued
                                                       reaches the die
word skipped, repeated or reordered at the die         the die sees the controller's words in order
read burst repeated, out of order, interleaved or      read words reach the channel only as whole
partial                                                committed bursts in die order
eligible count differs from the committed words        checked at every commit and grant
deadlock (rumur, stuttering)                           see below
=====================================================  ==============================================

When every port is idle with full write credits, the die has seen every
word of the last reissue and the controller holds every read burst of it,
the rule "controller starts again once every port has finished" returns to
the start state. Every other rule moves a word, steps a pointer or handles
one of the two events, so no cycle avoids that rule, and the deadlock check
shows that every state can go on. Together these show that each port
returns to idle with full credits once the controller stops and the stack
clock runs.

Covers report that the runs reach a stack reset in the middle of a write
burst, a parity error during a write burst, a read burst waiting to commit
when the stack resets, both ports flushing their write gearboxes, and flags
cleared by the controller before the sequencer acknowledged.

Left out
~~~~~~~~

* Bytes: packing, ``read_clear`` and read bytes in flight at an abort.
  The sequencer must drop every read byte that arrives after it enters the
  abort.
* The ring transport (an update is one pending bit), counters, the stop
  request and quiescence, and ``config_valid``, since the burst length is
  fixed.
* The framer's one credit a cycle (a credit is returned when the core sees
  the entry freed or drops the word).
* The fetch of the next operation during a read burst, more than one read
  burst on a port, parity errors on the reader, the core reset and stack B.
* Updates that repeat the controller's event_ack, and the step of
  event_number past the last event_ack taken. The model sends an update
  only when the controller's event_ack changes, which is the only kind of
  update that can clear a flag, and with at most two events in a run the
  event number never comes back to an acknowledged value.

Pipeline model
--------------

Structure
~~~~~~~~~

``model/pipeline.m`` advances one core clock edge per rule. The rule's
parameters are the inputs of the cycle: a word offered by port 0's read
gearbox output register, a read credit on the channel for at most one
port, the burst length held in the ring, the stack reset and a commit of
port 1. Port 0 is modelled in full: the die's burst (1 or 2 words, latched
from the ring when the burst starts), the output register, an SRAM of 3
words, the write pointer, the burst start, the two commit stages, the
commit register and the rewind. Port 1 is reduced to what the scheduler
sees, commits of 1 or 2 words, its eligible count and its credits. Its
reassembly is the same unit as port 0's.

The scheduler keeps the eligible count and the read credits of each port
and registers one grant a cycle (cycle 0), alternating when both ports are
eligible. The SRAM captures the read pointer at cycle 1, and the pointer
steps at that edge. A credit sampled at edge n is counted at edge n + 1 and
used at edge n + 2 at the earliest. Only the stalls of the specification
exist: the output register's valid and the SRAM space.

The stack reset is an input at any edge. The word that the die writes at
that edge is marked corrupt, and the core sees the level either at the
same edge or one cycle later. The level falls once the stack side is
empty, which the sequencer's rule for ending an abort ensures (see Faults
found).

Checks
~~~~~~

===============================================  ==============================================
Check                                            Meaning
===============================================  ==============================================
SRAM read of a word not committed                no word is granted before its commit
committed words end with a burst's last word     commits cover whole bursts only (invariant)
eligible count equals committed words            commit, grant and credit updates of one cycle
(invariant)                                      add up, and each committed word is granted once
burst sent from its middle, words out of order   SRAM order within and between bursts
word written at the reset edge was sent          the commit delay covers the level's lag
SRAM write and read of one address at one edge   the space check protects the read in flight
count ranges                                     eligible counts and credits never go negative
                                                 or past their width
a port did not drain                             once the controller stops sending work and
                                                 keeps giving credits, every port is idle within
                                                 ``DRAIN_LIMIT`` = 15 cycles
===============================================  ==============================================

Covers report that the run reaches two ports committing in one cycle, a
grant and a credit for one port in one cycle, a ring length change during
a burst, a burst taken while the previous one waits to commit, and the
level arriving one cycle after the reset-edge word. The drain bound is
tight.

Left out
~~~~~~~~

* Port 1's reassembly, which is port 0's unit.
* The read register and the four stages after it (cycles 2 to 6). They are
  plain registers with no stall, so the channel carries the words in SRAM
  order six cycles after the grant. Keeping them with their port tags made
  the state space too large for five minutes.
* The controller's buffer. It keeps at most 2 read credits at the bridge
  for each port, which it can do because it sees each grant six cycles
  later.
* Weights and urgency (plain alternation), the write path and the gearbox
  storage behind the output register.
* An SRAM of 4 words, whose run (see Results) is too close to the limit
  for ``make model``. Three words are the least in which a committed 2-word
  burst and the first word of the next burst are held together.

Results
~~~~~~~

The figures are from one run of ``make model`` on the development machine
with two threads, which took 4 min 57 s in all.

=========  ===========  ============  ========  ========
Model      States       Rules fired   Time (s)  Result
=========  ===========  ============  ========  ========
messages   17,935,639   90,997,455    173       no error
pipeline   2,073,960    34,202,004    91        no error
=========  ===========  ============  ========  ========

Each variant stopped at its error within a second, after some 4,000 to
110,000 states. The count depends on the order in which the two threads
meet the error.

=========================  ============  ==============================================
Variant                    Model         Error reported
=========================  ============  ==============================================
abort_as_contracted        messages      word of a reissued operation reached the die
abort_ends_early           messages      word of a reissued operation reached the die
status_ignores_level       messages      data word taken as an operation word
commit_to_write_pointer    pipeline      committed words end with a burst's last word
=========================  ============  ==============================================

Two further runs were made by hand. A pipeline with an SRAM of 4 words
found no error in 5,214,632 states and 101,288,224 rules in 261 s, and one
with a commit delay of 1 found no error in 1,279,536 states and 21,545,432
rules in 59 s. With ``DRAIN_LIMIT`` = 14 the pipeline fails.

Faults found
------------

Each fault below was found by a model, fixed in the model and kept as a
variant that must still fail. Each one is also a testbench case.

Flags cleared before the sequencer saw the abort
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Trace (``abort_as_contracted``). A write operation word is in the write
gearbox and the stack clock is stopped. The next data word has a parity
error and sets ``error_flag``. The controller reads the event, writes
``event_ack`` and the core clears the flag, which also lowers
``abort_request`` before the sequencer ever saw it. The controller reads
the port clear and reissues. When the clock runs, the sequencer takes the
old operation word, so the die starts a write that the controller has
reissued, and the reissued operation word is then taken as data.

Fix. Each event starts a four-phase handshake of its own. The core raises
``abort_request`` on the event and lowers it when it sees
``abort_acknowledge``. The flags are cleared by the controller's update as
before, independently of the handshake. The port is blocked while the
level, a flag, the request or the synchronized acknowledge is 1. An event
during the falling phase needs no new handshake, because the port has been
blocked since the earlier event.

Testbench case: stop stack A's clock with a write operation word in a
port's gearbox, send a data word with a parity error, acknowledge the
event, reissue, restart the clock, and check the die.

Sequencer left the abort with words in the gearbox
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Trace (``abort_ends_early``). The same start, with the handshake fixed. The
sequencer sees the request and acknowledges, the core lowers the request,
and the sequencer sees it low and ends the abort before it has discarded
the operation word. That word is then executed after the reissue. The
handshake takes only about 3 stack cycles, in which the sequencer discards
about 3 words, so with 8 words queued this happens with the clock running
too.

Fix. The sequencer drops ``abort_acknowledge`` only when the request is 0,
the write gearbox offers no word and the read gearbox is empty as seen from
the stack side. The core writes nothing to the port from the event until
it sees the acknowledge low, so the flush is complete, and the read words
of an aborted burst are all discarded by the core before the port opens.

Testbench case: a parity error with 8 words queued in the write gearbox,
then an immediate acknowledge and reissue.

Status read clear while the port still dropped words
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Trace (``status_ignores_level``). The stack resets while its clock is
stopped, with words in the write gearbox. The controller acknowledges, the
flags clear and the handshake ends, but the level stays high until the
flush has run. The controller reads the port clear and reissues. The
reissued operation word is dropped with its credit returned, the flush
ends, and the data word after it is taken as an operation word.

Fix. ``reset_flag`` reads 1 in the status for as long as the port drops
words and ``error_flag`` is 0, that is while a flag, the stack level as the core
sees it, the abort request or the acknowledge is 1. ``stka_in_reset`` is
not enough, because it reaches the ring through other synchronizers.

Testbench case: assert ``stka_rst_n`` while stack A's clock is stopped, with
write words queued, acknowledge, reissue, then restart the clock.

Commit counted the next burst's first word
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Trace (``commit_to_write_pointer``). The last word of a 2-word burst is
taken at edge T, the first word of the next burst at T + 1, and the commit
at T + 2 counts the write pointer minus the burst start, which is 3 words.
The next burst's first word becomes eligible before its burst is complete.

Fix. ``nbr_reasm`` keeps the write pointer after the last word with the
pending commit and commits from the burst start up to that pointer, which
becomes the new burst start.

Testbench case: a read gearbox backlog across a burst boundary, as when a
full SRAM starts to drain, with a scoreboard of whole bursts.

Decisions
---------

* An acknowledge reaches the core at least one ring frame (393 ring cycles,
  3,144 core cycles) after the status that it answers. The model lets the
  update in only when no word sent before it is in the write pipeline.
* The controller sends nothing to a port from the status that shows an
  event until a status shows both flags clear, then reissues every
  operation that it cannot show complete. Words already in the gearbox at
  an event can still reach the die until the request reaches the
  sequencer, so a write burst ends a few stack cycles after the error, not
  after the current byte. No byte of the word with the error or of a later
  word reaches the die.
* A stack reset lasts until every port's core side has seen the level. The
  two edges of the reset synchronizer also clock the pointer
  synchronizers, so the flush reaches every word written before the core
  saw the level.
* Read credits given for a burst that is discarded stay with the port and
  are used by later bursts. The controller counts credits given minus words
  received for each port and keeps it within 1023.
* The commit delay of 2 cycles has one cycle of margin. With the level at
  most one cycle behind the word in the output register, a delay of 1 also
  passes (see Results).
* Ports on one stack were chosen over one port for each stack because the
  stack reset, the flush and the release are shared only there.
