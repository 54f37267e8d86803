const
  SRAM_WORDS: 3;
  MAX_BURST: 2;
  READ_BUFFER: 2;
  COMMIT_DELAY: 2;
  DRAIN_LIMIT: 15;
  FULL_PORT: 0;
  OTHER_PORT: 1;

  -- commit the words up to the burst's last word, not up to the write pointer
  COMMIT_END_FIX: true;

type
  port_t: 0..1;
  offset_t: 0..SRAM_WORDS;
  length_t: 1..MAX_BURST;

  word_t: record
    index: 0..MAX_BURST - 1;
    last: boolean;
    corrupt: boolean;
  end;

  pending_t: record
    valid: boolean;
    burst_end: offset_t;
  end;

  -- SRAM words and pointers are kept relative to the read pointer, which
  -- removes the rotated copies of every state. word[0] is the next word to
  -- be read and written counts the words up to the write pointer.
  reassembly_t: record
    die_active: boolean;
    die_index: 0..MAX_BURST - 1;
    die_length: length_t;
    gearbox_valid: boolean;
    gearbox_word: word_t;
    word: array [0..SRAM_WORDS - 1] of word_t;
    written: offset_t;
    pending: array [1..COMMIT_DELAY] of pending_t;
    abort: boolean;
    read_mid_burst: boolean;
    read_index: 0..MAX_BURST - 1;
  end;

  -- committed counts the words from the read pointer up to the burst start
  port_state_t: record
    committed: offset_t;
    commit_valid: boolean;
    commit_words: offset_t;
    eligible: offset_t;
    credits: 0..READ_BUFFER;
    credit_input: boolean;
  end;

  reset_phase_t: enum { RUNNING, LEVEL_LATE, ABORTING };

var
  reassembly: reassembly_t;
  port: array [port_t] of port_state_t;
  grant_valid: boolean;
  grant_port: port_t;
  last_granted: port_t;
  ring_length: length_t;
  reset_phase: reset_phase_t;
  draining: boolean;
  drain_cycles: 0..DRAIN_LIMIT;

-- the controller keeps at most READ_BUFFER read credits at the bridge for
-- each port, which it can do because it sees every grant six cycles later
function credit_room(p: port_t): boolean;
begin
  return port[p].credits + (port[p].credit_input ? 1 : 0) < READ_BUFFER;
end;

function all_idle(): boolean;
begin
  return !reassembly.die_active & !reassembly.gearbox_valid & reassembly.written = 0
       & !grant_valid & forall p: port_t do
           port[p].committed = 0 & !port[p].commit_valid & port[p].eligible = 0
         end;
end;

function stack_side_empty(): boolean;
begin
  return !reassembly.die_active & !reassembly.gearbox_valid;
end;

-- checks at the SRAM read capture. the read register and the four stages
-- after it are plain registers, so the channel carries the same words in the
-- same order

procedure sram_reads(w: word_t);
begin
  assert !w.corrupt "word written at the reset edge was sent";
  if reassembly.read_mid_burst then
    assert w.index = reassembly.read_index + 1 "read words out of SRAM order";
  else
    assert w.index = 0 "burst sent from its middle";
  end;
  reassembly.read_index := w.index;
  reassembly.read_mid_burst := !w.last;
end;

startstate "after core reset"
begin
  undefine reassembly;
  reassembly.die_active := false;
  reassembly.gearbox_valid := false;
  reassembly.written := 0;
  for k: 1..COMMIT_DELAY do
    reassembly.pending[k].valid := false;
  end;
  reassembly.abort := false;
  reassembly.read_mid_burst := false;
  for p: port_t do
    port[p].committed := 0;
    port[p].commit_valid := false;
    port[p].commit_words := 0;
    port[p].eligible := 0;
    port[p].credits := 0;
    port[p].credit_input := false;
  end;
  grant_valid := false;
  undefine grant_port;
  last_granted := 1;
  ring_length := MAX_BURST;
  reset_phase := RUNNING;
  draining := false;
  drain_cycles := 0;
end;

