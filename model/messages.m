const
  DEPTH: 2;
  BURST: 2;
  SRAM_WORDS: 2;
  SCRIPT_WORDS: 3;
  EPOCHS: 3;
  EVENTS: 4;
  WRITER: 0;
  READER: 1;

  -- each event starts a four-phase abort handshake of its own, so that the
  -- flags can be cleared without waiting for the sequencer
  HANDSHAKE_FIX: true;

  -- the sequencer drops its acknowledge only when both gearboxes are empty
  DRAIN_FIX: true;

  -- reset_flag reads 1 in the status for as long as the port drops words
  STATUS_FIX: true;

type
  port_t: 0..1;
  pointer_t: 0..2 * DEPTH - 1;
  sram_pointer_t: 0..2 * SRAM_WORDS - 1;
  epoch_t: 0..EPOCHS - 1;
  position_t: 0..SCRIPT_WORDS - 1;
  event_t: 0..EVENTS - 1;
  index_t: 0..BURST - 1;
  burst_key_t: 0..EPOCHS * SCRIPT_WORDS;

  word_kind_t: enum { OP_WRITE, OP_READ, DATA };

  write_word_t: record
    epoch: epoch_t;
    position: position_t;
  end;

  -- a read burst is named by the operation word that started it
  read_word_t: record
    epoch: epoch_t;
    position: position_t;
    index: index_t;
  end;

  controller_t: record
    credits: 0..DEPTH;
    epoch: epoch_t;
    next: 0..SCRIPT_WORDS;
    status_flag: boolean;
    status_event: event_t;
    handled_event: event_t;
    ring_event_ack: event_t;
  end;

  channel_t: record
    valid: boolean;
    port: port_t;
    word: write_word_t;
    corrupt: boolean;
  end;

  core_t: record
    flag: boolean;
    event_number: event_t;
    update_pending: boolean;
    request: boolean;
    level_seen: boolean;
    ack_seen: boolean;
    write_read_seen: pointer_t;
    read_write_seen: pointer_t;
    sram: array [0..SRAM_WORDS - 1] of read_word_t;
    sram_write: sram_pointer_t;
    sram_start: sram_pointer_t;
    sram_read: sram_pointer_t;
    commit_pending: boolean;
    eligible: 0..SRAM_WORDS;
    read_credits: 0..EPOCHS * SCRIPT_WORDS * BURST;
  end;

  write_gearbox_t: record
    entry: array [0..DEPTH - 1] of write_word_t;
    write: pointer_t;
    read: pointer_t;
    write_seen: pointer_t;
  end;

  read_gearbox_t: record
    entry: array [0..DEPTH - 1] of read_word_t;
    write: pointer_t;
    read: pointer_t;
    read_seen: pointer_t;
  end;

  sequencer_state_t: enum { SEQ_IDLE, SEQ_WRITE, SEQ_READ, SEQ_ABORT };

  sequencer_t: record
    state: sequencer_state_t;
    count: 0..BURST;
    burst: write_word_t;
    request_seen: boolean;
    ack: boolean;
    level: boolean;
  end;

  ghost_t: record
    die_epoch: epoch_t;
    die_next: 0..SCRIPT_WORDS;
    last_burst: burst_key_t;
    mid_burst: boolean;
  end;

var
  controller: array [port_t] of controller_t;
  channel: channel_t;
  core: array [port_t] of core_t;
  write_gearbox: array [port_t] of write_gearbox_t;
  read_gearbox: array [port_t] of read_gearbox_t;
  sequencer: array [port_t] of sequencer_t;
  ghost: array [port_t] of ghost_t;
  stack_in_reset: boolean;
  resets_left: 0..1;
  parity_errors_left: 0..1;

-- the writer is given a write burst and the reader a read burst

function kind(p: port_t; position: position_t): word_kind_t;
begin
  if p = READER then
    return (position = 0 ? OP_READ : DATA);
  end;
  return (position = 0 ? OP_WRITE : DATA);
