module nbr_channel_agent (
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        ch_rx_valid,
  output logic [2:0]  ch_rx_port,
  output logic [31:0] ch_rx_data,
  output logic [3:0]  ch_rx_parity,
  output logic        ch_rx_credit_valid,
  output logic [2:0]  ch_rx_credit_port,
  input  logic        ch_tx_valid,
  input  logic [2:0]  ch_tx_port,
  input  logic [31:0] ch_tx_data,
  input  logic [3:0]  ch_tx_parity,
  input  logic        ch_tx_credit_valid,
  input  logic [2:0]  ch_tx_credit_port
);
  import nbr_ref_pkg::*;

  // write side
  int depth = 0;
  int credits[PORTS];
  nbr_op item_op[PORTS][$];
  int item_index[PORTS][$];
  bit hold[PORTS];
  bit hold_ops[PORTS];
  int max_outstanding[PORTS];
  // the word of an operation, by serial, that goes out with a parity error; -1 spoils every word
  int corrupt_words[int];
  int word_interval = 1;
  int since_word = 0;
  int round_robin = 0;
  longint words_sent = 0;

  // read credits
  int credit_target[PORTS];
  longint credit_budget[PORTS];
  longint credits_given[PORTS];
  longint words_received[PORTS];
  longint window_words[PORTS];
  bit counting = 0;
  bit order_logging = 0;
  int order_log[$];
  longint window_cycles = 0;
  int credit_round_robin = 0;

  // directed accesses in chosen cycles, taken or not
  int force_count = 0;
  int force_port = -1;
  logic [31:0] force_data;
  bit force_take_credit = 0;
  int force_credit_port = -1;

  // credits issued after the core reset
  bit learning = 0;
  longint since_release = 0;
  int first_credit_cycle = -1;
  int learned_total = 0;
  int learned[PORTS];
  bit learned_gap = 0;
  bit stream_done = 0;

  longint cycle = 0;

  initial begin
    ch_rx_valid = 0;
    ch_rx_port = 0;
    ch_rx_data = 0;
    ch_rx_parity = 0;
    ch_rx_credit_valid = 0;
    ch_rx_credit_port = 0;
    for (int p = 0; p < PORTS; p++) begin
      credits[p] = 0;
      hold[p] = 0;
      hold_ops[p] = 0;
      max_outstanding[p] = 1000;
      credit_target[p] = 0;
      credit_budget[p] = -1;
      credits_given[p] = 0;
      words_received[p] = 0;
      window_words[p] = 0;
    end
  end

  function automatic void enqueue(nbr_op op);
    for (int i = 0; i < op.words.size(); i++) begin
      item_op[op.port].push_back(op);
      item_index[op.port].push_back(i);
    end
  endfunction

  function automatic int queued(int port);
    return item_op[port].size();
  endfunction

  // drop what is left of operations the bridge killed, then send them again in order
  function automatic void reissue(int port);
    nbr_op old[$];
    nbr_op keep_op[$];
    int keep_index[$];
    old = scoreboard.dead[port];
    scoreboard.dead[port].delete();
    old.sort() with (item.serial);
    foreach (item_op[port][i]) begin
      if (item_op[port][i].state != OP_DEAD) begin
        keep_op.push_back(item_op[port][i]);
        keep_index.push_back(item_index[port][i]);
      end
    end
    item_op[port].delete();
    item_index[port].delete();
    foreach (old[i]) begin
      if (old[i].state == OP_DEAD) enqueue(scoreboard.reissue(old[i]));
    end
    foreach (keep_op[i]) begin
      item_op[port].push_back(keep_op[i]);
      item_index[port].push_back(keep_index[i]);
    end
  endfunction

  function automatic void core_reset();
    for (int p = 0; p < PORTS; p++) begin
      credits[p] = 0;
      learned[p] = 0;
      depth = 0;
      foreach (item_op[p][i]) item_op[p][i].state = OP_DEAD;
      item_op[p].delete();
      item_index[p].delete();
      credits_given[p] = 0;
      words_received[p] = 0;
    end
    learning = 0;
    stream_done = 0;
    learned_total = 0;
    first_credit_cycle = -1;
    learned_gap = 0;
  endfunction

  // the top calls this in the core cycle in which core_rst_n rises
  function automatic void core_release();
    learning = 1;
    since_release = 0;
  endfunction

  function automatic bit credits_full();
    for (int p = 0; p < PORTS; p++) if (credits[p] != depth) return 0;
    return 1;
  endfunction

  function automatic bit idle();
    for (int p = 0; p < PORTS; p++) if (item_op[p].size() > 0) return 0;
    return 1;
  endfunction

  function automatic void finish_learning();
    learning = 0;
    stream_done = 1;
    depth = learned[0];
    if (learned_total != PORTS * depth || depth < 4 || depth > 16 || (depth & (depth - 1)) != 0)
      scoreboard.fail($sformatf("credits after the core reset: %0d in all, %0d for port 0", learned_total, depth));
    for (int p = 0; p < PORTS; p++) begin
      if (learned[p] != depth)
        scoreboard.fail($sformatf("credits after the core reset: port %0d got %0d, port 0 got %0d", p, learned[p], depth));
    end
    if (first_credit_cycle > 5)
      scoreboard.fail($sformatf("first credit after the core reset in cycle %0d after the pin rose (at most 5)",
                                first_credit_cycle));
    scoreboard.depth = depth;
  endfunction

  always @(negedge core_clk) begin
    int port;
    bit sent;
    cycle++;
    if (counting) window_cycles++;

    // outputs of the bridge
    if (core_rst_n !== 1'b1) begin
      if (cycle > 2 && (ch_tx_valid !== 1'b0 || ch_tx_credit_valid !== 1'b0))
        scoreboard.fail($sformatf("channel outputs in core reset: ch_tx_valid %b, ch_tx_credit_valid %b",
                                  ch_tx_valid, ch_tx_credit_valid));
    end else begin
      if (ch_tx_credit_valid === 1'b1) begin
        port = ch_tx_credit_port;
        credits[port]++;
        if (learning) begin
          if (learned_total == 0) first_credit_cycle = int'(since_release);
          learned[port]++;
          learned_total++;
          if (learned_gap) scoreboard.fail("credits after the core reset are not one a cycle");
        end else if (depth == 0 || credits[port] > depth) begin
          scoreboard.fail($sformatf("port %0d holds %0d write credits, more than the gearbox depth %0d", port,
                                    credits[port], depth));
        end
      end else if (learning && learned_total > 0) begin
        finish_learning();
      end
      if (learning && since_release > 200) begin
        if (learned_total == 0) scoreboard.fail("no credit issued after the core reset");
        finish_learning();
      end
      if (ch_tx_valid === 1'b1) begin
        port = ch_tx_port;
        words_received[port]++;
        if (counting) window_words[port]++;
        if (order_logging) order_log.push_back(port);
        if (words_received[port] > credits_given[port])
          scoreboard.fail($sformatf("port %0d: read word %0d sent with %0d read credits given", port,
                                    words_received[port], credits_given[port]));
        scoreboard.channel_word(port, ch_tx_data, ch_tx_parity, $realtime);
      end else if (ch_tx_valid !== 1'b0) begin
        scoreboard.fail("ch_tx_valid unknown");
      end
    end
    since_release++;

    // write words
    ch_rx_valid = 0;
    ch_rx_port = 3'($urandom);
    ch_rx_data = $urandom;
    ch_rx_parity = 4'($urandom);
    sent = 0;
    since_word++;
    if (force_count > 0 && force_port >= 0) begin
      ch_rx_valid = 1;
      ch_rx_port = 3'(force_port);
      ch_rx_data = force_data;
      ch_rx_parity = odd_parity(force_data);
      if (force_take_credit) begin
        if (credits[force_port] == 0) scoreboard.fail("forced word without a write credit");
        credits[force_port]--;
      end
      sent = 1;
    end else if (depth > 0 && core_rst_n === 1'b1 && since_word >= word_interval) begin
      for (int k = 0; k < PORTS && !sent; k++) begin
        nbr_op op;
        int index;
        port = (round_robin + k) % PORTS;
        if (hold[port] || item_op[port].size() == 0 || credits[port] == 0) continue;
        op = item_op[port][0];
        index = item_index[port][0];
        if (index == 0 && (hold_ops[port] || scoreboard.live[port].size() >= max_outstanding[port])) continue;
        void'(item_op[port].pop_front());
        void'(item_index[port].pop_front());
        credits[port]--;
        ch_rx_valid = 1;
        ch_rx_port = 3'(port);
        ch_rx_data = op.words[index];
        ch_rx_parity = odd_parity(op.words[index]);
        if (corrupt_words.exists(op.serial) && corrupt_words[op.serial] inside {-1, index}) begin
          int flip = $urandom_range(0, 3);
          ch_rx_parity[flip] = ~ch_rx_parity[flip];
          if (corrupt_words[op.serial] == index) corrupt_words.delete(op.serial);
          scoreboard.word_sent(op, index, 1, $realtime);
        end else begin
          scoreboard.word_sent(op, index, 0, $realtime);
        end
        round_robin = (port + 1) % PORTS;
        words_sent++;
        sent = 1;
        since_word = 0;
      end
    end

    // read credits
    ch_rx_credit_valid = 0;
    ch_rx_credit_port = 3'($urandom);
    if (force_count > 0 && force_credit_port >= 0) begin
      ch_rx_credit_valid = 1;
      ch_rx_credit_port = 3'(force_credit_port);
    end else if (depth > 0 && core_rst_n === 1'b1) begin
      for (int k = 0; k < PORTS; k++) begin
        port = (credit_round_robin + k) % PORTS;
        if (credits_given[port] - words_received[port] < credit_target[port] &&
            (credit_budget[port] < 0 || credits_given[port] < credit_budget[port])) begin
          ch_rx_credit_valid = 1;
          ch_rx_credit_port = 3'(port);
          credits_given[port]++;
          credit_round_robin = (port + 1) % PORTS;
          break;
        end
      end
    end
    if (force_count > 0) begin
      force_count--;
      if (force_count == 0) begin
        force_port = -1;
        force_credit_port = -1;
      end
    end
  end

endmodule