-- one rising edge of the core clock. the parameters are the inputs of the
-- cycle, which are a word offered by the full port's read gearbox, a read
-- credit on the channel (one port at most), the burst length that the ring
-- holds after this edge, the stack reset and a commit of the other port
ruleset offer: boolean; credit: 0..2; new_length: length_t; event: 0..2;
        other_commit: 0..MAX_BURST do
  rule "core clock edge"
    (credit = 0 | credit_room(credit - 1))
    & (event = 0 | reset_phase = RUNNING
       | (reset_phase = ABORTING & event = 1 & stack_side_empty()))
    & (other_commit = 0
       | (reset_phase != ABORTING & !draining
          & port[OTHER_PORT].committed + other_commit <= SRAM_WORDS))
    & (!draining
       | ((credit != 0 | forall p: port_t do !credit_room(p) end)
          & offer & new_length = ring_length
          & (reset_phase = RUNNING -> event = 0)
          & (reset_phase = ABORTING & stack_side_empty() -> event = 1)))
  ==>
  var old: array [port_t] of port_state_t;
  var old_reassembly: reassembly_t;
  var old_grant_valid: boolean;
  var old_grant_port: port_t;
  var chosen: 0..2;
  var capture: 0..1;
  var burst_end: offset_t;
  var reset_edge: boolean;
  begin
    old := port;
    old_reassembly := reassembly;
    old_grant_valid := grant_valid;
    if grant_valid then
      old_grant_port := grant_port;
    end;

    -- registered grant
    chosen := 0;
    for p: port_t do
      if old[p].eligible > 0 & old[p].credits > 0
         & (chosen = 0 | p != last_granted) then
        chosen := p + 1;
      end;
    end;
    grant_valid := chosen != 0;
    undefine grant_port;
    if chosen != 0 then
      grant_port := chosen - 1;
      last_granted := chosen - 1;
    end;
    for p: port_t do
      port[p].eligible := old[p].eligible
                        + (old[p].commit_valid ? old[p].commit_words : 0)
                        - (chosen = p + 1 ? 1 : 0);
      port[p].credits := old[p].credits + (old[p].credit_input ? 1 : 0)
                       - (chosen = p + 1 ? 1 : 0);
      port[p].credit_input := credit = p + 1;
    end;

    -- other port as the scheduler sees it
    capture := (old_grant_valid & old_grant_port = OTHER_PORT ? 1 : 0);
    if capture = 1 then
      assert old[OTHER_PORT].committed > 0 "SRAM read of a word not committed";
    end;
    port[OTHER_PORT].committed := old[OTHER_PORT].committed - capture + other_commit;
    port[OTHER_PORT].commit_valid := other_commit > 0;
    port[OTHER_PORT].commit_words := other_commit;

    -- full port read capture and write side
    capture := (old_grant_valid & old_grant_port = FULL_PORT ? 1 : 0);
    if capture = 1 then
      assert old[FULL_PORT].committed > 0 "SRAM read of a word not committed";
      assert !isundefined(old_reassembly.word[0].index) "SRAM read of a word never written";
      sram_reads(old_reassembly.word[0]);
      for i: 0..SRAM_WORDS - 2 do
        reassembly.word[i] := old_reassembly.word[i + 1];
      end;
      undefine reassembly.word[SRAM_WORDS - 1];
    end;

    port[FULL_PORT].commit_valid := false;
    port[FULL_PORT].commit_words := 0;
    port[FULL_PORT].committed := old[FULL_PORT].committed - capture;
    if old_reassembly.abort then
      reassembly.written := port[FULL_PORT].committed;
      for i: 0..SRAM_WORDS - 1 do
        if i >= reassembly.written then
          undefine reassembly.word[i];
        end;
      end;
      for k: 1..COMMIT_DELAY do
        undefine reassembly.pending[k];
        reassembly.pending[k].valid := false;
      end;
      reassembly.gearbox_valid := false;
      undefine reassembly.gearbox_word;
    else
      if old_reassembly.pending[COMMIT_DELAY].valid then
        burst_end := (COMMIT_END_FIX ? old_reassembly.pending[COMMIT_DELAY].burst_end
                                     : old_reassembly.written);
        port[FULL_PORT].commit_valid := true;
        port[FULL_PORT].commit_words := burst_end - old[FULL_PORT].committed;
        port[FULL_PORT].committed := burst_end - capture;
      end;
      for k := COMMIT_DELAY to 2 by -1 do
        reassembly.pending[k] := old_reassembly.pending[k - 1];
        if reassembly.pending[k].valid then
          reassembly.pending[k].burst_end := reassembly.pending[k].burst_end - capture;
        end;
      end;
      undefine reassembly.pending[1];
      reassembly.pending[1].valid := false;

      reassembly.written := old_reassembly.written - capture;
      if old_reassembly.gearbox_valid & old_reassembly.written < SRAM_WORDS then
        assert !(capture = 1 & old_reassembly.written % SRAM_WORDS = 0)
               "SRAM write and read of one address at one edge";
        reassembly.word[reassembly.written] := old_reassembly.gearbox_word;
        reassembly.written := reassembly.written + 1;
        if old_reassembly.gearbox_word.last then
          reassembly.pending[1].valid := true;
          reassembly.pending[1].burst_end := reassembly.written;
        end;
        reassembly.gearbox_valid := false;
        undefine reassembly.gearbox_word;
      end;
    end;

    -- die and read gearbox output register. the die latches the ring's burst
    -- length when a burst starts
    reset_edge := event != 0 & reset_phase = RUNNING;
    if offer & !reassembly.gearbox_valid then
      if !reassembly.die_active & !draining & reset_phase = RUNNING & !reset_edge then
        reassembly.die_active := true;
        reassembly.die_index := 0;
        reassembly.die_length := ring_length;
      end;
      if reassembly.die_active then
        reassembly.gearbox_valid := true;
        reassembly.gearbox_word.index := reassembly.die_index;
        reassembly.gearbox_word.last := reassembly.die_index = reassembly.die_length - 1;
        reassembly.gearbox_word.corrupt := reset_edge;
        if reassembly.die_index = reassembly.die_length - 1 then
          reassembly.die_active := false;
          undefine reassembly.die_index;
          undefine reassembly.die_length;
        else
          reassembly.die_index := reassembly.die_index + 1;
        end;
      end;
    end;
    if reset_edge then
      reassembly.die_active := false;
      undefine reassembly.die_index;
      undefine reassembly.die_length;
    end;
    ring_length := new_length;

    -- the core may see the stack reset level one cycle after the word written
    -- at the reset edge, and the level falls once the stack side is empty
    if reset_edge then
      if event = 1 then
        reset_phase := ABORTING;
        reassembly.abort := true;
      else
        reset_phase := LEVEL_LATE;
      end;
    elsif reset_phase = LEVEL_LATE then
      reset_phase := ABORTING;
      reassembly.abort := true;
    elsif reset_phase = ABORTING & event = 1 then
      reset_phase := RUNNING;
      reassembly.abort := false;
    end;

    if draining then
      if all_idle() then
        draining := false;
        drain_cycles := 0;
      else
        assert drain_cycles < DRAIN_LIMIT "a port did not drain once the inputs stopped";
        drain_cycles := drain_cycles + 1;
      end;
    end;
  end;
end;

rule "controller stops sending new work"
  !draining
==>
begin
  draining := true;
  drain_cycles := 0;
end;


invariant "eligible count equals committed words not yet granted"
  forall p: port_t do
    port[p].eligible + (port[p].commit_valid ? port[p].commit_words : 0)
    + (grant_valid & grant_port = p ? 1 : 0) = port[p].committed
  end;

invariant "committed words end with a burst's last word"
  port[FULL_PORT].committed <= reassembly.written
  & (port[FULL_PORT].committed = 0
     | reassembly.word[port[FULL_PORT].committed - 1].last);

cover "two ports commit in one cycle"
  port[0].commit_valid & port[1].commit_valid;

cover "grant and read credit for one port in one cycle"
  exists p: port_t do grant_valid & grant_port = p & port[p].credit_input end;

cover "ring length changed during a burst"
  reassembly.die_active & reassembly.die_length != ring_length;

cover "burst taken while the previous one waits to commit"
  reassembly.pending[1].valid & reassembly.gearbox_valid;

cover "stack reset level arrives after the reset edge word"
  reset_phase = LEVEL_LATE & reassembly.gearbox_valid;