end;

function script_length(p: port_t): 0..SCRIPT_WORDS;
begin
  return (p = READER ? 1 : 3);
end;

function burst_key(epoch: epoch_t; position: position_t): burst_key_t;
begin
  return epoch * SCRIPT_WORDS + position + 1;
end;

function last_read_key(p: port_t): burst_key_t;
begin
  return (p = READER ? burst_key(controller[p].epoch, 0) : 0);
end;

function distance(ahead: pointer_t; behind: pointer_t): 0..2 * DEPTH - 1;
begin
  return (ahead + 2 * DEPTH - behind) % (2 * DEPTH);
end;

function sram_distance(ahead: sram_pointer_t; behind: sram_pointer_t): 0..2 * SRAM_WORDS - 1;
begin
  return (ahead + 2 * SRAM_WORDS - behind) % (2 * SRAM_WORDS);
end;

-- port state seen by the core

function abort_request(p: port_t): boolean;
begin
  return (HANDSHAKE_FIX ? core[p].request : core[p].flag);
end;

function port_blocked(p: port_t): boolean;
begin
  return core[p].level_seen | core[p].flag | core[p].ack_seen
       | (HANDSHAKE_FIX & core[p].request);
end;

function status_flag(p: port_t): boolean;
begin
  if STATUS_FIX then
    return port_blocked(p);
  elsif HANDSHAKE_FIX then
    return core[p].flag | core[p].request | core[p].ack_seen;
  end;
  return core[p].flag;
end;

procedure rewind(p: port_t);
var i: sram_pointer_t;
begin
  i := core[p].sram_start;
  while i != core[p].sram_write do
    undefine core[p].sram[i % SRAM_WORDS];
    i := (i + 1) % (2 * SRAM_WORDS);
  end;
  core[p].sram_write := core[p].sram_start;
  core[p].commit_pending := false;
end;

procedure count_event(p: port_t);
begin
  core[p].flag := true;
  core[p].event_number := (core[p].event_number + 1) % EVENTS;
  if HANDSHAKE_FIX then
    core[p].request := true;
  end;
end;

procedure pop_write_gearbox(p: port_t; var word: write_word_t);
var r: pointer_t;
begin
  r := write_gearbox[p].read;
  assert !isundefined(write_gearbox[p].entry[r % DEPTH].epoch) "write gearbox entry taken before it was written";
  word := write_gearbox[p].entry[r % DEPTH];
  undefine write_gearbox[p].entry[r % DEPTH];
  write_gearbox[p].read := (r + 1) % (2 * DEPTH);
end;

function write_word_visible(p: port_t): boolean;
begin
  return write_gearbox[p].read != write_gearbox[p].write_seen;
end;

-- checks at the die and at the controller

procedure die_takes(p: port_t; w: write_word_t);
begin
  assert w.epoch = controller[p].epoch "word of a reissued operation reached the die";
  if w.epoch != ghost[p].die_epoch then
    assert w.position = 0 "new operations did not start with their first word";
    ghost[p].die_epoch := w.epoch;
  else
    assert w.position = ghost[p].die_next "word skipped, repeated or reordered at the die";
  end;
  ghost[p].die_next := w.position + 1;
end;

procedure controller_receives(p: port_t; r: read_word_t);
var key: burst_key_t;
begin
  key := burst_key(r.epoch, r.position);
  if r.index = 0 then
    assert !ghost[p].mid_burst "read burst interleaved with another of its port";
    assert key > ghost[p].last_burst "read burst repeated or out of die order";
    ghost[p].last_burst := key;
  else
    assert ghost[p].mid_burst & key = ghost[p].last_burst "partial read burst on the channel";
  end;
  ghost[p].mid_burst := r.index != BURST - 1;
end;

