package nbr_ref_pkg;

  localparam int PORTS = 8;
  localparam int FRAME_BITS = 393;
  localparam int CONFIG_BITS = 146;
  localparam int RB_GUARD = 8;

  // no latency from a burst's last strobe to its commit is specified; a burst that ended
  // earlier than this before a stack reset or a parity abort must be committed, and a later
  // one may be discarded
  localparam realtime COMMIT_WINDOW = 8 * 30.3 + 10 * 12.5;

  // an aborted operation may still reach the die for this long after the word with the
  // parity error was sent, to cover the deframe, the crossing to the stack and the current byte
  localparam realtime ABORT_REACH = 200.0;

  // the first word of a read burst has surely reached the core once the stack clock has made
  // 4 edges after the word's fourth strobe in cycle t (byte on dq_in in t + 2, input register at
  // edge t + 3, gearbox write at edge t + 4) and 4 core cycles have then passed for the two
  // synchronizer edges of the write pointer and the output register. a burst aborted later than
  // that must be counted in aborted_bursts, one with fewer than 4 strobes must not, and any other
  // may be.
  localparam int WORD_STACK_EDGES = 4;
  localparam int WORD_CORE_CYCLES = 4;

  // reset_flag also reads 1 while a port with clear flags still drops words, and no cycle is given for
  // the end of that. it is held as a window. the port surely drops until its stack has made 4 edges
  // after the pin rose and 2 edges after the acknowledging load, since the sequencer sees the request
  // fall through two synchronizer stages. it surely stops once the stack is flushed and has then made
  // the gearbox depth plus DROP_STACK_EDGES edges after the core took the update (at most UPDATE_TAKE
  // after the load): a discard of every entry, 3 edges for the request, 3 for the read pointer and the
  // acknowledge register, with margin. DROP_SETTLE covers the acknowledge synchronizer, the flag
  // register and the 4 ring cycles of the status synchronizers.
  localparam int DROP_MIN_EDGES = 2;
  localparam int DROP_STACK_EDGES = 12;
  localparam realtime UPDATE_TAKE = 600.0;
  localparam realtime DROP_SETTLE = 600.0;

  typedef enum int {
    CYCLE_IDLE,
    CYCLE_PAUSE,
    CYCLE_COMMAND,
    CYCLE_ADDRESS,
    CYCLE_WRITE,
    CYCLE_READ,
    CYCLE_ILLEGAL
  } cycle_kind_e;

  typedef enum int {OP_NOP, OP_COMMAND, OP_WRITE, OP_READ} op_kind_e;

  typedef enum int {OP_QUEUED, OP_SENT, OP_RUNNING, OP_DIE_DONE, OP_DONE, OP_DEAD} op_state_e;

  typedef enum int {BURST_FILLING, BURST_COMPLETE} burst_state_e;

  function automatic logic [3:0] odd_parity(logic [31:0] data);
    logic [3:0] parity;
    for (int i = 0; i < 4; i++) parity[i] = ~(^data[8*i +: 8]);
    return parity;
  endfunction

  // die read data: a hash of the port and the die's own strobe count
  function automatic logic [7:0] die_read_byte(int port, longint index);
    logic [31:0] x;
    x = 32'(index) * 32'h9E3779B1 + 32'(port + 1) * 32'h85EBCA77;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B3C6D;
    x = x ^ (x >> 12);
    x = x * 32'h297A2D39;
    x = x ^ (x >> 15);
    return x[7:0];
  endfunction

  function automatic int effective_length(int raw);
    if (raw < 16) return 16;
    if (raw > 512) return 512;
    return raw;
  endfunction

  function automatic int stack_of(int port);
    return port / 4;
  endfunction

  function automatic string cycle_name(cycle_kind_e kind);
    case (kind)
      CYCLE_IDLE: return "idle";
      CYCLE_PAUSE: return "pause";
      CYCLE_COMMAND: return "command";
      CYCLE_ADDRESS: return "address";
      CYCLE_WRITE: return "write data";
      CYCLE_READ: return "read strobe";
      default: return "illegal";
    endcase
  endfunction

  // a count modulo 2**bits lies in [lo, hi] of the unwrapped count
  function automatic bit count_in_range(int value, longint lo, longint hi, int bits);
    longint modulus = longint'(1) << bits;
    if (hi - lo + 1 >= modulus) return 1;
    for (longint x = lo; x <= hi; x++) begin
      if (x % modulus == value) return 1;
    end
    return 0;
  endfunction

  // ring configuration
  class nbr_config;
    int burst_length[PORTS];
    int weight[PORTS];
    int event_ack[PORTS];
    bit stka_stop;
    bit stkb_stop;

    function new();
      set_defaults();
    endfunction

    function void set_defaults();
      for (int p = 0; p < PORTS; p++) begin
        burst_length[p] = 512;
        weight[p] = 1;
        event_ack[p] = 0;
      end
      stka_stop = 0;
      stkb_stop = 0;
    endfunction

    function logic [CONFIG_BITS-1:0] pack();
      logic [CONFIG_BITS-1:0] bits;
      bits = '0;
      for (int p = 0; p < PORTS; p++) begin
        bits[18*p +: 10] = 10'(burst_length[p]);
        bits[18*p+10 +: 4] = 4'(weight[p]);
        bits[18*p+14 +: 4] = 4'(event_ack[p]);
      end
      bits[144] = stka_stop;
      bits[145] = stkb_stop;
      return bits;
    endfunction

    function void unpack(logic [CONFIG_BITS-1:0] bits);
      for (int p = 0; p < PORTS; p++) begin
        burst_length[p] = int'(bits[18*p +: 10]);
        weight[p] = int'(bits[18*p+10 +: 4]);
        event_ack[p] = int'(bits[18*p+14 +: 4]);
      end
      stka_stop = bits[144];
      stkb_stop = bits[145];
    endfunction

    function nbr_config clone();
      nbr_config copy = new();
      copy.unpack(pack());
      return copy;
    endfunction

    function bit stop(int which);
      return which == 0 ? stka_stop : stkb_stop;
    endfunction
  endclass

  // ring status section
  class nbr_status;
    bit reset_flag[PORTS];
    bit error_flag[PORTS];
    int event_number[PORTS];
    int aborted_bursts[PORTS];
    int dropped_words[PORTS];
    int parity_errors[PORTS];
    bit in_reset[2];
    bit quiescent[2];
    bit core_update_pending;
    bit stack_update_pending[2];

    function void unpack(logic [FRAME_BITS-1:0] frame);
      for (int p = 0; p < PORTS; p++) begin
        int s = 146 + 30 * p;
        reset_flag[p] = frame[s];
        error_flag[p] = frame[s+1];
        event_number[p] = int'(frame[s+2 +: 4]);
        aborted_bursts[p] = int'(frame[s+6 +: 8]);
        dropped_words[p] = int'(frame[s+14 +: 8]);
        parity_errors[p] = int'(frame[s+22 +: 8]);
      end
      in_reset[0] = frame[386];
      quiescent[0] = frame[387];
      in_reset[1] = frame[388];
      quiescent[1] = frame[389];
      core_update_pending = frame[390];
      stack_update_pending[0] = frame[391];
      stack_update_pending[1] = frame[392];
    endfunction

    function string port_text(int p);
      return $sformatf("port %0d reset_flag %0d error_flag %0d event_number %0d aborted %0d dropped %0d parity %0d",
                       p, reset_flag[p], error_flag[p], event_number[p], aborted_bursts[p],
                       dropped_words[p], parity_errors[p]);
    endfunction
  endclass

  // what the model expects of the status at one moment
  class nbr_prediction;
    realtime time_taken;
    // 0 or 1, or 2 where either may be read
    int reset_flag[PORTS];
    bit error_flag[PORTS];
    longint event_count[PORTS];
    longint parity_count[PORTS];
    longint dropped_lo[PORTS];
    longint dropped_hi[PORTS];
    longint aborted_lo[PORTS];
    longint aborted_hi[PORTS];
    bit core_in_reset;
  endclass

  // one operation as the controller sends it
  class nbr_op;
    int port;
    int serial;
    op_kind_e kind;
    int length;
    logic [31:0] words[$];
    int cycles_seen;
    op_state_e state;
    realtime sent_time;
    realtime data_sent_time;
    realtime first_cycle_time;
    realtime last_cycle_time;
    longint first_cycle_number;
    longint last_cycle_number;
    int words_sent;
    int reissue_count;

    function int total_cycles();
      case (kind)
        OP_COMMAND: return int'(words[0][28:27]);
        OP_WRITE, OP_READ: return 4 * length;
        default: return 0;
      endcase
    endfunction

    function cycle_kind_e cycle_kind(int index);
      case (kind)
        OP_COMMAND: return words[0][24 + index] ? CYCLE_ADDRESS : CYCLE_COMMAND;
        OP_WRITE: return CYCLE_WRITE;
        OP_READ: return CYCLE_READ;
        default: return CYCLE_ILLEGAL;
      endcase
    endfunction

    function logic [7:0] cycle_byte(int index);
      case (kind)
        OP_COMMAND: return words[0][8*index +: 8];
        OP_WRITE: return words[1 + index / 4][8*(index % 4) +: 8];
        default: return 8'h00;
      endcase
    endfunction

    function bit is_burst();
      return kind == OP_WRITE || kind == OP_READ;
    endfunction

    function string name();
      string kinds[4] = '{"nop", "command", "write burst", "read burst"};
      return $sformatf("%s #%0d of port %0d", kinds[kind], serial, port);
    endfunction
  endclass

  // a read burst as the die returned it
  class nbr_burst;
    nbr_op op;
    int port;
    int length;
    logic [7:0] bytes[$];
    burst_state_e state;
    realtime complete_time;
    bit discardable;
    int words_sent;
    longint fourth_strobe_cycle = -1;
    realtime gathered_time = -1.0;

    function logic [31:0] word(int index);
      return {bytes[4*index+3], bytes[4*index+2], bytes[4*index+1], bytes[4*index]};
    endfunction
  endclass

  // what each update domain was doing at a ring load
  class nbr_domains;
    realtime time_taken;
    bit available[3];
    realtime available_since[3];
    realtime unavailable_since[3];
    realtime flushed_since[2];
    realtime possibly_flushed_since[2];
    realtime reset_since[2];
  endclass

  class nbr_ref_model;
    int depth;
    int errors;
    int error_prints = 40;

    // die side
    nbr_op live[PORTS][$];
    nbr_op dead[PORTS][$];
    realtime kill_at[PORTS];
    longint cycle_number[PORTS];
    bit metrics_on[PORTS];
    longint pause_cycles[PORTS];
    longint gap_cycles[PORTS];
    nbr_op previous_burst[PORTS];
    longint die_bytes_written[PORTS];
    longint die_strobes[PORTS];

    // channel side
    nbr_burst bursts[PORTS][$];
    longint words_received[PORTS];
    longint bursts_received[PORTS];
    longint bursts_discarded[PORTS];
    int word_errors;
    realtime last_word_time[PORTS];

    // status
    bit core_in_reset;
    bit stack_in_reset[2];
    bit reset_flag[PORTS];
    bit error_flag[PORTS];
    longint event_count[PORTS];
    longint parity_count[PORTS];
    longint dropped_lo[PORTS];
    longint dropped_hi[PORTS];
    longint aborted_lo[PORTS];
    longint aborted_hi[PORTS];
    bit accepting[PORTS];
    realtime recent_sends[PORTS][$];
    realtime core_period = 12.5;
    int serial;
    realtime event_time[PORTS];
    realtime abort_time[PORTS];
    int trace_port = -1;
    realtime last_send[PORTS];
    nbr_op last_finished[PORTS];
    realtime nop_times[PORTS][$];
    longint last_strobe_cycle[PORTS];
    longint ce_violations;
    bit checked;
    bit flag_uncertain[PORTS];
    int die_mismatches;

    // the ring keeps event numbers across a core reset, but an event in the last ring cycles before it
    // may never reach the number that it keeps. such a port's number is taken from the next status.
    bit number_uncertain[PORTS];
    longint adopted_change[PORTS];
    realtime adopted_time[PORTS];
    realtime core_reset_time = -1.0e9;
    realtime core_release_time = -1.0e9;
    realtime ring_reset_time = -1.0e9;

    // event_ack of the last update the core took, and the latest that the ring holds
    int ack_last[PORTS];
    bit ack_valid;
    bit ack_unresolved[PORTS];
    int ring_ack[PORTS];

    // words still dropped after the flags clear
    bit draining[PORTS];
    realtime flags_clear_time[PORTS];
    int drain_edges[PORTS];
    int drain_late_edges[PORTS];
    realtime drain_end[PORTS];
    bit stack_possibly_flushed[2];

    // update domains: 0 core, 1 stack A, 2 stack B
    bit available[3];
    realtime available_since[3];
    realtime unavailable_since[3];
    realtime flushed_since[2];
    realtime possibly_flushed_since[2];
    realtime reset_since[2];
    bit strobes_forbidden[2];
    realtime cycle_times[PORTS][8];
    bit next_available[PORTS];
    longint ce_gap_checks;
    longint prompt_checks;

    // stop requests as loaded, and stack cycles left until a release has surely been taken
    bit stop_set[2];
    int stop_loads[2];
    int stop_settle[2];

    // update intervals between loads, for the update_pending that the next load captures
    realtime update_time;
    realtime best_stretch[3];
    bit seen_available[3];
    bit surely_taken[3];
    bit possibly_taken[3];
    nbr_domains domains_at_load;
    nbr_domains domains_before;
    nbr_config config_at_load;
    nbr_config config_before;
    realtime load_time;
    realtime previous_load_time;

    function new();
      for (int p = 0; p < PORTS; p++) begin
        kill_at[p] = -1.0;
        metrics_on[p] = 1;
        accepting[p] = 0;
        last_word_time[p] = 0.0;
      end
      core_in_reset = 1;
      for (int d = 0; d < 3; d++) begin
        available[d] = 0;
        available_since[d] = -1.0;
        unavailable_since[d] = 0.0;
      end
      for (int s = 0; s < 2; s++) begin
        flushed_since[s] = -1.0;
        possibly_flushed_since[s] = -1.0;
        reset_since[s] = 0.0;
      end
      config_at_load = new();
      config_before = new();
    endfunction

    function void fail(string text);
      errors++;
      if (error_prints > 0) begin
        error_prints--;
        $display("BENCH FAIL %0.1f ns: %s", $realtime, text);
      end
    endfunction

    function void note(string text);
      $display("%0.1f ns: %s", $realtime, text);
    endfunction

    // operations
    function nbr_op new_op(int port, op_kind_e kind);
      nbr_op op = new();
      op.port = port;
      op.kind = kind;
      op.serial = serial++;
      op.state = OP_QUEUED;
      op.first_cycle_number = -1;
      return op;
    endfunction

    function nbr_op make_read(int port, int length);
      nbr_op op = new_op(port, OP_READ);
      op.length = length;
      op.words.push_back({3'd3, 29'($urandom)});
      return op;
    endfunction

    function nbr_op make_write(int port, int length);
      nbr_op op = new_op(port, OP_WRITE);
      op.length = length;
      op.words.push_back({3'd2, 29'($urandom)});
      for (int i = 0; i < length; i++) op.words.push_back($urandom);
      return op;
    endfunction

    // bytes[i] goes out in cycle i, an address cycle where address_mask[i] is set
    function nbr_op make_command(int port, int count, logic [2:0] address_mask, logic [23:0] bytes);
      nbr_op op = new_op(port, count == 0 ? OP_NOP : OP_COMMAND);
      logic [23:0] value = 24'($urandom);
      for (int i = 0; i < count; i++) value[8*i +: 8] = bytes[8*i +: 8];
      op.words.push_back({3'd1, 2'(count), address_mask, value});
      return op;
    endfunction

    function nbr_op make_nop(int port);
      nbr_op op = new_op(port, OP_NOP);
      logic [2:0] opcode;
      int pick = $urandom_range(0, 4);
      opcode = pick == 0 ? 3'd0 : 3'(pick + 3);
      op.words.push_back({opcode, 29'($urandom)});
      return op;
    endfunction

    function nbr_op reissue(nbr_op old);
      nbr_op op = new_op(old.port, old.kind);
      op.length = old.length;
      op.words = old.words;
      op.reissue_count = old.reissue_count + 1;
      return op;
    endfunction

    // a word leaves the controller
    function void word_sent(nbr_op op, int index, bit bad_parity, realtime now);
      int port = op.port;
      recent_sends[port].push_back(now);
      last_send[port] = now;
      while (recent_sends[port].size() > 16) void'(recent_sends[port].pop_front());
      if (index == 0) op.sent_time = now;
      if (port == trace_port && index == 0)
        note($sformatf("trace: %s sent%s%s", op.name(), bad_parity ? " with a parity error" : "",
                       accepting[port] ? "" : " to a port that drops it"));
      if (index == 1) op.data_sent_time = now;
      op.words_sent = index + 1;
      if (core_in_reset) begin
        op.state = OP_DEAD;
        return;
      end
      if (bad_parity) begin
        settle_step(port, now);
        parity_count[port]++;
        event_count[port]++;
        event_time[port] = now;
        error_flag[port] = 1;
        start_drain(port);
        if (accepting[port]) begin
          accepting[port] = 0;
          kill_at[port] = now + ABORT_REACH;
          abort_time[port] = now;
        end
        if (op.state == OP_QUEUED) begin
          op.state = OP_DEAD;
          dead[port].push_back(op);
        end
        return;
      end
      if (!accepting[port]) begin
        dropped_hi[port]++;
        dropped_lo[port]++;
        if (op.state == OP_QUEUED) begin
          op.state = OP_DEAD;
          dead[port].push_back(op);
        end
        return;
      end
      if (index == 0) begin
        if (op.kind == OP_NOP) begin
          op.state = OP_DONE;
          nop_times[port].push_back(now);
          if (nop_times[port].size() > 4) void'(nop_times[port].pop_front());
        end else begin
          op.state = OP_SENT;
          live[port].push_back(op);
        end
      end
    endfunction

    // a word that the bench forced onto the channel for a port that must drop it
    function void forced_drop(int port);
      dropped_lo[port]++;
      dropped_hi[port]++;
    endfunction

    // an event ends every operation that the port had been sent
    function void kill_live(int port, realtime now);
      nbr_op op;
      if (kill_at[port] >= 0) now = abort_time[port];
      kill_at[port] = -1.0;
      for (int i = 0; i < live[port].size(); i++) begin
        op = live[port][i];
        op.state = OP_DEAD;
        dead[port].push_back(op);
      end
      live[port].delete();
      for (int i = bursts[port].size() - 1; i >= 0; i--) begin
        nbr_burst burst = bursts[port][i];
        if (burst.state == BURST_FILLING) begin
          bit surely = burst.gathered_time >= 0 && burst.gathered_time + WORD_CORE_CYCLES * core_period <= now;
          string count = "may count";
          if (surely) count = "counts";
          else if (burst.bytes.size() < 4) count = "no count";
          note($sformatf("port %0d: %s aborted after %0d of %0d strobes, %s", port, burst.op.name(), burst.bytes.size(),
                         4 * burst.length, count));
          if (burst.bytes.size() >= 4) aborted_hi[port]++;
          if (surely) aborted_lo[port]++;
          bursts[port].delete(i);
          if (burst.op.state != OP_DEAD) begin
            burst.op.state = OP_DEAD;
            dead[port].push_back(burst.op);
          end
        end else if (burst.words_sent == 0 && !burst.discardable && burst.complete_time > now - COMMIT_WINDOW) begin
          burst.discardable = 1;
          aborted_hi[port]++;
        end
      end
    endfunction

    function void start_drain(int port);
      draining[port] = 1;
      drain_edges[port] = 0;
      drain_late_edges[port] = 0;
      drain_end[port] = -1.0;
    endfunction

    // one edge of a running stack clock; flushed once the flush may be over
    function void drain_edge(int stack, bit flushed, realtime now);
      stack_possibly_flushed[stack] = flushed;
      for (int p = 4 * stack; p < 4 * stack + 4; p++) begin
        if (!draining[p] || reset_flag[p] || error_flag[p] || core_in_reset) continue;
        if (!flushed) begin
          drain_edges[p] = 0;
          continue;
        end
        drain_edges[p]++;
        if (stack_in_reset[stack] || now < flags_clear_time[p] + UPDATE_TAKE) continue;
        drain_late_edges[p]++;
        if (drain_late_edges[p] == depth + DROP_STACK_EDGES) drain_end[p] = now;
      end
    endfunction

    // the stack pin or the core reset: the flush starts again
    function void drain_restart(int stack);
      stack_possibly_flushed[stack] = 0;
      for (int p = 4 * stack; p < 4 * stack + 4; p++) begin
        if (!draining[p]) continue;
        drain_edges[p] = 0;
        drain_late_edges[p] = 0;
        drain_end[p] = -1.0;
      end
    endfunction

    // reset_flag as the status shows it: 0, 1, or 2 where the drop may or may not be over
    function int status_reset_flag(int port, realtime now);
      if (reset_flag[port]) return 1;
      if (error_flag[port] || !draining[port]) return 0;
      if (!stack_possibly_flushed[stack_of(port)] || drain_edges[port] < DROP_MIN_EDGES) return 1;
      if (drain_end[port] >= 0 && now >= drain_end[port] + DROP_SETTLE) return 0;
      return 2;
    endfunction

    // the port surely drops words or shows reset_flag
    function bit surely_draining(int port);
      return status_reset_flag(port, $realtime) == 1;
    endfunction

    function void stack_reset(int which, realtime now);
      stack_in_reset[which] = 1;
      if (core_in_reset) return;
      for (int p = 4 * which; p < 4 * which + 4; p++) begin
        settle_step(p, now);
        event_count[p]++;
        event_time[p] = now;
        reset_flag[p] = 1;
        start_drain(p);
        // words sent just before the reset may be dropped instead of flushed
        foreach (recent_sends[p][i]) begin
          if (recent_sends[p][i] > now - 6 * core_period && accepting[p]) dropped_hi[p]++;
        end
        accepting[p] = 0;
        kill_live(p, now);
      end
    endfunction

    // the stack has left reset and flushed; ports without a flag take words again
    function void stack_flushed(int which);
      stack_in_reset[which] = 0;
      if (core_in_reset) return;
      for (int p = 4 * which; p < 4 * which + 4; p++) begin
        if (!reset_flag[p] && !error_flag[p] && kill_at[p] < 0) accepting[p] = 1;
      end
    endfunction

    function void core_reset();
      core_in_reset = 1;
      ack_valid = 0;
      core_reset_time = $realtime;
      for (int p = 0; p < PORTS; p++) begin
        if (event_time[p] > $realtime - 800.0) number_uncertain[p] = 1;
      end
      for (int d = 0; d < 3; d++) copy_lost(d, $realtime);
      for (int p = 0; p < PORTS; p++) begin
        foreach (live[p][i]) live[p][i].state = OP_DEAD;
        live[p].delete();
        dead[p].delete();
        bursts[p].delete();
        kill_at[p] = -1.0;
        reset_flag[p] = 0;
        error_flag[p] = 0;
        ack_unresolved[p] = 0;
        parity_count[p] = 0;
        dropped_lo[p] = 0;
        dropped_hi[p] = 0;
        aborted_lo[p] = 0;
        aborted_hi[p] = 0;
        accepting[p] = 0;
        previous_burst[p] = null;
        draining[p] = 0;
      end
    endfunction

    // the stack levels stay high in the core until the flush after the core reset, so every port drains.
    // the ring sends its configuration again, which the core takes as its first update.
    // core and ring resets that overlap, as at power-up, start every event number at 0
    function void numbers_cleared();
      for (int p = 0; p < PORTS; p++) begin
        event_count[p] = 0;
        number_uncertain[p] = 0;
      end
    endfunction

    function void core_release();
      core_in_reset = 0;
      core_release_time = $realtime;
      ack_valid = 1;
      for (int p = 0; p < PORTS; p++) begin
        ack_last[p] = ring_ack[p];
        accepting[p] = !stack_in_reset[stack_of(p)];
        start_drain(p);
        flags_clear_time[p] = $realtime;
      end
    endfunction

    function bit in_burst(int port, int margin);
      nbr_op op;
      if (live[port].size() == 0) return 0;
      op = live[port][0];
      return op.state == OP_RUNNING && op.is_burst() && op.cycles_seen > 0 &&
             op.cycles_seen < op.total_cycles() - margin;
    endfunction

    // the core takes an update with these acknowledges. only an event_ack that differs from the last
    // one taken can clear the flags.
    function void acknowledge(int port, int ack, realtime now);
      bit changed;
      flag_uncertain[port] = number_uncertain[port] && (reset_flag[port] || error_flag[port]);
      if (core_in_reset) return;
      // an acknowledge next to its event was taken after it, so the flags are clear by now
      if (ack_unresolved[port]) begin
        ack_unresolved[port] = 0;
        if (4'(event_count[port]) == 4'(ack_last[port])) clear_flags(port, now);
      end
      settle_step(port, now);
      changed = ack_valid && 4'(ack) != 4'(ack_last[port]);
      ack_last[port] = int'(4'(ack));
      ack_valid = 1;
      if (changed && 4'(event_count[port]) == 4'(ack) && (reset_flag[port] || error_flag[port])) begin
        if (event_time[port] > now - 1000.0) begin
          flag_uncertain[port] = 1;
          ack_unresolved[port] = 1;
          return;
        end
        clear_flags(port, now);
      end
    endfunction

    function void clear_flags(int port, realtime now);
      reset_flag[port] = 0;
      error_flag[port] = 0;
      flags_clear_time[port] = now;
      drain_edges[port] = 0;
      drain_late_edges[port] = 0;
      drain_end[port] = -1.0;
    endfunction

    // a blocked port's event_number steps past the last event_ack in a core cycle without an event
    function void settle_step(int port, realtime now);
      if (core_in_reset || !ack_valid || ack_unresolved[port] || !(reset_flag[port] || error_flag[port])) return;
      if (4'(event_count[port]) != 4'(ack_last[port]) || now - event_time[port] < 1.5 * core_period) return;
      event_count[port]++;
    endfunction

    // the event_number that a status read now shows once it has settled
    function longint event_number(int port);
      settle_step(port, $realtime);
      return event_count[port];
    endfunction

    // the controller has confirmed the flags are clear and the stack is flushed
    function void resume(int port);
      if (!reset_flag[port] && !error_flag[port] && !core_in_reset && !stack_in_reset[stack_of(port)] &&
          !surely_draining(port))
        accepting[port] = 1;
      else
        fail($sformatf("port %0d resumed while its flags are set, its stack is in reset or it still drops words", port));
    endfunction

    // die side, once in every stack cycle of a port
    function void die_cycle(int port, cycle_kind_e kind, logic [7:0] value, realtime now);
      nbr_op op;
      bit available_before;
      cycle_number[port]++;
      cycle_times[port][cycle_number[port] % 8] = now;
      if (port % 4 == 0 && stop_settle[stack_of(port)] > 0) stop_settle[stack_of(port)]--;
      available_before = next_available[port];
      next_available[port] = 0;
      if (available_before && kind == CYCLE_IDLE)
        fail($sformatf("port %0d: ce_n rose after %s although the next operation word was waiting", port,
                       previous_op_name(port)));
      if (bursts[port].size() > 0) begin
        nbr_burst newest = bursts[port][bursts[port].size() - 1];
        if (newest.state == BURST_FILLING && newest.gathered_time < 0 && newest.fourth_strobe_cycle >= 0 &&
            cycle_number[port] >= newest.fourth_strobe_cycle + WORD_STACK_EDGES)
          newest.gathered_time = now;
      end
      if (kill_at[port] >= 0 && now > kill_at[port]) kill_live(port, now);
      if (kind == CYCLE_IDLE || kind == CYCLE_PAUSE) begin
        if (live[port].size() > 0) begin
          op = live[port][0];
          if (op.state == OP_RUNNING && op.is_burst() && metrics_on[port]) pause_cycles[port]++;
          if (op.state == OP_RUNNING && kind == CYCLE_IDLE && kill_at[port] < 0) begin
            ce_violations++;
            fail($sformatf("port %0d: ce_n high inside %s after %0d of its cycles", port, op.name(), op.cycles_seen));
          end
        end else if (kind == CYCLE_PAUSE) begin
          ce_violations++;
          if (ce_violations < 5)
            fail($sformatf("port %0d: ce_n low with no operation word sent, %0d cycles after the last strobe", port,
                           cycle_number[port] - last_strobe_cycle[port]));
        end
        return;
      end
      last_strobe_cycle[port] = cycle_number[port];
      if (strobes_forbidden[stack_of(port)])
        fail($sformatf("port %0d: %s cycle while its stack reports quiescent on a stop request", port,
                       cycle_name(kind)));
      if (live[port].size() == 0) begin
        fail($sformatf("port %0d: %s cycle (byte %02h) with no operation pending", port, cycle_name(kind), value));
        return;
      end
      op = live[port][0];
      if (kind != op.cycle_kind(op.cycles_seen) ||
          (kind != CYCLE_READ && value !== op.cycle_byte(op.cycles_seen))) begin
        fail($sformatf("port %0d: %s cycle %0d of %s: die saw %s with byte %02h, expected %s with byte %02h",
                       port, op.cycles_seen == 0 ? "first" : "later", op.cycles_seen, op.name(),
                       cycle_name(kind), value, cycle_name(op.cycle_kind(op.cycles_seen)),
                       op.cycle_byte(op.cycles_seen)));
        die_mismatches++;
        kill_live(port, now);
        return;
      end
      if (port == trace_port && (op.cycles_seen == 0 || op.cycles_seen == op.total_cycles() - 1))
        note($sformatf("trace: %s %s cycle %0d of %0d", op.name(), cycle_name(kind), op.cycles_seen,
                       op.total_cycles()));
      if (op.cycles_seen == 0) begin
        op.state = OP_RUNNING;
        op.first_cycle_time = now;
        op.first_cycle_number = cycle_number[port];
        if (op.is_burst()) stream_gap(port, op);
        if (op.kind == OP_READ) begin
          nbr_burst burst = new();
          burst.op = op;
          burst.port = port;
          burst.length = op.length;
          burst.state = BURST_FILLING;
          bursts[port].push_back(burst);
        end
      end
      if (kind == CYCLE_READ) begin
        nbr_burst newest = bursts[port][bursts[port].size() - 1];
        newest.bytes.push_back(value);
        if (newest.bytes.size() == 4) newest.fourth_strobe_cycle = cycle_number[port];
        die_strobes[port]++;
      end
      if (kind == CYCLE_WRITE) die_bytes_written[port]++;
      op.cycles_seen++;
      op.last_cycle_time = now;
      op.last_cycle_number = cycle_number[port];
      if (op.cycles_seen == op.total_cycles()) begin
        void'(live[port].pop_front());
        last_finished[port] = op;
        next_available[port] = next_waiting(port, op.sent_time);
        if (next_available[port]) ce_gap_checks++;
        if (op.kind == OP_READ) begin
          nbr_burst burst = bursts[port][bursts[port].size() - 1];
          burst.state = BURST_COMPLETE;
          burst.complete_time = now;
          op.state = OP_DIE_DONE;
        end else begin
          op.state = OP_DONE;
        end
        previous_burst[port] = op.is_burst() ? op : null;
      end
    endfunction

    // the next operation word has crossed to the stack 3 of its cycles before this one, so ce_n stays 0
    function bit next_waiting(int port, realtime after);
      nbr_op next;
      int stack = stack_of(port);
      if (live[port].size() == 0 || cycle_number[port] < 8) return 0;
      next = live[port][0];
      if (next.state != OP_SENT || kill_at[port] >= 0 || stack_in_reset[stack] || !stop_free(stack)) return 0;
      // a no-operation word between the two never holds ce_n at 0
      foreach (nop_times[port][i]) if (nop_times[port][i] > after && nop_times[port][i] <= next.sent_time) return 0;
      return next.sent_time + 5 * core_period <= cycle_times[port][(cycle_number[port] - 3) % 8];
    endfunction

    function string previous_op_name(int port);
      return last_finished[port] == null ? "an operation" : last_finished[port].name();
    endfunction

    function bit stop_free(int stack);
      return !stop_set[stack] && stop_settle[stack] == 0;
    endfunction

    // with the port's held words well below the SRAM, the read gearbox is empty
    function bit read_room_sure(int port);
      int held = 0;
      if (depth == 0) return 0;
      foreach (bursts[port][b]) begin
        if (bursts[port][b].state == BURST_COMPLETE) held += bursts[port][b].length - bursts[port][b].words_sent;
        else held += bursts[port][b].bytes.size() / 4;
      end
      return held + 2 * (depth + 1) + 4 <= 512;
    endfunction

    // a burst that follows a burst with its words long in the bridge starts in the next cycle
    function void stream_gap(int port, nbr_op op);
      nbr_op previous = previous_burst[port];
      longint gap;
      realtime ready_time;
      if (previous == null || !metrics_on[port]) return;
      if (previous.last_cycle_number < 0) return;
      gap = op.first_cycle_number - previous.last_cycle_number - 1;
      if (gap <= 0) return;
      if (op.kind == OP_READ && previous.kind == OP_READ) ready_time = op.sent_time;
      else if (op.kind == OP_WRITE) ready_time = op.data_sent_time;
      else return;
      if (ready_time < previous.last_cycle_time - 1000.0) begin
        gap_cycles[port] += gap;
        note($sformatf("port %0d: %0d idle cycles between %s and %s", port, gap, previous.name(), op.name()));
      end
    endfunction

    // channel side
    function void channel_word(int port, logic [31:0] data, logic [3:0] parity, realtime now);
      nbr_burst burst;
      words_received[port]++;
      last_word_time[port] = now;
      if (parity !== odd_parity(data))
        fail($sformatf("port %0d: read word %08h with parity %04b", port, data, parity));
      forever begin
        if (bursts[port].size() == 0 || bursts[port][0].state != BURST_COMPLETE) begin
          word_errors++;
          fail($sformatf("port %0d: read word %08h with no committed burst left%s", port, data,
                         locate(port, data)));
          return;
        end
        burst = bursts[port][0];
        if (data === burst.word(burst.words_sent)) begin
          burst.words_sent++;
          if (burst.discardable && burst.words_sent == 1) begin
            burst.discardable = 0;
            aborted_hi[port]--;
          end
          if (burst.words_sent == burst.length) begin
            void'(bursts[port].pop_front());
            burst.op.state = OP_DONE;
            bursts_received[port]++;
          end
          return;
        end
        if (burst.words_sent == 0 && burst.discardable) begin
          discard(port);
          continue;
        end
        word_errors++;
        fail($sformatf("port %0d: read word %08h, expected word %0d of %0d of %s (%08h)%s", port, data,
                       burst.words_sent, burst.length, burst.op.name(), burst.word(burst.words_sent),
                       locate(port, data)));
        return;
      end
    endfunction

    function void discard(int port);
      nbr_burst burst = bursts[port].pop_front();
      burst.discardable = 0;
      aborted_lo[port]++;
      bursts_discarded[port]++;
      burst.op.state = OP_DEAD;
      dead[port].push_back(burst.op);
      note($sformatf("port %0d: %s was discarded", port, burst.op.name()));
    endfunction

    // a burst that may have been discarded and sent nothing for long was discarded
    function void settle(int port);
      while (bursts[port].size() > 0 && bursts[port][0].discardable && bursts[port][0].words_sent == 0)
        discard(port);
    endfunction

    function bit settled(int port);
      return bursts[port].size() == 0 || bursts[port][0].state != BURST_COMPLETE ||
             (bursts[port][0].discardable && bursts[port][0].words_sent == 0);
    endfunction

    function string locate(int port, logic [31:0] data);
      foreach (bursts[port][b]) begin
        for (int w = 0; w < bursts[port][b].bytes.size() / 4; w++) begin
          if (bursts[port][b].word(w) === data)
            return $sformatf(" (it is word %0d of %s)", w, bursts[port][b].op.name());
        end
      end
      return "";
    endfunction

    function int committed_words(int port);
      int count = 0;
      foreach (bursts[port][b]) begin
        if (bursts[port][b].state == BURST_COMPLETE) count += bursts[port][b].length - bursts[port][b].words_sent;
      end
      return count;
    endfunction

    function bit port_busy(int port);
      return live[port].size() > 0 || committed_words(port) > 0;
    endfunction

    function nbr_prediction predict();
      nbr_prediction state = new();
      state.time_taken = $realtime;
      state.core_in_reset = core_in_reset;
      for (int p = 0; p < PORTS; p++) begin
        settle_step(p, state.time_taken);
        state.reset_flag[p] = status_reset_flag(p, state.time_taken);
        state.error_flag[p] = error_flag[p];
        state.event_count[p] = event_count[p];
        state.parity_count[p] = parity_count[p];
        state.dropped_lo[p] = dropped_lo[p];
        state.dropped_hi[p] = dropped_hi[p];
        state.aborted_lo[p] = aborted_lo[p];
        state.aborted_hi[p] = aborted_hi[p];
      end
      return state;
    endfunction

    // status counters and flags against the model, taken early and at the capture
    function void check_status(nbr_status status, nbr_prediction early, nbr_prediction late, string where);
      if (early.core_in_reset || late.core_in_reset) return;
      for (int p = 0; p < PORTS; p++) begin
        if (number_uncertain[p]) begin
          if (early.time_taken > core_release_time + 1000.0 && early.time_taken > ring_reset_time + 2000.0 &&
              early.event_count[p] == late.event_count[p]) begin
            adopted_change[p] = longint'(4'(late.event_count[p] - longint'(status.event_number[p])));
            adopted_time[p] = $realtime;
            event_count[p] -= adopted_change[p];
            number_uncertain[p] = 0;
          end
          continue;
        end
        // predictions made before the number was taken from a status count from the old one
        if (early.time_taken < adopted_time[p]) early.event_count[p] -= adopted_change[p];
        if (late.time_taken < adopted_time[p]) late.event_count[p] -= adopted_change[p];
        adopted_time[p] = -1.0;
        if (flag_uncertain[p]) continue;
        if (early.reset_flag[p] != 2 && late.reset_flag[p] != 2 && status.reset_flag[p] != early.reset_flag[p] &&
            status.reset_flag[p] != late.reset_flag[p])
          fail($sformatf("%s: port %0d reset_flag %0d, model %0d", where, p, status.reset_flag[p], late.reset_flag[p]));
        if (status.error_flag[p] != early.error_flag[p] && status.error_flag[p] != late.error_flag[p])
          fail($sformatf("%s: port %0d error_flag %0d, model %0d", where, p, status.error_flag[p], late.error_flag[p]));
        if (!count_in_range(status.event_number[p], early.event_count[p], late.event_count[p], 4))
          fail($sformatf("%s: port %0d event_number %0d, model %0d", where, p, status.event_number[p], late.event_count[p]));
        if (!count_in_range(status.parity_errors[p], early.parity_count[p], late.parity_count[p], 8))
          fail($sformatf("%s: port %0d parity_errors %0d, model %0d", where, p, status.parity_errors[p], late.parity_count[p]));
        if (!count_in_range(status.dropped_words[p], early.dropped_lo[p], late.dropped_hi[p], 8))
          fail($sformatf("%s: port %0d dropped_words %0d, model %0d to %0d", where, p, status.dropped_words[p],
                         early.dropped_lo[p], late.dropped_hi[p]));
        if (!count_in_range(status.aborted_bursts[p], early.aborted_lo[p], late.aborted_hi[p], 8))
          fail($sformatf("%s: port %0d aborted_bursts %0d, model %0d to %0d", where, p, status.aborted_bursts[p],
                         early.aborted_lo[p], late.aborted_hi[p]));
      end
    endfunction

    function void set_available(int domain, bit on, realtime now);
      if (on == available[domain]) return;
      available[domain] = on;
      if (on) begin
        available_since[domain] = now;
        seen_available[domain] = 1;
      end else begin
        unavailable_since[domain] = now;
        close_stretch(domain, now);
      end
    endfunction

    function void close_stretch(int domain, realtime now);
      realtime start = available_since[domain] > update_time ? available_since[domain] : update_time;
      if (available[domain] && now - start > best_stretch[domain]) best_stretch[domain] = now - start;
    endfunction

    // a reset of the destination loses its copy, so what it took before no longer counts
    function void copy_lost(int domain, realtime now);
      best_stretch[domain] = 0.0;
      seen_available[domain] = 0;
    endfunction

    // a load or a ring reset: close the interval that the next captured update_pending describes
    function void update_event(realtime now);
      for (int d = 0; d < 3; d++) begin
        if (available[d]) close_stretch(d, now);
        surely_taken[d] = best_stretch[d] >= 3000.0;
        possibly_taken[d] = seen_available[d] || available[d];
        best_stretch[d] = 0.0;
        seen_available[d] = available[d];
      end
      update_time = now;
    endfunction

    function void stop_loaded(int stack, bit stop);
      if (stop) begin
        stop_set[stack] = 1;
        stop_loads[stack]++;
      end else if (stop_set[stack]) begin
        stop_set[stack] = 0;
        stop_settle[stack] = 300;
      end
    endfunction

    // the defaults that a ring reset sends carry event_ack 0 for every port
    function void ring_reset(realtime now);
      update_event(now);
      ring_reset_time = now;
      for (int s = 0; s < 2; s++) stop_loaded(s, 0);
      for (int p = 0; p < PORTS; p++) ring_ack[p] = 0;
      if (available[0]) begin
        for (int p = 0; p < PORTS; p++) acknowledge(p, 0, now);
      end
    endfunction

    function nbr_domains snapshot_domains();
      nbr_domains state = new();
      state.time_taken = $realtime;
      for (int d = 0; d < 3; d++) begin
        state.available[d] = available[d];
        state.available_since[d] = available_since[d];
        state.unavailable_since[d] = unavailable_since[d];
      end
      for (int s = 0; s < 2; s++) begin
        state.flushed_since[s] = flushed_since[s];
        state.possibly_flushed_since[s] = possibly_flushed_since[s];
        state.reset_since[s] = reset_since[s];
      end
      return state;
    endfunction

    // a ring load: the core takes the acknowledges at once when it runs
    function void ring_loaded(nbr_config loaded, realtime now);
      domains_before = domains_at_load;
      config_before = config_at_load;
      previous_load_time = load_time;
      domains_at_load = snapshot_domains();
      config_at_load = loaded;
      load_time = now;
      update_event(now);
      for (int st = 0; st < 2; st++) stop_loaded(st, loaded.stop(st));
      for (int p = 0; p < PORTS; p++) ring_ack[p] = int'(4'(loaded.event_ack[p]));
      if (available[0]) begin
        for (int p = 0; p < PORTS; p++) acknowledge(p, loaded.event_ack[p], now);
      end
    endfunction

    // update, reset and quiescent bits of the status captured at the last load
    function void check_domains(nbr_status status, string where);
      nbr_domains at = domains_at_load;
      bit pending[3];
      if (at == null || domains_before == null) return;
      pending[0] = status.core_update_pending;
      pending[1] = status.stack_update_pending[0];
      pending[2] = status.stack_update_pending[1];
      // the bits describe the loads before the capturing one
      for (int d = 0; d < 3; d++) begin
        if (surely_taken[d] && pending[d] !== 1'b0)
          fail($sformatf("%s: update_pending of %s is 1 although it ran 3 us after the load before", where,
                         d == 0 ? "core" : d == 1 ? "stack A" : "stack B"));
        if (!possibly_taken[d] && pending[d] !== 1'b1)
          fail($sformatf("%s: update_pending of %s is 0 although it has not run since the load before", where,
                         d == 0 ? "core" : d == 1 ? "stack A" : "stack B"));
      end
      for (int s = 0; s < 2; s++) begin
        if (at.possibly_flushed_since[s] < 0 && at.reset_since[s] <= load_time - 500.0 && status.in_reset[s] !== 1'b1)
          fail($sformatf("%s: stack %s in_reset is 0 before its flush", where, s == 0 ? "A" : "B"));
        if (at.flushed_since[s] >= 0 && at.flushed_since[s] <= load_time - 1000.0 && status.in_reset[s] !== 1'b0)
          fail($sformatf("%s: stack %s in_reset is 1 after its flush", where, s == 0 ? "A" : "B"));
        if (!config_at_load.stop(s) && !config_before.stop(s) && at.available[s+1] &&
            at.available_since[s+1] <= previous_load_time && status.quiescent[s] !== 1'b0)
          fail($sformatf("%s: stack %s quiescent without a stop request", where, s == 0 ? "A" : "B"));
      end
    endfunction

    function void final_check();
      if (checked) return;
      checked = 1;
      for (int p = 0; p < PORTS; p++) begin
        settle(p);
        foreach (live[p][i]) fail($sformatf("%s never finished on the die (%0d of %0d cycles)", live[p][i].name(),
                                             live[p][i].cycles_seen, live[p][i].total_cycles()));
        foreach (bursts[p][b]) begin
          word_errors += bursts[p][b].length - bursts[p][b].words_sent;
          fail($sformatf("%s: %0d of its %0d words never reached the channel", bursts[p][b].op.name(),
                         bursts[p][b].length - bursts[p][b].words_sent, bursts[p][b].length));
        end
      end
    endfunction
  endclass

  nbr_ref_model scoreboard;

endpackage