function port_done(p: port_t): boolean;
begin
  return controller[p].next = script_length(p)
       & controller[p].credits = DEPTH
       & !controller[p].status_flag
       & controller[p].status_event = core[p].event_number
       & controller[p].handled_event = core[p].event_number
       & !core[p].flag & !core[p].request & !core[p].ack_seen & !core[p].level_seen
       & !core[p].update_pending
       & write_gearbox[p].read = write_gearbox[p].write
       & write_gearbox[p].write_seen = write_gearbox[p].write
       & core[p].write_read_seen = write_gearbox[p].read
       & read_gearbox[p].read = read_gearbox[p].write
       & read_gearbox[p].read_seen = read_gearbox[p].read
       & core[p].read_write_seen = read_gearbox[p].write
       & sequencer[p].state = SEQ_IDLE
       & !sequencer[p].ack & !sequencer[p].request_seen & !sequencer[p].level
       & core[p].sram_read = core[p].sram_write & !core[p].commit_pending
       & ghost[p].die_epoch = controller[p].epoch
       & ghost[p].die_next = script_length(p)
       & ghost[p].last_burst = last_read_key(p);
end;

function all_done(): boolean;
begin
  return !channel.valid & !stack_in_reset
       & forall p: port_t do port_done(p) end;
end;

procedure initialize();
begin
  for p: port_t do
    undefine controller[p];
    controller[p].credits := DEPTH;
    controller[p].epoch := 0;
    controller[p].next := 0;
    controller[p].status_flag := false;
    controller[p].status_event := 0;
    controller[p].handled_event := 0;
    controller[p].ring_event_ack := 0;

    undefine core[p];
    core[p].flag := false;
    core[p].event_number := 0;
    core[p].update_pending := false;
    core[p].request := false;
    core[p].level_seen := false;
    core[p].ack_seen := false;
    core[p].write_read_seen := 0;
    core[p].read_write_seen := 0;
    core[p].sram_write := 0;
    core[p].sram_start := 0;
    core[p].sram_read := 0;
    core[p].commit_pending := false;
    core[p].eligible := 0;
    core[p].read_credits := 0;

    undefine write_gearbox[p];
    write_gearbox[p].write := 0;
    write_gearbox[p].read := 0;
    write_gearbox[p].write_seen := 0;

    undefine read_gearbox[p];
    read_gearbox[p].write := 0;
    read_gearbox[p].read := 0;
    read_gearbox[p].read_seen := 0;

    undefine sequencer[p];
    sequencer[p].state := SEQ_IDLE;
    sequencer[p].count := 0;
    sequencer[p].request_seen := false;
    sequencer[p].ack := false;
    sequencer[p].level := false;

    ghost[p].die_epoch := 0;
    ghost[p].die_next := 0;
    ghost[p].last_burst := 0;
    ghost[p].mid_burst := false;
  end;
  undefine channel;
  channel.valid := false;
  stack_in_reset := false;
  resets_left := 1;
  parity_errors_left := 1;
end;

startstate "after core reset"
  initialize();
end;

ruleset p: port_t do

  -- controller

  ruleset corrupt: boolean do
    rule "controller sends a word"
      !channel.valid & controller[p].credits > 0
      & controller[p].next < script_length(p)
      & !controller[p].status_flag
      & controller[p].status_event = controller[p].handled_event
      & (!corrupt | (parity_errors_left > 0 & p = WRITER))
    ==>
    begin
      channel.valid := true;
      channel.port := p;
      channel.word.epoch := controller[p].epoch;
      channel.word.position := controller[p].next;
      channel.corrupt := corrupt;
      if corrupt then
        parity_errors_left := 0;
      end;
      if kind(p, controller[p].next) = OP_READ then
        core[p].read_credits := core[p].read_credits + BURST;
      end;
      controller[p].credits := controller[p].credits - 1;
      controller[p].next := controller[p].next + 1;
    end;
  end;

  -- the controller acknowledges an event that it reads, and reissues every
  -- operation of the port once it reads the port clear
  rule "controller reads the status"
    controller[p].status_flag != status_flag(p)
    | controller[p].status_event != core[p].event_number
  ==>
  begin
    controller[p].status_flag := status_flag(p);
    controller[p].status_event := core[p].event_number;
    if controller[p].status_flag then
      if controller[p].ring_event_ack != controller[p].status_event then
        controller[p].ring_event_ack := controller[p].status_event;
        core[p].update_pending := true;
      end;
    elsif controller[p].status_event != controller[p].handled_event then
      controller[p].handled_event := controller[p].status_event;
      controller[p].epoch := controller[p].epoch + 1;
      controller[p].next := 0;
    end;
  end;

  -- deframer at the gearbox write

  rule "core writes or drops a channel word"
    channel.valid & channel.port = p
  ==>
  var w: pointer_t;
  begin
    if channel.corrupt then
      count_event(p);
      rewind(p);
      controller[p].credits := controller[p].credits + 1;
    elsif port_blocked(p) then
      controller[p].credits := controller[p].credits + 1;
    else
      w := write_gearbox[p].write;
      if distance(w, core[p].write_read_seen) = DEPTH then
        error "channel word for a full write gearbox";
      end;
      assert isundefined(write_gearbox[p].entry[w % DEPTH].epoch) "write gearbox entry overwritten before it was taken";
      write_gearbox[p].entry[w % DEPTH] := channel.word;
      write_gearbox[p].write := (w + 1) % (2 * DEPTH);
    end;
    undefine channel;
    channel.valid := false;
  end;

  -- an acknowledge reaches the core at least one ring frame (3,144 core cycles)
  -- after the status that it answers, so the 3-cycle write pipeline has long
  -- been empty of the words sent before it
  rule "core takes the ring update"
    core[p].update_pending & !(channel.valid & channel.port = p)
  ==>
  begin
    core[p].update_pending := false;
    if controller[p].ring_event_ack = core[p].event_number then
      core[p].flag := false;
    end;
  end;

  -- stack to core synchronizers, sampled together

  rule "core samples the stack side"
    core[p].level_seen != sequencer[p].level
    | core[p].ack_seen != sequencer[p].ack
    | core[p].write_read_seen != write_gearbox[p].read
    | core[p].read_write_seen != read_gearbox[p].write
    | (core[p].request & core[p].ack_seen)
  ==>
  begin
    controller[p].credits := controller[p].credits
                           + distance(write_gearbox[p].read, core[p].write_read_seen);
    core[p].write_read_seen := write_gearbox[p].read;
    core[p].read_write_seen := read_gearbox[p].write;
    if sequencer[p].level & !core[p].level_seen then
      count_event(p);
    end;
    core[p].level_seen := sequencer[p].level;
    core[p].ack_seen := sequencer[p].ack;
    if core[p].ack_seen then
      core[p].request := false;
    end;
    if port_blocked(p) then
      rewind(p);
    end;
  end;

  -- reassembly, whose rewind is done where the core first sees the abort

  rule "reassembly discards a read word"
    port_blocked(p) & read_gearbox[p].read != core[p].read_write_seen
  ==>
  var r: pointer_t;
  begin
    r := read_gearbox[p].read;
    undefine read_gearbox[p].entry[r % DEPTH];
    read_gearbox[p].read := (r + 1) % (2 * DEPTH);
  end;

  rule "reassembly takes a read word"
    !port_blocked(p)
    & read_gearbox[p].read != core[p].read_write_seen
    & sram_distance(core[p].sram_write, core[p].sram_read) < SRAM_WORDS
  ==>
  var r: pointer_t;
  var s: sram_pointer_t;
  var word: read_word_t;
  begin
    r := read_gearbox[p].read;
    assert !isundefined(read_gearbox[p].entry[r % DEPTH].epoch) "read gearbox entry taken before it was written";
    word := read_gearbox[p].entry[r % DEPTH];
    undefine read_gearbox[p].entry[r % DEPTH];
    read_gearbox[p].read := (r + 1) % (2 * DEPTH);
    s := core[p].sram_write;
    assert isundefined(core[p].sram[s % SRAM_WORDS].epoch) "SRAM word overwritten before it was granted";
    core[p].sram[s % SRAM_WORDS] := word;
    core[p].sram_write := (s + 1) % (2 * SRAM_WORDS);
    if word.index = BURST - 1 then
      core[p].commit_pending := true;
    end;
  end;

  rule "reassembly commits a burst"
    core[p].commit_pending & !port_blocked(p)
  ==>
  begin
    assert sram_distance(core[p].sram_start, core[p].sram_read) = core[p].eligible "eligible count differs from the committed words";
    core[p].eligible := core[p].eligible
                      + sram_distance(core[p].sram_write, core[p].sram_start);
    core[p].sram_start := core[p].sram_write;
    core[p].commit_pending := false;
  end;

  -- scheduler and read path to the channel

  rule "scheduler grants a read slot"
    core[p].eligible > 0 & core[p].read_credits > 0
  ==>
  var s: sram_pointer_t;
  begin
    s := core[p].sram_read;
    assert sram_distance(core[p].sram_start, s) = core[p].eligible "eligible count differs from the committed words";
    assert !isundefined(core[p].sram[s % SRAM_WORDS].epoch) "SRAM word granted before it was written";
    controller_receives(p, core[p].sram[s % SRAM_WORDS]);
    undefine core[p].sram[s % SRAM_WORDS];
    core[p].sram_read := (s + 1) % (2 * SRAM_WORDS);
    core[p].eligible := core[p].eligible - 1;
    core[p].read_credits := core[p].read_credits - 1;
  end;

  -- core to stack synchronizers, sampled together

  rule "stack samples the core side"
    write_gearbox[p].write_seen != write_gearbox[p].write
    | read_gearbox[p].read_seen != read_gearbox[p].read
    | (!stack_in_reset & sequencer[p].request_seen != abort_request(p))
  ==>
  begin
    write_gearbox[p].write_seen := write_gearbox[p].write;
    read_gearbox[p].read_seen := read_gearbox[p].read;
    if !stack_in_reset then
      sequencer[p].request_seen := abort_request(p);
    end;
  end;

  rule "stack flushes the write gearbox after reset"
    !stack_in_reset & sequencer[p].level
  ==>
  var word: write_word_t;
  begin
    if write_word_visible(p) then
      pop_write_gearbox(p, word);
    else
      sequencer[p].level := false;
    end;
  end;

  -- sequencer

  rule "sequencer aborts"
    !stack_in_reset & sequencer[p].request_seen & sequencer[p].state != SEQ_ABORT
  ==>
  begin
    sequencer[p].state := SEQ_ABORT;
    sequencer[p].count := 0;
    undefine sequencer[p].burst;
    sequencer[p].ack := true;
  end;

  rule "sequencer discards a word in abort"
    sequencer[p].state = SEQ_ABORT & !sequencer[p].level & write_word_visible(p)
  ==>
  var word: write_word_t;
  begin
    pop_write_gearbox(p, word);
  end;

  rule "sequencer ends the abort"
    sequencer[p].state = SEQ_ABORT & !sequencer[p].request_seen
    & (!DRAIN_FIX
       | (!write_word_visible(p) & read_gearbox[p].read_seen = read_gearbox[p].write))
  ==>
  begin
    sequencer[p].state := SEQ_IDLE;
    sequencer[p].ack := false;
  end;

  rule "sequencer starts an operation"
    !stack_in_reset & sequencer[p].state = SEQ_IDLE
    & !sequencer[p].request_seen & !sequencer[p].level
    & write_word_visible(p)
  ==>
  var w: write_word_t;
  begin
    pop_write_gearbox(p, w);
    if kind(p, w.position) = DATA then
      error "data word taken as an operation word";
    end;
    die_takes(p, w);
    sequencer[p].count := 0;
    sequencer[p].burst := w;
    if kind(p, w.position) = OP_WRITE then
      sequencer[p].state := SEQ_WRITE;
    else
      sequencer[p].state := SEQ_READ;
    end;
  end;

  rule "sequencer sends a data word to the die"
    sequencer[p].state = SEQ_WRITE & write_word_visible(p)
  ==>
  var w: write_word_t;
  begin
    pop_write_gearbox(p, w);
    if kind(p, w.position) != DATA then
      error "operation word taken as a data word";
    end;
    die_takes(p, w);
    sequencer[p].count := sequencer[p].count + 1;
    if sequencer[p].count = BURST then
      sequencer[p].state := SEQ_IDLE;
      sequencer[p].count := 0;
      undefine sequencer[p].burst;
    end;
  end;

  rule "sequencer writes a read word"
    sequencer[p].state = SEQ_READ
    & distance(read_gearbox[p].write, read_gearbox[p].read_seen) < DEPTH
  ==>
  var w: pointer_t;
  begin
    w := read_gearbox[p].write;
    assert isundefined(read_gearbox[p].entry[w % DEPTH].epoch) "read gearbox entry overwritten before it was taken";
    read_gearbox[p].entry[w % DEPTH].epoch := sequencer[p].burst.epoch;
    read_gearbox[p].entry[w % DEPTH].position := sequencer[p].burst.position;
    read_gearbox[p].entry[w % DEPTH].index := sequencer[p].count;
    read_gearbox[p].write := (w + 1) % (2 * DEPTH);
    sequencer[p].count := sequencer[p].count + 1;
    if sequencer[p].count = BURST then
      sequencer[p].state := SEQ_IDLE;
      sequencer[p].count := 0;
      undefine sequencer[p].burst;
    end;
  end;

end;

-- stack reset

rule "stack reset asserts"
  resets_left > 0
==>
begin
  resets_left := 0;
  stack_in_reset := true;
  for p: port_t do
    sequencer[p].state := SEQ_IDLE;
    sequencer[p].count := 0;
    undefine sequencer[p].burst;
    sequencer[p].request_seen := false;
    sequencer[p].ack := false;
    sequencer[p].level := true;
  end;
end;

-- the minimum reset length lets every port's core side see the level, and the
-- two edges of the reset synchronizer also clock the pointer synchronizers
rule "stack reset releases"
  stack_in_reset & (forall p: port_t do core[p].level_seen end)
==>
begin
  stack_in_reset := false;
  for p: port_t do
    write_gearbox[p].write_seen := write_gearbox[p].write;
    read_gearbox[p].read_seen := read_gearbox[p].read;
  end;
end;

rule "controller starts again once every port has finished"
  all_done()
==>
begin
  initialize();
end;

-- ownership and credits

invariant "write credits balance"
  forall p: port_t do
    controller[p].credits + (channel.valid & channel.port = p ? 1 : 0)
    + distance(write_gearbox[p].write, core[p].write_read_seen) = DEPTH
  end;

cover "stack reset in the middle of a write burst"
  stack_in_reset & ghost[WRITER].die_next = 1;

cover "parity error during a write burst"
  core[WRITER].flag & sequencer[WRITER].state = SEQ_WRITE;

cover "read burst waiting to commit when the stack resets"
  core[READER].commit_pending & sequencer[READER].level;

cover "both ports flush their write gearboxes"
  !stack_in_reset & sequencer[WRITER].level & sequencer[READER].level
  & write_word_visible(WRITER) & write_word_visible(READER);

cover "flags cleared before the sequencer acknowledged"
  exists p: port_t do !core[p].flag & core[p].request end;
