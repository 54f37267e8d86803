module chafer_nbr_tb;
  import nbr_ref_pkg::*;

  real core_period = 12.5;
  real stack_half = 15.15;
  string test_name = "workload";
  string events_case = "";
  real events_gap = 60.0;
  int events_lead = 3;
  int seed = 1;

  // clocks
  logic core_clk = 1'b0;
  logic stka_clk = 1'b0;
  logic stkb_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;
  bit stack_run[2] = '{1'b1, 1'b1};
  real stack_phase[2];

  // resets
  logic core_rst_n = 1'b0;
  logic stka_rst_n = 1'b0;
  logic stkb_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // channel
  logic        ch_rx_valid;
  logic [2:0]  ch_rx_port;
  logic [31:0] ch_rx_data;
  logic [3:0]  ch_rx_parity;
  logic        ch_rx_credit_valid;
  logic [2:0]  ch_rx_credit_port;
  logic        ch_tx_valid;
  logic [2:0]  ch_tx_port;
  logic [31:0] ch_tx_data;
  logic [3:0]  ch_tx_parity;
  logic        ch_tx_credit_valid;
  logic [2:0]  ch_tx_credit_port;

  // die ports
  logic [7:0] die_dq_in[PORTS];
  logic       die_rb_n[PORTS];
  logic [7:0] die_dq_out[PORTS];
  logic       die_dq_oe[PORTS];
  logic       die_ce_n[PORTS];
  logic       die_cle[PORTS];
  logic       die_ale[PORTS];
  logic       die_we_n[PORTS];
  logic       die_re_n[PORTS];

  // ring and test
  logic        ring_in;
  logic        ring_load;
  logic        ring_out;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = 16'h0000;
  logic [15:0] scan_out;

  chafer_nbr dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .ch_rx_valid       (ch_rx_valid),
    .ch_rx_port        (ch_rx_port),
    .ch_rx_data        (ch_rx_data),
    .ch_rx_parity      (ch_rx_parity),
    .ch_rx_credit_valid(ch_rx_credit_valid),
    .ch_rx_credit_port (ch_rx_credit_port),
    .ch_tx_valid       (ch_tx_valid),
    .ch_tx_port        (ch_tx_port),
    .ch_tx_data        (ch_tx_data),
    .ch_tx_parity      (ch_tx_parity),
    .ch_tx_credit_valid(ch_tx_credit_valid),
    .ch_tx_credit_port (ch_tx_credit_port),
    .stka_clk          (stka_clk),
    .stka_rst_n        (stka_rst_n),
    .stkb_clk          (stkb_clk),
    .stkb_rst_n        (stkb_rst_n),
    .die0_dq_in        (die_dq_in[0]),
    .die0_rb_n         (die_rb_n[0]),
    .die0_dq_out       (die_dq_out[0]),
    .die0_dq_oe        (die_dq_oe[0]),
    .die0_ce_n         (die_ce_n[0]),
    .die0_cle          (die_cle[0]),
    .die0_ale          (die_ale[0]),
    .die0_we_n         (die_we_n[0]),
    .die0_re_n         (die_re_n[0]),
    .die1_dq_in        (die_dq_in[1]),
    .die1_rb_n         (die_rb_n[1]),
    .die1_dq_out       (die_dq_out[1]),
    .die1_dq_oe        (die_dq_oe[1]),
    .die1_ce_n         (die_ce_n[1]),
    .die1_cle          (die_cle[1]),
    .die1_ale          (die_ale[1]),
    .die1_we_n         (die_we_n[1]),
    .die1_re_n         (die_re_n[1]),
    .die2_dq_in        (die_dq_in[2]),
    .die2_rb_n         (die_rb_n[2]),
    .die2_dq_out       (die_dq_out[2]),
    .die2_dq_oe        (die_dq_oe[2]),
    .die2_ce_n         (die_ce_n[2]),
    .die2_cle          (die_cle[2]),
    .die2_ale          (die_ale[2]),
    .die2_we_n         (die_we_n[2]),
    .die2_re_n         (die_re_n[2]),
    .die3_dq_in        (die_dq_in[3]),
    .die3_rb_n         (die_rb_n[3]),
    .die3_dq_out       (die_dq_out[3]),
    .die3_dq_oe        (die_dq_oe[3]),
    .die3_ce_n         (die_ce_n[3]),
    .die3_cle          (die_cle[3]),
    .die3_ale          (die_ale[3]),
    .die3_we_n         (die_we_n[3]),
    .die3_re_n         (die_re_n[3]),
    .die4_dq_in        (die_dq_in[4]),
    .die4_rb_n         (die_rb_n[4]),
    .die4_dq_out       (die_dq_out[4]),
    .die4_dq_oe        (die_dq_oe[4]),
    .die4_ce_n         (die_ce_n[4]),
    .die4_cle          (die_cle[4]),
    .die4_ale          (die_ale[4]),
    .die4_we_n         (die_we_n[4]),
    .die4_re_n         (die_re_n[4]),
    .die5_dq_in        (die_dq_in[5]),
    .die5_rb_n         (die_rb_n[5]),
    .die5_dq_out       (die_dq_out[5]),
    .die5_dq_oe        (die_dq_oe[5]),
    .die5_ce_n         (die_ce_n[5]),
    .die5_cle          (die_cle[5]),
    .die5_ale          (die_ale[5]),
    .die5_we_n         (die_we_n[5]),
    .die5_re_n         (die_re_n[5]),
    .die6_dq_in        (die_dq_in[6]),
    .die6_rb_n         (die_rb_n[6]),
    .die6_dq_out       (die_dq_out[6]),
    .die6_dq_oe        (die_dq_oe[6]),
    .die6_ce_n         (die_ce_n[6]),
    .die6_cle          (die_cle[6]),
    .die6_ale          (die_ale[6]),
    .die6_we_n         (die_we_n[6]),
    .die6_re_n         (die_re_n[6]),
    .die7_dq_in        (die_dq_in[7]),
    .die7_rb_n         (die_rb_n[7]),
    .die7_dq_out       (die_dq_out[7]),
    .die7_dq_oe        (die_dq_oe[7]),
    .die7_ce_n         (die_ce_n[7]),
    .die7_cle          (die_cle[7]),
    .die7_ale          (die_ale[7]),
    .die7_we_n         (die_we_n[7]),
    .die7_re_n         (die_re_n[7]),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .ring_in           (ring_in),
    .ring_load         (ring_load),
    .ring_out          (ring_out),
    .scan_clk          (scan_clk),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  nbr_channel_agent channel (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .ch_rx_valid       (ch_rx_valid),
    .ch_rx_port        (ch_rx_port),
    .ch_rx_data        (ch_rx_data),
    .ch_rx_parity      (ch_rx_parity),
    .ch_rx_credit_valid(ch_rx_credit_valid),
    .ch_rx_credit_port (ch_rx_credit_port),
    .ch_tx_valid       (ch_tx_valid),
    .ch_tx_port        (ch_tx_port),
    .ch_tx_data        (ch_tx_data),
    .ch_tx_parity      (ch_tx_parity),
    .ch_tx_credit_valid(ch_tx_credit_valid),
    .ch_tx_credit_port (ch_tx_credit_port)
  );

  nbr_ring_agent ring (
    .ring_clk  (ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in   (ring_in),
    .ring_load (ring_load),
    .ring_out  (ring_out)
  );

  for (genvar p = 0; p < PORTS; p++) begin : g_die
    nbr_die_model #(
      .PORT(p)
    ) die (
      .clk        (p < 4 ? stka_clk : stkb_clk),
      .stack_rst_n(p < 4 ? stka_rst_n : stkb_rst_n),
      .core_rst_n (core_rst_n),
      .dq_in      (die_dq_in[p]),
      .rb_n       (die_rb_n[p]),
      .dq_out     (die_dq_out[p]),
      .dq_oe      (die_dq_oe[p]),
      .ce_n       (die_ce_n[p]),
      .cle        (die_cle[p]),
      .ale        (die_ale[p]),
      .we_n       (die_we_n[p]),
      .re_n       (die_re_n[p])
    );
  end

  // clock generation
  always #(core_period / 2.0) core_clk = ~core_clk;
  always #50.0 ring_clk = ~ring_clk;
  always #25.0 scan_clk = ~scan_clk;

  initial begin
    #(stack_phase[0]);
    forever begin
      #(stack_half);
      if (!stack_run[0]) begin
        wait (stack_run[0]);
        #(stack_half);
      end
      stka_clk = ~stka_clk;
    end
  end

  initial begin
    #(stack_phase[1]);
    forever begin
      #(stack_half);
      if (!stack_run[1]) begin
        wait (stack_run[1]);
        #(stack_half);
      end
      stkb_clk = ~stkb_clk;
    end
  end

  // stack flush tracking
  int stack_count[2] = '{0, 0};
  bit stack_clean[2] = '{1'b0, 1'b0};

  // a flush ends at the fourth stack edge after the pin rises, and one edge later for each word that
  // it discards. the depth reads 0 until the credits after a core reset are counted, while the
  // gearboxes are still empty.
  localparam int FLUSH_EMPTY_CYCLES = 4;

  function automatic bit stack_pin_reset(int s);
    return (s == 0 ? stka_rst_n : stkb_rst_n) !== 1'b1 || core_rst_n !== 1'b1;
  endfunction

  function automatic void update_domains();
    scoreboard.set_available(0, core_rst_n === 1'b1, $realtime);
    for (int s = 0; s < 2; s++) scoreboard.set_available(s + 1, stack_run[s] && stack_clean[s], $realtime);
  endfunction

  function automatic void stack_tick(int s);
    if (scoreboard == null) return;
    if (stack_pin_reset(s)) begin
      stack_count[s] = 0;
      scoreboard.copy_lost(s + 1, $realtime);
      scoreboard.possibly_flushed_since[s] = -1.0;
      scoreboard.drain_restart(s);
      if (stack_clean[s]) begin
        stack_clean[s] = 0;
        scoreboard.flushed_since[s] = -1.0;
      end
    end else begin
      if (!stack_clean[s]) begin
        stack_count[s]++;
        if (stack_count[s] == FLUSH_EMPTY_CYCLES) scoreboard.possibly_flushed_since[s] = $realtime;
        if (stack_count[s] >= FLUSH_EMPTY_CYCLES + channel.depth) begin
          stack_clean[s] = 1;
          scoreboard.flushed_since[s] = $realtime;
          scoreboard.stack_flushed(s);
        end
      end
      scoreboard.drain_edge(s, scoreboard.possibly_flushed_since[s] >= 0, $realtime);
    end
    update_domains();
  endfunction

  // core and ring resets that overlap at the pins start the event numbers again
  always @(negedge core_rst_n or negedge ring_rst_n) begin
    if (core_rst_n === 1'b0 && ring_rst_n === 1'b0) scoreboard.numbers_cleared();
  end

  always @(posedge stka_clk or negedge stka_rst_n or negedge core_rst_n) stack_tick(0);
  always @(posedge stkb_clk or negedge stkb_rst_n or negedge core_rst_n) stack_tick(1);

  // die cycles of a port that must stay idle
  int quiet_port = -1;
  int quiet_cycles = 0;
  int quiet_strobes = 0;

  function automatic void quiet_sample(int s);
    if (quiet_port < 0 || stack_of(quiet_port) != s || die_ce_n[quiet_port] === 1'b1) return;
    quiet_cycles++;
    if (die_we_n[quiet_port] !== 1'b1 || die_re_n[quiet_port] !== 1'b1) quiet_strobes++;
  endfunction

  always @(negedge stka_clk) quiet_sample(0);
  always @(negedge stkb_clk) quiet_sample(1);

  // traffic generators
  bit traffic_on[PORTS];
  int traffic_depth[PORTS];
  int read_percent[PORTS];
  int command_percent[PORTS];
  int bench_length[PORTS];

  function automatic int queued_ops(int p);
    int count = 0;
    foreach (channel.item_index[p][i]) if (channel.item_index[p][i] == 0) count++;
    return count;
  endfunction

  function automatic int active_ops(int p);
    return scoreboard.live[p].size() + queued_ops(p);
  endfunction

  function automatic logic [7:0] random_command();
    logic [7:0] value;
    do value = 8'($urandom); while (value == 8'h30 || value == 8'h10);
    return value;
  endfunction

  function automatic nbr_op random_op(int p);
    int pick = $urandom_range(0, 99);
    if (pick < read_percent[p]) return scoreboard.make_read(p, bench_length[p]);
    if (pick < read_percent[p] + command_percent[p]) begin
      if ($urandom_range(0, 4) == 0) return scoreboard.make_nop(p);
      return scoreboard.make_command(p, $urandom_range(1, 3), 3'($urandom),
                                     {random_command(), random_command(), random_command()});
    end
    return scoreboard.make_write(p, bench_length[p]);
  endfunction

  for (genvar p = 0; p < PORTS; p++) begin : g_traffic
    initial begin
      traffic_on[p] = 0;
      traffic_depth[p] = 2;
      read_percent[p] = 50;
      command_percent[p] = 0;
      bench_length[p] = 512;
      // a port that drops words gets no new operation, since its killed operations are not counted until
      // they are reissued and each event would leave it with more than traffic_depth
      forever begin
        #100.0;
        if (scoreboard == null || !traffic_on[p] || channel.hold[p] || channel.hold_ops[p]) continue;
        if (!scoreboard.accepting[p]) continue;
        if (active_ops(p) < traffic_depth[p]) channel.enqueue(random_op(p));
      end
    end
  end

  // stack A positions in the stop/restart run
  bit trace_stack_a = 0;
  bit stack_a_stop_requested = 0;
  bit stack_a_mid_burst = 0;
  int stack_a_events[string];
  nbr_op stack_a_marked_op[4];
  int stack_a_marked_strobes[4];

  // strobes of a running burst since the last stop or reset of stack A
  function automatic int strobes_since_event(int p);
    nbr_op op;
    if (!scoreboard.in_burst(p, 0)) return 0;
    op = scoreboard.live[p][0];
    if (op == stack_a_marked_op[p]) return op.cycles_seen - stack_a_marked_strobes[p];
    return op.cycles_seen;
  endfunction

  // the running burst has strobed since the last event and has more than margin strobes left
  function automatic bit stack_a_port_mid_burst(int p, int margin);
    return strobes_since_event(p) > 0 && scoreboard.in_burst(p, margin);
  endfunction

  function automatic void print_stack_a(string event_name);
    string line;
    int busy[$];
    string kinds[4] = '{"nop", "command", "write", "read"};
    if (event_name == "stop") stack_a_stop_requested = ring.loaded.stka_stop;
    stack_a_events[event_name]++;
    line = $sformatf("stka %s %0d", event_name, stack_a_events[event_name]);
    if (event_name != "reset") line = {line, stack_a_stop_requested ? " on request" : " no request"};
    line = {line, $sformatf(", %0.1f ns, core cycle %0d:", $realtime, channel.cycle)};
    for (int p = 0; p < 4; p++) begin
      nbr_op op;
      string position = "idle";
      if (scoreboard.live[p].size() > 0) begin
        op = scoreboard.live[p][0];
        if (op.state == OP_RUNNING)
          position = $sformatf("%s #%0d %0d/%0d", kinds[op.kind], op.serial, op.cycles_seen, op.total_cycles());
      end
      line = {line, $sformatf(" port %0d %s", p, position), p < 3 ? "," : ""};
    end

    // mid-burst test, and new marks for the next stop or reset
    if (event_name != "restart") begin
      for (int p = 0; p < 4; p++) if (stack_a_port_mid_burst(p, 0)) busy.push_back(p);
      stack_a_mid_burst = busy.size() > 0;
      if (!stack_a_mid_burst) line = {line, "; not mid-burst"};
      foreach (busy[i]) line = {line, i > 0 ? ", " : busy.size() > 1 ? "; mid-burst on ports " : "; mid-burst on port ",
                                $sformatf("%0d", busy[i])};
      for (int p = 0; p < 4; p++) begin
        stack_a_marked_op[p] = scoreboard.live[p].size() > 0 ? scoreboard.live[p][0] : null;
        stack_a_marked_strobes[p] = stack_a_marked_op[p] == null ? 0 : stack_a_marked_op[p].cycles_seen;
      end
    end
    $display("%s", line);
  endfunction

  // reset pulses
  // the pin rises 3 ns before a core edge, so the two edges of the synchronizer are the next two;
  // a forced access is driven in the two cycles that those edges sample
  task automatic core_reset_pulse(real length, bit access = 0);
    #($urandom_range(1, 119) / 10.0 + 0.05);
    core_rst_n = 1'b0;
    scoreboard.core_reset();
    channel.core_reset();
    for (int p = 0; p < PORTS; p++) channel.hold[p] = 1;
    scoreboard.reset_since[0] = $realtime;
    scoreboard.reset_since[1] = $realtime;
    update_domains();
    #(length);
    @(posedge core_clk);
    #0.1;
    if (access) begin
      channel.force_port = 0;
      channel.force_data = {3'd1, 2'd1, 3'b000, 24'h00005a};
      channel.force_credit_port = 1;
      channel.force_take_credit = 0;
      channel.force_count = 2;
    end
    @(negedge core_clk);
    #(core_period / 2.0 - 3.0);
    core_rst_n = 1'b1;
    channel.core_release();
    update_domains();
    fork
      begin
        repeat (3) @(negedge core_clk);
        scoreboard.core_release();
      end
    join_none
  endtask

  // the pulse starts off the stack clock edges, where the die would sample a half-cut strobe
  task automatic stack_reset_pulse(int s, real length);
    #0.3;
    if (s == 0) stka_rst_n = 1'b0;
    else stkb_rst_n = 1'b0;
    if (s == 0 && trace_stack_a) print_stack_a("reset");
    scoreboard.reset_since[s] = $realtime;
    scoreboard.stack_reset(s, $realtime);
    #(length);
    if (stack_run[s]) @(negedge (s == 0 ? stka_clk : stkb_clk));
    if (s == 0) stka_rst_n = 1'b1;
    else stkb_rst_n = 1'b1;
  endtask

  // the bridge is ready for traffic after a core reset
  task automatic wait_ready();
    real start = $realtime;
    wait (channel.stream_done);
    while (!(stack_clean[0] || !stack_run[0]) || !(stack_clean[1] || !stack_run[1])) begin
      #100.0;
      if ($realtime - start > 20000.0) begin
        scoreboard.fail("stacks not out of reset 20 us after the core reset");
        break;
      end
    end
    for (int p = 0; p < PORTS; p++) channel.hold[p] = !scoreboard.accepting[p];
  endtask

  task automatic start_up();
    core_rst_n = 1'b0;
    stka_rst_n = 1'b0;
    stkb_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scoreboard.stack_reset(0, 0.0);
    scoreboard.stack_reset(1, 0.0);
    #300.0;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    stka_rst_n = 1'b1;
    stkb_rst_n = 1'b1;
    core_reset_pulse(0.0);
    scoreboard.numbers_cleared();
    wait_ready();
  endtask

  task automatic stop_clock(int s);
    repeat ($urandom_range(1, 6)) @(s == 0 ? stka_clk : stkb_clk);
    #0.5;
    stack_run[s] = 0;
    update_domains();
    if (s == 0 && trace_stack_a) print_stack_a("stop");
  endtask

  // the clock stops low, so it restarts with a rising edge half a period after start_clock
  task automatic stop_clock_low(int s);
    @(negedge (s == 0 ? stka_clk : stkb_clk));
    #0.5;
    stack_run[s] = 0;
    update_domains();
  endtask

  task automatic start_clock(int s);
    stack_run[s] = 1;
    update_domains();
    if (s == 0 && trace_stack_a) print_stack_a("restart");
  endtask

  // ring helpers
  task automatic wait_taken(bit core, bit stka, bit stkb, real limit);
    real start = $realtime;
    real seen;
    ring.wait_loaded(seen);
    seen = ring.loaded_since;
    forever begin
      ring.status_since(seen);
      seen = ring.status_load_time;
      if (!(core && ring.status.core_update_pending) &&
          !(stka && ring.status.stack_update_pending[0]) &&
          !(stkb && ring.status.stack_update_pending[1]))
        break;
      if ($realtime - start > limit) begin
        scoreboard.fail($sformatf("configuration not taken %0.1f us after it was set (pending core %0d A %0d B %0d)",
                                  limit / 1000.0, ring.status.core_update_pending,
                                  ring.status.stack_update_pending[0], ring.status.stack_update_pending[1]));
        break;
      end
    end
  endtask

  task automatic set_lengths(int first, int last, int length);
    for (int p = first; p <= last; p++) ring.desired.burst_length[p] = length;
  endtask

  // the controller's own length for a port once the stack holds it
  function automatic void adopt_lengths();
    for (int p = 0; p < PORTS; p++) bench_length[p] = effective_length(ring.loaded.burst_length[p]);
  endfunction

  // wait until no operation word is queued or sent without having started
  task automatic wait_started(int first, int last, real limit);
    real start = $realtime;
    bit quiet;
    do begin
      quiet = 1;
      for (int p = first; p <= last; p++) begin
        if (queued_ops(p) > 0) quiet = 0;
        foreach (scoreboard.live[p][i]) if (scoreboard.live[p][i].state == OP_SENT) quiet = 0;
      end
      if (!quiet) #200.0;
      if ($realtime - start > limit) begin
        scoreboard.fail("operations did not start");
        for (int p = first; p <= last; p++) begin
          $display("port %0d: %0d operations queued, %0d open%s, hold %0d, credits %0d, %0d words queued", p,
                   queued_ops(p), scoreboard.live[p].size(),
                   scoreboard.live[p].size() > 0 ? {", first ", scoreboard.live[p][0].name()} : "",
                   channel.hold[p], channel.credits[p], channel.queued(p));
        end
        break;
      end
    end while (!quiet);
  endtask

  task automatic wait_mid_burst(int s, real limit);
    real start = $realtime;
    bit found = 0;
    while (!found) begin
      for (int p = 4 * s; p < 4 * s + 4; p++) if (scoreboard.in_burst(p, 8)) found = 1;
      if (!found) @(negedge (s == 0 ? stka_clk : stkb_clk));
      if ($realtime - start > limit) begin
        scoreboard.fail($sformatf("no burst running on stack %s", s == 0 ? "A" : "B"));
        break;
      end
    end
  endtask

  // a stack A burst has strobed since the last stop or reset and has more than 8 strobes left
  task automatic wait_stack_a_mid_burst(real limit);
    real start = $realtime;
    bit found = 0;
    while (!found) begin
      for (int p = 0; p < 4; p++) if (stack_a_port_mid_burst(p, 8)) found = 1;
      if (!found) @(negedge stka_clk);
      if ($realtime - start > limit) begin
        scoreboard.fail("no stack A burst has strobed since the last stop or reset");
        break;
      end
    end
  endtask

  // committed words of these ports have been sent, and a burst that may have been discarded sent nothing
  task automatic wait_settled(bit [PORTS-1:0] ports);
    real start = $realtime;
    bit waiting = 1;
    while (waiting) begin
      waiting = 0;
      for (int p = 0; p < PORTS; p++) begin
        if (!ports[p]) continue;
        if (!scoreboard.settled(p)) waiting = 1;
        else if (scoreboard.bursts[p].size() > 0 && scoreboard.bursts[p][0].discardable &&
                 $realtime - scoreboard.last_word_time[p] < 6000.0 && $realtime - start < 6000.0) waiting = 1;
      end
      if (waiting) #500.0;
      if ($realtime - start > 200000.0) begin
        scoreboard.fail($sformatf("ports %08b: committed words not sent within 200 us", ports));
        break;
      end
    end
    for (int p = 0; p < PORTS; p++) if (ports[p]) scoreboard.settle(p);
  endtask

  // the controller acknowledges the events it reads and sends again what was lost
  task automatic acknowledge_and_resume(bit [PORTS-1:0] ports);
    real start = $realtime;
    // a capture within 1 us of the call may come before the core has raised the flags of the event
    real seen = $realtime + 1000.0;
    bit done = 0;
    for (int p = 0; p < PORTS; p++) begin
      if (ports[p]) begin
        channel.hold[p] = 1;
        ring.desired.event_ack[p] = int'(4'(scoreboard.event_number(p)));
      end
    end
    // the flags are read as they leave the ring, ahead of the rest of the status
    while (!done) begin
      bit set;
      ring.flags_since(ports, seen, seen, set);
      done = !set;
      for (int p = 0; p < PORTS; p++) begin
        if (!ports[p]) continue;
        if (ring.desired.event_ack[p] != int'(4'(scoreboard.event_number(p)))) begin
          ring.desired.event_ack[p] = int'(4'(scoreboard.event_number(p)));
          done = 0;
        end
      end
      if (!done && $realtime - start > 400000.0) begin
        scoreboard.fail($sformatf("events of ports %08b not cleared 400 us after the acknowledge", ports));
        return;
      end
    end
    wait_settled(ports);
    for (int p = 0; p < PORTS; p++) begin
      if (!ports[p]) continue;
      channel.reissue(p);
      scoreboard.resume(p);
      channel.hold[p] = 0;
    end
  endtask

  // wait until every operation of these ports has finished and every committed word has been sent
  task automatic drain(real limit, bit [PORTS-1:0] ports = 8'hff);
    real start = $realtime;
    bit busy = 1;
    while (busy) begin
      busy = 0;
      for (int p = 0; p < PORTS; p++) begin
        if (ports[p] && (channel.queued(p) > 0 || scoreboard.live[p].size() > 0 || !scoreboard.settled(p))) busy = 1;
      end
      if (busy) #1000.0;
      if ($realtime - start > limit) begin
        for (int p = 0; p < PORTS; p++) begin
          if (ports[p] && (channel.queued(p) > 0 || scoreboard.live[p].size() > 0 || !scoreboard.settled(p)))
            scoreboard.fail($sformatf("port %0d not drained after %0.1f us: %0d words queued, %0d operations open, %0d committed words left",
                                      p, limit / 1000.0, channel.queued(p), scoreboard.live[p].size(),
                                      scoreboard.committed_words(p)));
        end
        break;
      end
    end
    wait_settled(ports);
    #2000.0;
  endtask

  task automatic check_credits(string where);
    for (int p = 0; p < PORTS; p++) begin
      if (channel.credits[p] != channel.depth)
        scoreboard.fail($sformatf("%s: port %0d holds %0d write credits at quiescence, gearbox depth %0d", where, p,
                                  channel.credits[p], channel.depth));
    end
  endtask

  function automatic longint sum_over(longint values[PORTS], int first, int last);
    longint total = 0;
    for (int p = first; p <= last; p++) total += values[p];
    return total;
  endfunction

  task automatic finish();
    scoreboard.final_check();
    $display("ring statuses checked %0d, frames started again %0d, write credits learned %0d per port", ring.statuses,
             ring.restarts, channel.depth);
    $display("ring_out checked in %0d cycles, ce_n between operations %0d times, first strobes after the guard %0d times",
             ring.out_checks, scoreboard.ce_gap_checks, scoreboard.prompt_checks);
    $display("FIGURE cycles %0d", channel.cycle);
    if (scoreboard.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", scoreboard.errors);
    $finish;
  endtask

  // tests

  function automatic void clear_window();
    channel.window_cycles = 0;
    for (int p = 0; p < PORTS; p++) channel.window_words[p] = 0;
  endfunction

  task automatic mid_burst_stop();
    wait_stack_a_mid_burst(200000.0);
    stop_clock(0);
    if (!stack_a_mid_burst)
      scoreboard.fail($sformatf("stack A stop %0d: no burst has strobed since the last event and has strobes left",
                                stack_a_events["stop"]));
    #($urandom_range(300, 4000) * 1.0);
    start_clock(0);
  endtask

  task automatic mid_burst_reset();
    wait_stack_a_mid_burst(200000.0);
    stack_reset_pulse(0, 125.0);
    if (!stack_a_mid_burst)
      scoreboard.fail($sformatf("stack A reset %0d: no burst has strobed since the last event and has strobes left",
                                stack_a_events["reset"]));
  endtask

  task automatic wait_quiescent(int s);
    real start = $realtime;
    real seen;
    ring.wait_loaded(seen);
    seen = ring.loaded_since;
    forever begin
      ring.status_since(seen);
      seen = ring.status_load_time;
      if (ring.status.quiescent[s]) break;
      if ($realtime - start > 300000.0) begin
        scoreboard.fail($sformatf("stack %s not quiescent 300 us after the stop request", s == 0 ? "A" : "B"));
        break;
      end
    end
  endtask

  // eight ports stream 2 KB reads
  task automatic test_workload(bit weighted);
    int bursts = weighted ? 2 : 3;
    int periods = weighted ? 1 : 2;
    real period = 2048 * 2.0 * stack_half;
    real window_start;
    real window_end;
    longint words = 0;
    longint pauses;
    longint gaps;
    real percent;
    string prefix = weighted ? "weighted_" : "";
    start_up();
    ring.running = 1;
    if (weighted) begin
      for (int p = 0; p < PORTS; p++) scoreboard.metrics_on[p] = 0;
      slot_shares(0);
      slot_shares(1);
      full_gearbox_steps();
      urgent_order();
      for (int p = 0; p < PORTS; p++) begin
        scoreboard.metrics_on[p] = 1;
        scoreboard.pause_cycles[p] = 0;
        scoreboard.gap_cycles[p] = 0;
        scoreboard.previous_burst[p] = null;
      end
      $display("case finding_5: 2 KB bursts at weights 15 and 1");
      for (int p = 0; p < PORTS; p++) ring.desired.weight[p] = p % 2 == 0 ? 15 : 1;
      wait_taken(1, 0, 0, 200000.0);
    end
    for (int p = 0; p < PORTS; p++) channel.credit_target[p] = 1000;
    for (int p = 0; p < PORTS; p++) begin
      for (int b = 0; b < bursts; b++) channel.enqueue(scoreboard.make_read(p, 512));
    end
    words = sum_over(channel.words_received, 0, PORTS - 1);
    while (sum_over(channel.words_received, 0, PORTS - 1) == words) @(negedge core_clk);
    words = 0;
    #1000.0;
    window_start = $realtime;
    clear_window();
    channel.counting = 1;
    #(periods * period);
    channel.counting = 0;
    window_end = $realtime;
    drain(300000.0);
    check_credits("end of workload");
    words = sum_over(channel.window_words, 0, PORTS - 1);
    percent = 100.0 * words / channel.window_cycles;
    pauses = sum_over(scoreboard.pause_cycles, 0, PORTS - 1);
    gaps = sum_over(scoreboard.gap_cycles, 0, PORTS - 1);
    $display("read words %0d in %0d core cycles from %0.1f to %0.1f ns", words, channel.window_cycles, window_start,
             window_end);
    $display("FIGURE %sread_slot_pct %0.2f", prefix, percent);
    $display("FIGURE %sdie_pause_cycles %0d", prefix, pauses);
    $display("FIGURE %sdie_gap_cycles %0d", prefix, gaps);
    if (!weighted) begin
      $display("FIGURE window_start_ns %0.0f", window_start);
      $display("FIGURE window_end_ns %0.0f", window_end);
    end
    if (pauses > 0) scoreboard.fail($sformatf("%0d die-bus pause cycles inside read bursts", pauses));
    if (gaps > 0) scoreboard.fail($sformatf("%0d idle cycles between streamed read bursts", gaps));
  endtask

  // every port holds a committed burst and 200 read credits, and all are eligible in each round.
  // in 10 rounds a port takes 10 times its weight, give or take one round's share at the ends of the
  // window, and in all exactly its credits. the second pattern sets the weight bits that the first clears.
  task automatic slot_shares(bit inverse);
    int weights[PORTS];
    int total = 0;
    longint base[PORTS];
    longint first;
    real start;
    nbr_op ops[PORTS];
    for (int p = 0; p < PORTS; p++) begin
      weights[p] = inverse ? 14 - p : p + 1;
      total += weights[p];
      ring.desired.weight[p] = weights[p];
      ring.desired.burst_length[p] = 256;
    end
    $display("case slot shares at weights %0d to %0d with exact read credits", weights[0], weights[7]);
    wait_taken(1, 1, 1, 200000.0);
    adopt_lengths();
    for (int p = 0; p < PORTS; p++) begin
      base[p] = channel.words_received[p];
      channel.credit_target[p] = 1000;
      channel.credit_budget[p] = channel.credits_given[p] + 200;
    end
    for (int p = 0; p < PORTS; p++) begin
      ops[p] = scoreboard.make_read(p, 256);
      channel.enqueue(ops[p]);
    end
    start = $realtime;
    forever begin
      bit all = 1;
      for (int p = 0; p < PORTS; p++) if (channel.words_received[p] == base[p]) all = 0;
      if (all) break;
      @(negedge core_clk);
      if ($realtime - start > 200000.0) begin
        scoreboard.fail("slot shares: not every port sent a word within 200 us");
        break;
      end
    end
    for (int p = 0; p < PORTS; p++) base[p] = channel.words_received[p];
    first = sum_over(channel.words_received, 0, PORTS - 1);
    while (sum_over(channel.words_received, 0, PORTS - 1) < first + 10 * total) @(negedge core_clk);
    for (int p = 0; p < PORTS; p++) begin
      longint taken = channel.words_received[p] - base[p];
      if (taken < 9 * weights[p] - 1 || taken > 11 * weights[p] + 1)
        scoreboard.fail($sformatf("port %0d at weight %0d took %0d of %0d slots (expected %0d)", p, weights[p], taken,
                                  10 * total, 10 * weights[p]));
    end
    #20000.0;
    for (int p = 0; p < PORTS; p++) begin
      if (channel.credits_given[p] != channel.credit_budget[p] || channel.words_received[p] != channel.credits_given[p])
        scoreboard.fail($sformatf("port %0d sent %0d read words for %0d read credits", p, channel.words_received[p],
                                  channel.credits_given[p]));
      channel.credit_budget[p] += 56;
    end
    drain(200000.0);
  endtask

  // with no read credit every SRAM fills with two bursts and every read gearbox with the third. each
  // credit then frees one word, and the die refills the gearbox one entry further on, so in N + 1 stops
  // every entry holds the oldest word of a full gearbox. a gearbox is taken as full once its burst has
  // made no strobe for 500 ns.
  task automatic full_gearbox_steps();
    nbr_op last[PORTS];
    int target[PORTS];
    int seen[PORTS];
    $display("case read gearboxes full at each of their entries, one read credit at a time");
    for (int p = 0; p < PORTS; p++) begin
      channel.credit_budget[p] = channel.credits_given[p];
      for (int b = 0; b < 512 / bench_length[p]; b++) channel.enqueue(scoreboard.make_read(p, bench_length[p]));
      last[p] = scoreboard.make_read(p, bench_length[p]);
      channel.enqueue(last[p]);
      target[p] = 4;
    end
    for (int step = 0; step <= channel.depth; step++) begin
      real start = $realtime;
      real still_since = $realtime;
      for (int p = 0; p < PORTS; p++) seen[p] = -1;
      forever begin
        bit moved = 0;
        bit short = 0;
        for (int p = 0; p < PORTS; p++) begin
          if (last[p].cycles_seen != seen[p]) moved = 1;
          if (last[p].cycles_seen < target[p]) short = 1;
          seen[p] = last[p].cycles_seen;
        end
        if (moved) still_since = $realtime;
        if (!short && $realtime - still_since >= 500.0) break;
        if ($realtime - start > 100000.0) begin
          scoreboard.fail($sformatf("read gearboxes not refilled within 100 us after %0d single credits", step));
          break;
        end
        #100.0;
      end
      for (int p = 0; p < PORTS; p++) begin
        target[p] = seen[p] + 4;
        channel.credit_budget[p]++;
      end
    end
    for (int p = 0; p < PORTS; p++) channel.credit_budget[p] = -1;
    drain(200000.0);
  endtask

  // no die port has made a read strobe for 2 us
  task automatic wait_strobes_still(real limit);
    real start = $realtime;
    real still_since = $realtime;
    longint seen[PORTS];
    forever begin
      bit moved = 0;
      for (int p = 0; p < PORTS; p++) begin
        if (scoreboard.die_strobes[p] != seen[p]) moved = 1;
        seen[p] = scoreboard.die_strobes[p];
      end
      if (moved) still_since = $realtime;
      if ($realtime - still_since >= 2000.0) break;
      if ($realtime - start > limit) begin
        scoreboard.fail("die ports still strobing with every SRAM full");
        break;
      end
      #100.0;
    end
  endtask

  // at weight 0 every SRAM fills and every read gearbox behind it, except on port 5, which gets one
  // burst only. when the weights return to 1 the seven urgent ports take turns ahead of port 5.
  task automatic urgent_order();
    real when;
    longint first;
    $display("case urgent ports in round-robin order ahead of the round");
    for (int p = 0; p < PORTS; p++) begin
      ring.desired.weight[p] = 0;
      ring.desired.burst_length[p] = 512;
    end
    wait_taken(1, 1, 1, 200000.0);
    adopt_lengths();
    for (int p = 0; p < PORTS; p++) begin
      channel.enqueue(scoreboard.make_read(p, 512));
      if (p != 5) channel.enqueue(scoreboard.make_read(p, 512));
    end
    for (int p = 0; p < PORTS; p++) channel.credit_budget[p] = -1;
    first = sum_over(channel.words_received, 0, PORTS - 1);
    wait_started(0, 7, 200000.0);
    wait_strobes_still(200000.0);
    #10000.0;
    if (sum_over(channel.words_received, 0, PORTS - 1) != first)
      scoreboard.fail("read words sent at weight 0");
    // the weights must change in one load, so the frame starts after they are set
    ring.halt();
    for (int p = 0; p < PORTS; p++) ring.desired.weight[p] = 1;
    channel.order_log.delete();
    channel.order_logging = 1;
    ring.running = 1;
    ring.wait_loaded(when);
    while (channel.order_log.size() < 28) @(negedge core_clk);
    channel.order_logging = 0;
    for (int i = 0; i < 28; i++) begin
      if (channel.order_log[i] == 5)
        scoreboard.fail($sformatf("port 5 granted in slot %0d while seven ports were urgent", i));
      for (int j = i + 1; j < i + 7 && j < 28; j++) begin
        if (channel.order_log[i] == channel.order_log[j])
          scoreboard.fail($sformatf("urgent port %0d granted in slots %0d and %0d with six others urgent", channel.order_log[i],
                                    i, j));
      end
    end
    drain(400000.0);
  endtask

  // stack A stopped, restarted and reset under traffic on both stacks
  task automatic test_stop_restart();
    int stops = 0;
    int requested_stops = 0;
    int resets = 0;
    int loads_stopped = 0;
    real window_start;
    real window_end;
    real when;
    trace_stack_a = 1;
    start_up();
    ring.running = 1;
    for (int p = 0; p < PORTS; p++) begin
      channel.credit_target[p] = 1000;
      traffic_depth[p] = p < 4 ? 1 : 2;
      read_percent[p] = p < 4 ? 45 : 50;
      command_percent[p] = p < 4 ? 10 : 0;
      scoreboard.metrics_on[p] = p >= 4;
      traffic_on[p] = 1;
    end
    #30000.0;

    // stop on request, two loads while stopped, a new burst length for ports 0 and 1
    for (int p = 0; p < 4; p++) traffic_on[p] = 0;
    wait_started(0, 3, 200000.0);
    channel.hold_ops[0] = 1;
    channel.hold_ops[1] = 1;
    ring.desired.stka_stop = 1;
    wait_quiescent(0);
    scoreboard.strobes_forbidden[0] = 1;

    $display("case an operation word waiting under the stop request");
    channel.enqueue(scoreboard.make_command(2, 1, 3'b000, 24'h0000e7));
    wait_sent(2);
    repeat (24) begin
      @(negedge stka_clk);
      if (die_ce_n[2] !== 1'b1) scoreboard.fail("port 2: ce_n 0 under a stop request with its operation word waiting");
    end
    window_start = $realtime;
    stop_clock(0);
    requested_stops++;
    set_lengths(0, 1, 64);
    ring.wait_loaded(when);
    if (!stack_run[0]) loads_stopped++;
    set_lengths(0, 1, 32);
    ring.desired.stka_stop = 0;
    ring.wait_loaded(when);
    if (!stack_run[0]) loads_stopped++;
    #($urandom_range(500, 3000) * 1.0);
    scoreboard.strobes_forbidden[0] = 0;
    start_clock(0);
    for (int p = 0; p < 4; p++) traffic_on[p] = 1;
    fork
      begin
        wait_taken(0, 1, 0, 200000.0);
        adopt_lengths();
        channel.hold_ops[0] = 0;
        channel.hold_ops[1] = 0;
        $display("case stack A uses burst length %0d on ports 0 and 1 after the restart", bench_length[0]);
      end
    join_none

    // stops without a request, mid-burst
    repeat (4) begin
      mid_burst_stop();
      stops += stack_a_mid_burst;
      #($urandom_range(2000, 6000) * 1.0);
    end

    // first reset, mid-burst, at the minimum length
    mid_burst_reset();
    resets += stack_a_mid_burst;
    #($urandom_range(0, 1000) * 1.0);
    acknowledge_and_resume(8'h0f);

    repeat (4) begin
      mid_burst_stop();
      stops += stack_a_mid_burst;
      #($urandom_range(2000, 6000) * 1.0);
    end

    // second stop on request
    ring.desired.stka_stop = 1;
    wait_quiescent(0);
    scoreboard.strobes_forbidden[0] = 1;
    stop_clock(0);
    requested_stops++;
    #($urandom_range(1000, 4000) * 1.0);
    start_clock(0);
    ring.desired.stka_stop = 0;
    ring.wait_loaded(when);
    scoreboard.strobes_forbidden[0] = 0;

    // the bursts that the request held open strobe again only once its release reaches the stack
    repeat (2) begin
      mid_burst_stop();
      stops += stack_a_mid_burst;
      #($urandom_range(2000, 6000) * 1.0);
    end

    // second reset
    mid_burst_reset();
    resets += stack_a_mid_burst;
    window_end = $realtime;
    #($urandom_range(0, 1000) * 1.0);
    acknowledge_and_resume(8'h0f);

    #20000.0;
    for (int p = 0; p < PORTS; p++) traffic_on[p] = 0;
    drain(400000.0);
    check_credits("end of stop_restart");
    scoreboard.final_check();
    $display("FIGURE stka_clock_stops %0d", stops);
    $display("FIGURE stka_requested_stops %0d", requested_stops);
    $display("FIGURE stka_resets %0d", resets);
    $display("FIGURE stka_loads_while_stopped %0d", loads_stopped);
    $display("FIGURE stop_restart_core_cycles %0d", int'((window_end - window_start) / core_period));
    $display("FIGURE stop_restart_word_errors %0d", scoreboard.word_errors + scoreboard.die_mismatches);
    $display("FIGURE stkb_pause_cycles %0d", sum_over(scoreboard.pause_cycles, 4, 7));
    $display("FIGURE stkb_gap_cycles %0d", sum_over(scoreboard.gap_cycles, 4, 7));
    $display("stack A bursts received %0d, discarded %0d; stack B bursts received %0d",
             sum_over(scoreboard.bursts_received, 0, 3), sum_over(scoreboard.bursts_discarded, 0, 3),
             sum_over(scoreboard.bursts_received, 4, 7));
    if (loads_stopped < 2) scoreboard.fail("fewer than two ring loads while stack A was stopped");
    if (sum_over(scoreboard.pause_cycles, 4, 7) > 0) scoreboard.fail("stack B paused while stack A stopped or reset");
    if (sum_over(scoreboard.gap_cycles, 4, 7) > 0) scoreboard.fail("stack B idle between streamed bursts");
  endtask

  task automatic program_sequence(int p, int length);
    channel.enqueue(scoreboard.make_command(p, 3, 3'b110, {8'($urandom), 8'($urandom), 8'h80}));
    channel.enqueue(scoreboard.make_write(p, length));
    channel.enqueue(scoreboard.make_command(p, 1, 3'b000, 24'h000010));
  endtask

  task automatic page_read(int p, int length);
    channel.enqueue(scoreboard.make_command(p, 3, 3'b110, {8'($urandom), 8'($urandom), 8'h00}));
    channel.enqueue(scoreboard.make_command(p, 1, 3'b000, 24'h000030));
    channel.enqueue(scoreboard.make_read(p, length));
  endtask

  task automatic wait_die_done(nbr_op op, real limit);
    real start = $realtime;
    while (op.state == OP_QUEUED || op.state == OP_SENT || op.state == OP_RUNNING) begin
      #200.0;
      if ($realtime - start > limit) begin
        scoreboard.fail($sformatf("%s not finished on the die after %0.1f us", op.name(), limit / 1000.0));
        break;
      end
    end
  endtask

  task automatic wait_sent(int p);
    while (channel.queued(p) > 0) #100.0;
  endtask

  // writes, commands and no-operations on every port at the channel's full rate
  task automatic test_writes();
    int lengths[PORTS] = '{16, 24, 37, 64, 100, 128, 200, 512};
    longint bytes;
    start_up();
    ring.running = 1;
    for (int p = 0; p < PORTS; p++) ring.desired.burst_length[p] = lengths[p];
    wait_taken(0, 1, 1, 200000.0);
    adopt_lengths();
    for (int p = 0; p < PORTS; p++) channel.credit_target[p] = 1000;
    $display("case writes on all ports at one word per channel cycle");
    for (int p = 0; p < PORTS; p++) begin
      int words = 0;
      for (int count = 0; count <= 3; count++) begin
        channel.enqueue(scoreboard.make_command(p, count, 3'($urandom), {random_command(), random_command(),
                                                                          random_command()}));
      end
      channel.enqueue(scoreboard.make_nop(p));
      channel.enqueue(scoreboard.make_nop(p));
      while (words < 500) begin
        program_sequence(p, bench_length[p]);
        words += bench_length[p];
      end
      page_read(p, bench_length[p]);
    end
    drain(400000.0);
    check_credits("end of writes");
    bytes = sum_over(scoreboard.die_bytes_written, 0, PORTS - 1);
    $display("FIGURE die_write_bytes %0d", bytes);
    $display("FIGURE channel_words_sent %0d", channel.words_sent);
  endtask

  // parity errors, ports in reset, zero credits, zero weights, shortest and longest bursts
  task automatic test_errors();
    int lengths[PORTS] = '{64, 64, 16, 512, 512, 16, 16, 512};
    int full_ports[2] = '{0, 7};
    nbr_op op;
    start_up();
    ring.running = 1;
    for (int p = 0; p < PORTS; p++) ring.desired.burst_length[p] = lengths[p];
    // port 3 has no traffic before its zero-weight case, so its weight goes to 0 with the lengths
    ring.desired.weight[3] = 0;
    wait_taken(1, 1, 1, 200000.0);
    adopt_lengths();
    for (int p = 0; p < PORTS; p++) channel.credit_target[p] = p == 2 ? 0 : 1000;

    // four ports, each with its own parity error, acknowledged together
    fork
      begin
        nbr_op bad = scoreboard.make_command(0, 2, 3'b010, 24'h001205);
        $display("case parity error on an operation word (port 0)");
        channel.corrupt_words[bad.serial] = 0;
        channel.enqueue(bad);
        channel.enqueue(scoreboard.make_command(0, 1, 3'b000, 24'h0000ee));
        channel.enqueue(scoreboard.make_write(0, 64));
        wait_sent(0);
      end
      begin
        nbr_op bad = scoreboard.make_write(1, 64);
        $display("case parity error on a data word of a write burst (port 1)");
        channel.corrupt_words[bad.serial] = 21;
        channel.enqueue(bad);
        channel.enqueue(scoreboard.make_command(1, 2, 3'b000, 24'h003344));
        channel.enqueue(scoreboard.make_read(1, 64));
        wait_sent(1);
      end
      begin
        nbr_op burst = scoreboard.make_read(4, 512);
        nbr_op bad = scoreboard.make_nop(4);
        $display("case parity error during a read burst (port 4)");
        channel.enqueue(burst);
        while (burst.cycles_seen < 400) #200.0;
        channel.corrupt_words[bad.serial] = 0;
        channel.enqueue(bad);
        wait_sent(4);
      end
      begin
        nbr_op burst = scoreboard.make_read(7, 512);
        nbr_op bad = scoreboard.make_nop(7);
        $display("case parity error in the first words of a read burst (port 7)");
        channel.enqueue(burst);
        while (burst.cycles_seen == 0) #200.0;
        channel.corrupt_words[bad.serial] = 0;
        channel.enqueue(bad);
        wait_sent(7);
      end
    join
    #3000.0;
    acknowledge_and_resume(8'h93);

    // stack B in reset while stack A ports 2 and 3 run their credit and weight cases
    fork
      begin
        $display("case words for ports whose stack is in reset");
        stkb_rst_n = 1'b0;
        scoreboard.reset_since[1] = $realtime;
        scoreboard.stack_reset(1, $realtime);
        #200.0;
        for (int i = 0; i < 3; i++) begin
          channel.enqueue(scoreboard.make_command(5, 1, 3'b000, 24'h0000a1));
          channel.enqueue(scoreboard.make_write(6, 16));
        end
        wait_sent(5);
        wait_sent(6);
        #2000.0;
        @(negedge stkb_clk);
        stkb_rst_n = 1'b1;
        acknowledge_and_resume(8'hf0);
      end
      begin
        nbr_op short;
        nbr_op first;
        nbr_op second;
        $display("case zero read credits");
        short = scoreboard.make_read(2, 16);
        channel.enqueue(short);
        wait_die_done(short, 100000.0);
        #5000.0;
        if (channel.words_received[2] != 0)
          scoreboard.fail($sformatf("port 2 sent %0d read words with no read credit", channel.words_received[2]));
        channel.credit_budget[2] = channel.credits_given[2] + 5;
        channel.credit_target[2] = 1000;
        #3000.0;
        if (channel.words_received[2] != 5)
          scoreboard.fail($sformatf("port 2 sent %0d read words for 5 read credits", channel.words_received[2]));
        channel.credit_budget[2] = -1;

        $display("case zero weight, also while the port is urgent");
        scoreboard.metrics_on[3] = 0;
        first = scoreboard.make_read(3, 512);
        channel.enqueue(first);
        second = scoreboard.make_read(3, 512);
        channel.enqueue(second);
        wait_die_done(first, 200000.0);
        #10000.0;
        if (second.cycles_seen == 0 || second.cycles_seen > 4 * (channel.depth + 2))
          scoreboard.fail($sformatf("port 3 at weight 0 with a full SRAM made %0d strobes of its next burst", second.cycles_seen));
        if (channel.words_received[3] != 0)
          scoreboard.fail($sformatf("port 3 at weight 0 sent %0d read words", channel.words_received[3]));
        ring.desired.weight[3] = 1;
      end
    join

    $display("case a word sent without a credit to a full write gearbox, on ports 0 and 7");
    stop_clock(0);
    stop_clock(1);
    for (int i = 0; i < 2 * channel.depth; i++) begin
      channel.enqueue(scoreboard.make_command(0, 1, 3'b000, 24'h000066));
      channel.enqueue(scoreboard.make_command(7, 1, 3'b000, 24'h000067));
    end
    while (channel.credits[0] > 0 || channel.credits[7] > 0) #100.0;
    #1000.0;
    foreach (full_ports[i]) begin
      channel.force_port = full_ports[i];
      channel.force_data = {3'd1, 2'd1, 3'b000, 24'h000099};
      channel.force_take_credit = 0;
      channel.force_count = 1;
      scoreboard.forced_drop(full_ports[i]);
      #500.0;
    end
    #1000.0;
    start_clock(0);
    start_clock(1);
    wait_sent(0);
    wait_sent(7);

    $display("case bursts of 16 and 512 words");
    for (int p = 4; p < PORTS; p++) begin
      read_percent[p] = 50;
      command_percent[p] = 10;
      traffic_depth[p] = 2;
      traffic_on[p] = 1;
    end
    traffic_on[2] = 1;
    #70000.0;
    for (int p = 0; p < PORTS; p++) traffic_on[p] = 0;
    drain(400000.0);
    check_credits("end of errors");

    $display("case abort_as_contracted: parity error behind a stopped stack A clock, acknowledged before the restart");
    abort_behind_stopped_clock(1, 1);
    $display("case parity error behind a stopped stack A clock, acknowledged after the restart");
    abort_behind_stopped_clock(1, 0);

    $display("case abort_ends_early: parity error with words queued behind a running write burst, acknowledged at once");
    abort_with_queued_words(0);
    $display("case status_ignores_level: stack A reset while its clock is stopped, acknowledged before the restart");
    reset_behind_stopped_clock(2);

    $display("case event_number of port 6 wrapped to 0, acknowledged by the defaults of a ring reset");
    while (scoreboard.event_count[6] % 16 != 0 || !scoreboard.error_flag[6]) begin
      op = scoreboard.make_nop(6);
      channel.corrupt_words[op.serial] = 0;
      channel.enqueue(op);
      wait_sent(6);
      #200.0;
    end
    wait_started(0, 7, 100000.0);
    // the defaults must acknowledge more than 1 us after the last event, so that the order is known
    #1000.0;
    ring_reset_mid_traffic();
    if (ring.status.error_flag[6] !== 1'b0 || ring.status.event_number[6] !== 0)
      scoreboard.fail($sformatf("port 6 after the ring reset: error_flag %0d, event_number %0d (expected 0 and 0)",
                                ring.status.error_flag[6], ring.status.event_number[6]));
    acknowledge_and_resume(8'h40);
    channel.enqueue(scoreboard.make_read(6, 512));
    drain(400000.0);
    check_credits("end of errors");
  endtask

  // the burst's operation word and data words take all but one of the port's write credits while its
  // stack clock is stopped, and the word on the last credit has a parity error. the data words decode as
  // three-byte commands, so one that runs as an operation after the restart shows on the die.
  task automatic abort_behind_stopped_clock(int p, bit acknowledge_stopped);
    int s = stack_of(p);
    nbr_op op = scoreboard.make_write(p, bench_length[p]);
    for (int i = 1; i < op.words.size(); i++)
      op.words[i] = {3'd1, 2'd3, 3'b000, random_command(), random_command(), random_command()};
    channel.corrupt_words[op.serial] = channel.depth - 1;
    stop_clock(s);
    channel.enqueue(op);
    wait_sent(p);
    #1000.0;
    channel.hold[p] = 1;
    if (channel.credits[p] != 1)
      scoreboard.fail($sformatf("port %0d holds %0d write credits with %0d words queued behind its stopped clock (expected 1)",
                                p, channel.credits[p], channel.depth - 1));

    if (acknowledge_stopped) begin
      ring.desired.event_ack[p] = int'(4'(scoreboard.event_number(p)));
      wait_taken(1, 0, 0, 200000.0);
      if (ring.status.error_flag[p] !== 1'b0 || stack_run[s])
        scoreboard.fail($sformatf("port %0d: error_flag %0d after the core took the acknowledge, stack clock running %0d",
                                  p, ring.status.error_flag[p], stack_run[s]));
    end

    // the discard of N words and the abort handshake take well under 3 us
    quiet_port = p;
    quiet_cycles = 0;
    quiet_strobes = 0;
    start_clock(s);
    #3000.0;
    if (channel.credits[p] != channel.depth)
      scoreboard.fail($sformatf("port %0d holds %0d write credits 3 us after the restart (expected %0d)", p,
                                channel.credits[p], channel.depth));
    acknowledge_and_resume(8'h01 << p);
    quiet_port = -1;
    if (quiet_cycles > 0)
      scoreboard.fail($sformatf("port %0d: %0d die cycles with ce_n at 0, %0d of them strobes, between the restart and the resume after a parity abort",
                                p, quiet_cycles, quiet_strobes));

    channel.enqueue(scoreboard.make_command(p, 1, 3'b000, 24'h000070));
    channel.enqueue(scoreboard.make_read(p, bench_length[p]));
    drain(100000.0);
    check_credits("parity error behind a stopped clock");
  endtask

  // a write burst whose data words decode as three-byte commands, so that one taken as an operation shows on the die
  function automatic nbr_op command_like_write(int p);
    nbr_op op = scoreboard.make_write(p, bench_length[p]);
    for (int i = 1; i < op.words.size(); i++)
      op.words[i] = {3'd1, 2'd3, 3'b000, random_command(), random_command(), random_command()};
    return op;
  endfunction

  // the channel sends a word a cycle and the die takes one every 4 stack cycles, so the gearbox holds about
  // 10 words when the bad one arrives
  task automatic abort_with_queued_words(int p);
    nbr_op op = command_like_write(p);
    channel.corrupt_words[op.serial] = 12;
    channel.enqueue(op);
    channel.enqueue(scoreboard.make_command(p, 1, 3'b000, 24'h000071));
    wait_sent(p);
    acknowledge_and_resume(8'h01 << p);
    channel.enqueue(scoreboard.make_read(p, bench_length[p]));
    drain(100000.0);
    check_credits("abort_ends_early");
  endtask

  // the reset pulse ends while the clock is stopped, so the flush of the queued words waits for the restart
  // and reset_flag must stay 1 after the acknowledge until then
  task automatic reset_behind_stopped_clock(int p);
    int s = stack_of(p);
    bit [PORTS-1:0] ports = s == 0 ? 8'h0f : 8'hf0;
    real when;
    nbr_op op = command_like_write(p);
    stop_clock(s);
    channel.enqueue(op);
    while (channel.credits[p] > 0 && channel.queued(p) > 0) #100.0;
    #500.0;
    stack_reset_pulse(s, 125.0);
    for (int q = 4 * s; q < 4 * s + 4; q++) begin
      channel.hold[q] = 1;
      ring.desired.event_ack[q] = int'(4'(scoreboard.event_number(q)));
    end
    ring.wait_loaded(when);
    ring.next_status();
    if (ring.status.reset_flag[p] !== 1'b1 || ring.status.error_flag[p] !== 1'b0 || stack_run[s])
      scoreboard.fail($sformatf("port %0d after the acknowledge with its stack clock stopped: reset_flag %0d error_flag %0d (expected 1 and 0)",
                                p, ring.status.reset_flag[p], ring.status.error_flag[p]));
    start_clock(s);
    acknowledge_and_resume(ports);
    channel.enqueue(scoreboard.make_command(p, 1, 3'b000, 24'h000072));
    channel.enqueue(scoreboard.make_read(p, bench_length[p]));
    drain(100000.0);
    check_credits("status_ignores_level");
  endtask

  // a write burst of exactly the new length, followed by a command that marks its end
  task automatic marked_write(int p, int length);
    channel.enqueue(scoreboard.make_write(p, length));
    channel.enqueue(scoreboard.make_command(p, 1, 3'b000, 24'h0000e7));
  endtask

  // one directed case for each review finding and for the interface cases
  task automatic test_review();
    nbr_op op;
    longint pauses;
    start_up();
    ring.running = 1;
    for (int p = 0; p < PORTS; p++) channel.credit_target[p] = 1000;

    $display("case finding_1: core reset with stack A stopped, then a stack reset in a write burst");
    #2000.0;
    stop_clock(0);
    core_reset_pulse(125.0);
    wait_ready();
    #3000.0;
    start_clock(0);
    wait (stack_clean[0]);
    for (int p = 0; p < 4; p++) channel.hold[p] = !scoreboard.accepting[p];
    op = scoreboard.make_write(0, bench_length[0]);
    channel.enqueue(op);
    channel.enqueue(scoreboard.make_read(1, bench_length[1]));
    while (op.cycles_seen < 300) #200.0;
    stack_reset_pulse(0, 125.0);
    acknowledge_and_resume(8'h0f);
    drain(400000.0);
    check_credits("finding_1");

    $display("case finding_2: burst length 512 to 16 while bursts run, then a ring reset to the defaults");
    channel.enqueue(scoreboard.make_read(2, bench_length[2]));
    channel.enqueue(scoreboard.make_write(3, bench_length[3]));
    wait_started(2, 3, 100000.0);
    while (!scoreboard.in_burst(2, 400)) #200.0;
    set_lengths(2, 5, 16);
    for (int p = 2; p <= 5; p++) channel.hold_ops[p] = 1;
    wait_taken(0, 1, 1, 200000.0);
    adopt_lengths();
    for (int p = 2; p <= 5; p++) channel.hold_ops[p] = 0;
    for (int i = 0; i < 3; i++) begin
      for (int p = 2; p <= 5; p++) begin
        channel.enqueue(scoreboard.make_read(p, 16));
        channel.enqueue(scoreboard.make_write(p, 16));
      end
    end
    drain(400000.0);
    op = scoreboard.make_read(4, 16);
    channel.enqueue(op);
    channel.enqueue(scoreboard.make_read(5, 16));
    while (!scoreboard.in_burst(4, 20)) #20.0;
    ring_reset_mid_traffic();
    for (int p = 0; p < PORTS; p++) channel.enqueue(scoreboard.make_read(p, bench_length[p]));
    drain(400000.0);

    // stack A and stack B cases in two threads, each on its own stack's ports
    fork
      begin
        real loaded_at;
        real first_load;
        nbr_op bad = scoreboard.make_write(1, bench_length[1]);
        $display("case finding_4: parity error on a data word of a write burst");
        channel.corrupt_words[bad.serial] = 100;
        channel.enqueue(bad);
        channel.enqueue(scoreboard.make_command(1, 3, 3'b110, 24'h020180));
        channel.enqueue(scoreboard.make_read(1, bench_length[1]));
        wait_sent(1);
        #3000.0;
        acknowledge_and_resume(8'h02);
        drain(400000.0, 8'h0f);

        $display("case finding_6: two ring loads while stack A is stopped");
        stop_clock(0);
        ring.desired.stka_stop = 1;
        ring.desired.burst_length[0] = 100;
        ring.wait_loaded(first_load);
        ring.desired.stka_stop = 0;
        ring.desired.burst_length[0] = 48;
        ring.wait_loaded(loaded_at);
        if (stack_run[0]) scoreboard.fail("stack A clock ran during the two loads");
        channel.hold_ops[0] = 1;
        ring.status_since(first_load);
        if (ring.status.stack_update_pending[0] !== 1'b1)
          scoreboard.fail("stka_update_pending is 0 while stack A is stopped with a load pending");
        start_clock(0);
        wait_taken(0, 1, 0, 200000.0);
        adopt_lengths();
        channel.hold_ops[0] = 0;
        marked_write(0, 48);
        channel.enqueue(scoreboard.make_read(0, 48));
        drain(400000.0, 8'h0f);

        $display("case c: burst length change while stack A is stopped, write burst after the update");
        stop_clock(0);
        ring.desired.burst_length[1] = 40;
        channel.hold_ops[1] = 1;
        ring.wait_loaded(loaded_at);
        ring.next_status();
        if (ring.status.stack_update_pending[0] !== 1'b1)
          scoreboard.fail("stka_update_pending is 0 while stack A is stopped with a new burst length");
        #($urandom_range(1000, 5000) * 1.0);
        start_clock(0);
        wait_taken(0, 1, 0, 200000.0);
        adopt_lengths();
        channel.hold_ops[1] = 0;
        marked_write(1, 40);
        drain(100000.0, 8'h0f);

        $display("case e: a one-cycle command between a three-cycle command and a write burst, all words waiting");
        channel.enqueue(scoreboard.make_command(2, 3, 3'b110, 24'h000080));
        channel.enqueue(scoreboard.make_command(2, 1, 3'b000, 24'h000085));
        channel.enqueue(scoreboard.make_write(2, bench_length[2]));
        drain(100000.0, 8'h0f);
      end
      begin
        nbr_op burst;
        $display("case finding_3: stack B reset at the last word of one burst and in a word of another");
        // port 5 takes the length of case a in the same load
        set_lengths(4, 7, 16);
        ring.desired.burst_length[5] = 64;
        for (int p = 4; p < 8; p++) channel.hold_ops[p] = 1;
        wait_taken(0, 0, 1, 200000.0);
        adopt_lengths();
        for (int p = 4; p < 8; p++) channel.hold_ops[p] = 0;
        burst = scoreboard.make_read(6, 16);
        channel.enqueue(burst);
        #150.0;
        channel.enqueue(scoreboard.make_read(7, 16));
        while (burst.cycles_seen < 64) @(negedge stkb_clk);
        #($urandom_range(0, 120) * 1.0);
        stack_reset_pulse(1, 125.0);
        acknowledge_and_resume(8'hf0);
        drain(400000.0, 8'hf0);
        // port 7 takes the weight and length of commit_to_write_pointer while cases a to d run
        ring.desired.weight[7] = 0;
        ring.desired.burst_length[7] = 20;

        $display("case a: strobe enables give one byte per enabled cycle at the full rate");
        pauses = scoreboard.pause_cycles[5];
        channel.enqueue(scoreboard.make_write(5, 64));
        channel.enqueue(scoreboard.make_read(5, 64));
        channel.enqueue(scoreboard.make_write(5, 64));
        drain(100000.0, 8'hf0);
        if (scoreboard.pause_cycles[5] != pauses)
          scoreboard.fail($sformatf("port 5 paused %0d cycles in bursts at the full rate", scoreboard.pause_cycles[5] - pauses));

        $display("case b: read burst after a page read with a busy delay of 100 ns");
        g_die[6].die.set_busy(100.0, 100.0, 60.0, 900.0);
        for (int i = 0; i < 3; i++) begin
          g_die[6].die.expect_prompt_start();
          page_read(6, 16);
          drain(100000.0, 8'hf0);
        end
        g_die[6].die.set_busy(0.0, 100.0, 150.0, 1500.0);
        $display("case b: read burst right after a command that leaves the die ready");
        channel.enqueue(scoreboard.make_command(6, 1, 3'b000, 24'h0000e7));
        channel.enqueue(scoreboard.make_read(6, bench_length[6]));
        drain(100000.0, 8'hf0);

        $display("case d: second stack reset during a write burst after the first was acknowledged");
        stack_reset_pulse(1, 125.0);
        acknowledge_and_resume(8'hf0);
        burst = scoreboard.make_write(4, bench_length[4]);
        channel.enqueue(burst);
        while (burst.cycles_seen < 2 * bench_length[4]) @(negedge stkb_clk);
        stack_reset_pulse(1, 125.0);
        wait_sent(4);
        ring.next_status();
        ring.status_since(ring.status_load_time);
        if (ring.status.reset_flag[4] !== 1'b1)
          scoreboard.fail("port 4 reset_flag cleared by the ring's repeated update after the second reset");
        acknowledge_and_resume(8'hf0);
        drain(400000.0, 8'hf0);

        $display("case commit_to_write_pointer: read gearbox backlog across a burst boundary as a full SRAM drains");
        backlog_across_boundary(7);
      end
    join
    drain(100000.0);
    check_credits("end of review");
  endtask

  // at weight 0 the SRAM fills with 20-word bursts, which leaves a burst boundary inside the read gearbox.
  // stack B then stops, so the burst after that boundary cannot complete, and the weight returns to 1: the
  // backlog enters the SRAM one word a cycle and only whole bursts may be sent.
  task automatic backlog_across_boundary(int p);
    int s = stack_of(p);
    real still_since;
    longint seen = -1;
    longint base;
    longint committed;
    channel.hold_ops[p] = 1;
    ring.desired.weight[p] = 0;
    ring.desired.burst_length[p] = 20;
    if (s == 0) wait_taken(1, 1, 0, 200000.0);
    else wait_taken(1, 0, 1, 200000.0);
    adopt_lengths();
    channel.hold_ops[p] = 0;
    base = scoreboard.die_strobes[p];
    for (int b = 0; b < 29; b++) channel.enqueue(scoreboard.make_read(p, 20));
    still_since = $realtime;
    while (scoreboard.die_strobes[p] - base < 4 * 520 || $realtime - still_since < 500.0) begin
      #100.0;
      if (scoreboard.die_strobes[p] != seen) still_since = $realtime;
      seen = scoreboard.die_strobes[p];
    end
    stop_clock(s);
    committed = channel.words_received[p] + scoreboard.committed_words(p);
    ring.desired.weight[p] = 1;
    wait_taken(1, 0, 0, 200000.0);
    #8000.0;
    if (channel.words_received[p] != committed)
      scoreboard.fail($sformatf("port %0d sent %0d read words with its stack stopped, %0d were committed", p,
                                channel.words_received[p], committed));
    start_clock(s);
    drain(200000.0, s == 0 ? 8'h0f : 8'hf0);
  endtask

  // ring reset with the controller's words all started; the defaults reach every destination
  task automatic ring_reset_mid_traffic();
    ring.halt();
    #($urandom_range(0, 99) * 1.0);
    ring_rst_n = 1'b0;
    ring.reset_state();
    for (int p = 0; p < PORTS; p++) channel.hold_ops[p] = 1;
    repeat (2) begin
      @(negedge ring_clk);
      if (ring_out !== 1'b0) scoreboard.fail("ring_out not 0 in ring reset");
    end
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring.busy = 1;
    for (int i = 0; i < 3; i++) begin
      if (ring_out !== 1'b0) scoreboard.fail($sformatf("ring_out not 0 in cycle %0d after the ring reset", i));
      ring.ring_in = 1'b1;
      ring.ring_load = i < 2;
      @(negedge ring_clk);
    end
    ring.ring_in = 1'b0;
    ring.ring_load = 1'b0;
    ring.busy = 0;
    for (int p = 0; p < PORTS; p++) begin
      ring.desired.burst_length[p] = 512;
      ring.desired.weight[p] = 1;
      ring.desired.event_ack[p] = 0;
    end
    ring.desired.stka_stop = 0;
    ring.desired.stkb_stop = 0;
    read_after_ring_reset();
    for (int p = 0; p < PORTS; p++) begin
      bench_length[p] = 512;
      channel.hold_ops[p] = 0;
    end
  endtask

  // the status is read by a load that repeats the defaults. its update_pending bits describe the
  // reset's own update, and the load waits 4 us to give every destination time to take it.
  task automatic read_after_ring_reset();
    bit running[3];
    #4000.0;
    for (int d = 0; d < 3; d++) running[d] = scoreboard.available[d] && scoreboard.available_since[d] <= $realtime - 3000.0;
    ring.running = 1;
    ring.next_status();
    for (int d = 0; d < 3; d++) begin
      bit pending = d == 0 ? ring.status.core_update_pending : ring.status.stack_update_pending[d-1];
      if (running[d] && pending)
        scoreboard.fail($sformatf("%s has not taken the defaults that the ring reset sent",
                                  d == 0 ? "core" : d == 1 ? "stack A" : "stack B"));
    end
  endtask

  task automatic traffic_all(bit on);
    for (int p = 0; p < PORTS; p++) traffic_on[p] = on;
  endtask

  // each reset alone, all together, and from random states
  task automatic test_resets();
    nbr_op op;
    start_up();
    ring.running = 1;
    set_lengths(0, 7, 64);
    wait_taken(0, 1, 1, 200000.0);
    adopt_lengths();
    for (int p = 0; p < PORTS; p++) begin
      channel.credit_target[p] = 1000;
      read_percent[p] = 50;
      command_percent[p] = 10;
    end
    traffic_all(1);
    #15000.0;

    $display("case core reset alone, with words and a read credit in the two cycles after it");
    channel.credit_target[1] = 0;
    core_reset_pulse(125.0, 1);
    wait_ready();
    traffic_on[1] = 0;
    #2000.0;
    op = scoreboard.make_read(1, 64);
    channel.enqueue(op);
    wait_die_done(op, 100000.0);
    #4000.0;
    if (channel.words_received[1] != 0)
      scoreboard.fail("port 1 sent a read word on a read credit given in the core reset synchronizer's cycles");
    channel.credit_target[1] = 1000;
    traffic_on[1] = 1;
    #10000.0;

    for (int s = 0; s < 2; s++) begin
      $display("case stack %s reset alone, with a word in the first cycle after it", s == 0 ? "A" : "B");
      channel.hold[4 * s + 1] = 1;
      while (channel.credits[4 * s + 1] == 0) #100.0;
      wait_mid_burst(s, 200000.0);
      stack_reset_pulse(s, 125.0);
      channel.force_port = 4 * s + 1;
      channel.force_data = {3'd1, 2'd1, 3'b000, 24'h0000a5};
      channel.force_count = 1;
      channel.force_take_credit = 1;
      scoreboard.forced_drop(4 * s + 1);
      #($urandom_range(0, 1000) * 1.0);
      acknowledge_and_resume(s == 0 ? 8'h0f : 8'hf0);
      #10000.0;
    end

    $display("case ring reset alone");
    traffic_all(0);
    wait_started(0, 7, 600000.0);
    ring_reset_mid_traffic();
    traffic_all(1);
    #15000.0;

    $display("case all resets together");
    traffic_all(0);
    wait_started(0, 7, 600000.0);
    ring.halt();
    all_resets(125.0, 125.0, 125.0, 200.0, 0.0, 0.0, 0.0);
    traffic_all(1);
    #15000.0;

    for (int round = 0; round < 3; round++) begin
      int subset = $urandom_range(1, 15);
      $display("case resets %04b (ring, stack B, stack A, core) from a random state", subset);
      #($urandom_range(3000, 20000) * 1.0);
      if (subset[3]) begin
        traffic_all(0);
        wait_started(0, 7, 600000.0);
        ring.halt();
      end
      all_resets(subset[0] ? 125.0 + $urandom_range(0, 125) : 0.0,
                 subset[1] ? 125.0 + $urandom_range(0, 125) : 0.0,
                 subset[2] ? 125.0 + $urandom_range(0, 125) : 0.0,
                 subset[3] ? 200.0 + $urandom_range(0, 200) : 0.0,
                 $urandom_range(0, 100) * 1.0, $urandom_range(0, 100) * 1.0, $urandom_range(0, 100) * 1.0);
      traffic_all(1);
    end
    #10000.0;
    traffic_all(0);
    drain(400000.0);
    check_credits("end of resets");
  endtask

  // resets of any domains at the given lengths (0 leaves a domain alone), stack resets delayed as given;
  // a stack reset that meets a core reset ends no later than the core reset
  task automatic all_resets(real core, real stka, real stkb, real ring_length, real delay_a, real delay_b,
                            real delay_ring);
    real lengths[2] = '{stka, stkb};
    real delays[2] = '{delay_a, delay_b};
    bit [PORTS-1:0] acknowledge = '0;
    if (core > 0) begin
      for (int s = 0; s < 2; s++) begin
        if (lengths[s] > 0 && delays[s] + lengths[s] > core) lengths[s] = core - delays[s];
        if (lengths[s] > 0 && lengths[s] < 125.0) begin
          delays[s] = 0.0;
          lengths[s] = 125.0;
        end
      end
    end
    fork
      if (core > 0) core_reset_pulse(core);
      if (lengths[0] > 0) begin
        #(delays[0]);
        stack_reset_pulse(0, lengths[0]);
      end
      if (lengths[1] > 0) begin
        #(delays[1]);
        stack_reset_pulse(1, lengths[1]);
      end
      if (ring_length > 0) begin
        #(delay_ring);
        ring_rst_n = 1'b0;
        ring.reset_state();
        #(ring_length);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    if (core > 0) wait_ready();
    if (ring_length > 0) begin
      for (int p = 0; p < PORTS; p++) begin
        ring.desired.burst_length[p] = 512;
        ring.desired.weight[p] = 1;
        ring.desired.event_ack[p] = 0;
        bench_length[p] = 512;
      end
      ring.desired.stka_stop = 0;
      ring.desired.stkb_stop = 0;
      read_after_ring_reset();
    end
    for (int p = 0; p < PORTS; p++) if (scoreboard.reset_flag[p] || scoreboard.error_flag[p]) acknowledge[p] = 1;
    if (acknowledge != 0) acknowledge_and_resume(acknowledge);
  endtask

  // every port holds a committed 2 KB burst without a read credit, so the next read burst stops with its
  // first words in the read gearbox. each round aborts that burst with parity errors on every port. an even
  // round sends one error and is acknowledged by a ring load. an odd round sends as many errors as bring
  // event_number to 0, so the defaults of a ring reset acknowledge it without a ring frame, which they can
  // because the load before took another event_ack. 130 rounds take aborted_bursts past 128.
  // the frame of an even round starts at the ring reset before it and carries the event_ack that its one
  // error will give, so the round waits for the rest of that frame only.
  localparam int ABORT_ROUNDS = 130;

  // the ports take words again about 600 ns after the core takes the acknowledge. a round resumes 1.2 us
  // after that without reading a status, because a status costs two ring frames.
  localparam real ABORT_RESUME_NS = 1200.0;

  task automatic test_aborts();
    start_up();
    ring.running = 1;
    for (int p = 0; p < PORTS; p++) begin
      scoreboard.metrics_on[p] = 0;
      channel.credit_target[p] = 1000;
      channel.credit_budget[p] = channel.credits_given[p];
      channel.enqueue(scoreboard.make_read(p, 512));
      channel.enqueue(scoreboard.make_read(p, 512));
    end
    $display("case %0d read bursts aborted on every port with their first words in the read gearbox", ABORT_ROUNDS);
    for (int round = 0; round < ABORT_ROUNDS; round++) begin
      bit by_load = round % 2 == 0;
      bit check = round == 0 || round == ABORT_ROUNDS - 1;
      real last_error;
      wait_gathered(200000.0);
      #200.0;
      for (int p = 0; p < PORTS; p++) begin
        int errors = by_load ? 1 : 16 - int'(scoreboard.event_number(p) % 16);
        for (int i = 0; i < errors; i++) begin
          nbr_op op = scoreboard.make_nop(p);
          channel.corrupt_words[op.serial] = -1;
          channel.enqueue(op);
        end
      end
      for (int p = 0; p < PORTS; p++) wait_sent(p);
      channel.corrupt_words.delete();
      for (int p = 0; p < PORTS; p++) channel.hold[p] = 1;
      last_error = $realtime;

      // the acknowledge must come more than 1 us after the last event, or the model cannot tell the order
      #1200.0;
      if (by_load) begin
        real when;
        for (int p = 0; p < PORTS; p++) ring.desired.event_ack[p] = int'(scoreboard.event_number(p) % 16);
        ring.running = 1;
        ring.wait_loaded(when);
        if (when < last_error + 1000.0)
          scoreboard.fail($sformatf("round %0d: ring load at %0.1f ns, within 1 us of the last parity error", round, when));
        if (check) ring.next_status();
        else #(600.0 + ABORT_RESUME_NS);
      end else begin
        ring_reset_pulse();
        for (int p = 0; p < PORTS; p++) ring.desired.event_ack[p] = 0;
        if (check) read_after_ring_reset();
        else begin
          for (int p = 0; p < PORTS; p++) ring.desired.event_ack[p] = int'((scoreboard.event_number(p) + 1) % 16);
          // the ring shifts again from the third ring cycle after its reset
          repeat (3) @(negedge ring_clk);
          ring.running = 1;
          #(ABORT_RESUME_NS - 300.0);
        end
      end
      if (check) begin
        for (int p = 0; p < PORTS; p++) begin
          if (scoreboard.aborted_lo[p] != round + 1 || scoreboard.aborted_hi[p] != round + 1)
            scoreboard.fail($sformatf("port %0d: model counts %0d to %0d aborted bursts after %0d rounds", p,
                                      scoreboard.aborted_lo[p], scoreboard.aborted_hi[p], round + 1));
          if (ring.status.aborted_bursts[p] != (round + 1) % 256)
            scoreboard.fail($sformatf("port %0d: aborted_bursts %0d after %0d rounds", p,
                                      ring.status.aborted_bursts[p], round + 1));
        end
      end

      // the bursts of the last round are not sent again
      if (round == ABORT_ROUNDS - 1) break;
      for (int p = 0; p < PORTS; p++) begin
        drop_dead_nops(p);
        channel.reissue(p);
        scoreboard.resume(p);
        channel.hold[p] = 0;
      end
    end
    $display("aborted_bursts read back %0d on every port", ring.status.aborted_bursts[0]);
    for (int p = 0; p < PORTS; p++) channel.credit_budget[p] = -1;
    drain(400000.0);
    check_credits("end of aborts");
  endtask

  // the spoiled no-operations are not sent again
  function automatic void drop_dead_nops(int p);
    nbr_op keep[$];
    foreach (scoreboard.dead[p][i]) if (scoreboard.dead[p][i].kind != OP_NOP) keep.push_back(scoreboard.dead[p][i]);
    scoreboard.dead[p] = keep;
  endfunction

  // the newest read burst of every port has passed two words to the core, behind a committed burst
  task automatic wait_gathered(real limit);
    real start = $realtime;
    bit ready = 0;
    while (!ready) begin
      ready = 1;
      for (int p = 0; p < PORTS; p++) begin
        int count = scoreboard.bursts[p].size();
        if (count < 2 || scoreboard.bursts[p][count - 1].state != BURST_FILLING ||
            scoreboard.bursts[p][count - 1].bytes.size() < 8)
          ready = 0;
      end
      if (!ready) #50.0;
      if ($realtime - start > limit) begin
        scoreboard.fail("read bursts not started behind the committed bursts");
        break;
      end
    end
  endtask

  task automatic ring_reset_pulse();
    ring.halt();
    ring_rst_n = 1'b0;
    ring.reset_state();
    #200.0;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  // stale acknowledges, a ring reset behind a stopped stack clock, and a stack reset behind parity errors
  task automatic test_events();
    start_up();
    // port 4 takes the length of ring_reset_stopped_stack with the first load, while the cases before it run
    if (events_case inside {"", "ring_reset_stopped_stack"}) ring.desired.burst_length[4] = 87;
    ring.running = 1;
    for (int p = 0; p < PORTS; p++) channel.credit_target[p] = 1000;

    // +case=NAME runs one case alone
    if (events_case inside {"", "sixteen_errors"}) begin
      $display("case sixteen_errors: 16 parity errors in a row on port 5 bring event_number back to its event_ack");
      sixteen_errors(5);
    end
    if (events_case inside {"", "reset_behind_errors"}) begin
      $display("case reset_behind_errors: stack A reset under 40 parity errors in a row on port 3");
      reset_behind_errors(3, 40);
    end
    if (events_case inside {"", "ack_after_core_reset"}) begin
      $display("case ack_after_core_reset: event_ack 1 kept over a core reset, then a stack A reset in a write burst on port 0");
      ack_after_core_reset(0);
    end
    if (events_case inside {"", "ring_reset_stopped_stack"}) begin
      $display("case ring_reset_stopped_stack: ring reset while stack B is stopped with a request in its synchronizer");
      ring_reset_stopped_stack(4);
    end
    if (events_case inside {"", "repeat_after_event"}) begin
      $display("case repeat_after_event: ring reset defaults repeat event_ack 0 around the error that brings port 1 to 0");
      repeat_after_event(1);
    end
    if (events_case inside {"", "ack_composed_before_reset"}) begin
      $display("case ack_composed_before_reset: event_ack of port 4 composed before a core reset, loaded after a new error");
      stale_ack_after_core_reset(4, 0);
    end
    if (events_case inside {"", "ack_shifted_at_reset"}) begin
      $display("case ack_shifted_at_reset: event_ack of port 2 in the frame shifted at a core reset, loaded after a new error");
      stale_ack_after_core_reset(2, 1);
    end
    if (events_case inside {"", "ring_then_core_reset"}) begin
      $display("case ring_then_core_reset: ring reset, then a core reset %0.0f ns after its synchronizer released, port 6 kept at its event_number", events_gap);
      stale_ack_across_resets(6, 1, events_gap);
    end
    if (events_case inside {"", "core_then_ring_reset"}) begin
      $display("case core_then_ring_reset: core reset, then a ring reset %0.0f ns after its synchronizer released, port 3 kept at its event_number", events_gap);
      stale_ack_across_resets(3, 0, events_gap);
    end
    if (events_case inside {"", "event_number_lag"}) begin
      $display("case event_number_lag: stack B reset %0d ring cycles before a load", events_lead);
      event_number_lag(1, events_lead);
    end
    drain(100000.0);
    check_credits("end of events");
  endtask

  // The controller reads an event of port p and writes its event_ack into a frame that a core reset
  // meets. With shifted = 0 the ack goes into the frame after the one being shifted at the reset, and
  // the controller resumes the port on the status captured after the reset, with a write burst whose
  // first word has a parity error, one ring cycle before that frame's load. With shifted = 1 the ack
  // is in the frame being shifted at the reset, the controller resumes the port on its first write
  // credits, and the burst with the error follows 9 us after the reset. Either way the port's new
  // event must keep its flags until the controller acknowledges the number that it reads after it.
  task automatic stale_ack_after_core_reset(int p, bit shifted);
    int s = stack_of(p);
    nbr_config before_read = new();
    nbr_config after_read = new();
    nbr_op bad;
    nbr_op burst;
    realtime reset_time;
    realtime stale_load;
    int number;

    // a core reset first, so that numbers restarted by a reset would give the error after it the same one
    core_reset_pulse(125.0);
    wait_ready();
    bad = scoreboard.make_nop(p);
    channel.corrupt_words[bad.serial] = 0;
    channel.enqueue(bad);
    wait_sent(p);
    #1000.0;

    // frames back to back: a load that captures the event, the frame that shifts it out
    ring.halt();
    before_read.unpack(ring.desired.pack());
    ring.frame(before_read, 1);
    ring.frame(before_read, 1);
    number = ring.status.event_number[p];
    if (ring.status.error_flag[p] !== 1'b1)
      scoreboard.fail($sformatf("stale ack: port %0d error_flag %0d after its parity error", p, ring.status.error_flag[p]));
    after_read.unpack(before_read.pack());
    after_read.event_ack[p] = number;

    // the core reset falls early in the next frame
    burst = command_like_write(p);
    channel.corrupt_words[burst.serial] = 0;
    fork
      ring.frame(shifted ? after_read : before_read, 1);
      begin
        #2000.0;
        reset_time = $realtime;
        core_reset_pulse(125.0);
        wait_ready();
        channel.hold[p] = 1;
        if (shifted) begin
          #(reset_time + 9000.0 - $realtime);
          quiet_port = p;
          quiet_cycles = 0;
          quiet_strobes = 0;
          channel.enqueue(burst);
          channel.hold[p] = 0;
          while (burst.words_sent < 8) @(negedge core_clk);
          channel.hold[p] = 1;
        end
      end
    join
    stale_load = ring.load_time;

    if (shifted) begin
      // the load is taken within 2 us; the words held back must all be dropped
      #2000.0;
      channel.hold[p] = 0;
      wait_sent(p);
    end else begin
      ring.frame(after_read, 1);
      stale_load = ring.load_time;
      if (ring.status.reset_flag[p] !== 1'b0 || ring.status.error_flag[p] !== 1'b0)
        scoreboard.fail($sformatf("stale ack: port %0d flags %0d%0d in the status after the core reset", p,
                                  ring.status.reset_flag[p], ring.status.error_flag[p]));
      quiet_port = p;
      quiet_cycles = 0;
      quiet_strobes = 0;
      channel.enqueue(burst);
      channel.hold[p] = 0;
      wait_sent(p);
    end
    #3000.0;
    quiet_port = -1;

    ring.desired.unpack(after_read.pack());
    ring.running = 1;
    ring.status_since(stale_load + 1000.0);
    if (ring.status.error_flag[p] !== 1'b1)
      scoreboard.fail($sformatf("stale ack: port %0d flags cleared by event_ack %0d written before the core reset, event_number %0d",
                                p, number, ring.status.event_number[p]));
    if (quiet_cycles > 0)
      scoreboard.fail($sformatf("stale ack: port %0d ran %0d die cycles, %0d of them strobes, from words sent after its new event",
                                p, quiet_cycles, quiet_strobes));
    acknowledge_and_resume(8'h01 << p);
    drain(200000.0, s == 0 ? 8'h0f : 8'hf0);
  endtask

  // Port p takes an event, which the controller acknowledges. A ring reset and a core reset follow,
  // apart by the gap after the release of the first one's synchronizer, in either order. The numbers
  // must be kept, so the status after the resets shows the same event_number. The controller then
  // streams a write burst whose first word has a parity error, and loads its configuration again
  // with the event_ack that it read before the resets, which must acknowledge nothing.
  task automatic stale_ack_across_resets(int p, bit ring_first, real gap);
    string name = ring_first ? "ring_then_core_reset" : "core_then_ring_reset";
    int s = stack_of(p);
    nbr_config settings = new();
    nbr_config defaults = new();
    nbr_op bad;
    nbr_op burst;
    realtime stale_load;
    int number;

    // an event, read and acknowledged
    bad = scoreboard.make_nop(p);
    channel.corrupt_words[bad.serial] = 0;
    channel.enqueue(bad);
    wait_sent(p);
    #1000.0;
    acknowledge_and_resume(8'h01 << p);
    ring.halt();
    settings.unpack(ring.desired.pack());
    ring.frame(settings, 1);
    ring.frame(settings, 1);
    number = ring.status.event_number[p];
    if (ring.status.reset_flag[p] !== 1'b0 || ring.status.error_flag[p] !== 1'b0 || settings.event_ack[p] != number)
      scoreboard.fail($sformatf("%s: port %0d flags %0d%0d, event_number %0d, event_ack %0d before the resets", name, p,
                                ring.status.reset_flag[p], ring.status.error_flag[p], number, settings.event_ack[p]));

    // the resets, with every port idle
    if (ring_first) begin
      ring_reset_pulse();
      repeat (2) @(posedge ring_clk);
      #(gap);
      core_reset_pulse(125.0);
    end else begin
      core_reset_pulse(125.0);
      repeat (2) @(posedge core_clk);
      #(gap);
      ring_reset_pulse();
    end
    wait_ready();
    channel.hold[p] = 1;
    #2000.0;

    // the first status after both resets
    ring.frame(defaults, 1);
    ring.frame(defaults, 1);
    if (ring.status.event_number[p] != number || ring.status.reset_flag[p] !== 1'b0 ||
        ring.status.error_flag[p] !== 1'b0)
      scoreboard.fail($sformatf("%s: port %0d event_number %0d, flags %0d%0d after the resets (expected %0d, 00)",
                                name, p, ring.status.event_number[p], ring.status.reset_flag[p],
                                ring.status.error_flag[p], number));

    // a new event, then the configuration again with the old event_ack
    burst = command_like_write(p);
    channel.corrupt_words[burst.serial] = 0;
    quiet_port = p;
    quiet_cycles = 0;
    quiet_strobes = 0;
    channel.enqueue(burst);
    channel.hold[p] = 0;
    wait_sent(p);
    #3000.0;
    ring.desired.unpack(settings.pack());
    ring.running = 1;
    ring.next_load(stale_load);
    ring.status_since(stale_load + 1000.0);
    quiet_port = -1;
    if (ring.status.error_flag[p] !== 1'b1 || ring.status.event_number[p] != (number + 1) % 16)
      scoreboard.fail($sformatf("%s: port %0d error_flag %0d, event_number %0d after event_ack %0d read before the resets (expected 1 and %0d)",
                                name, p, ring.status.error_flag[p], ring.status.event_number[p], number,
                                (number + 1) % 16));
    if (quiet_cycles > 0)
      scoreboard.fail($sformatf("%s: port %0d ran %0d die cycles, %0d of them strobes, from words sent after its new event",
                                name, p, quiet_cycles, quiet_strobes));
    acknowledge_and_resume(8'h01 << p);
    drain(200000.0, s == 0 ? 8'h0f : 8'hf0);
  endtask

  // A stack reset starts the given number of ring cycles before the load of a frame. The status that
  // the load captures must show the reset's event in event_number as well as in reset_flag.
  task automatic event_number_lag(int s, int lead);
    bit [PORTS-1:0] ports = s == 0 ? 8'h0f : 8'hf0;
    nbr_config settings = new();
    int previous[PORTS];

    ring.halt();
    settings.unpack(ring.desired.pack());
    ring.frame(settings, 1);
    ring.frame(settings, 1);
    for (int p = 0; p < PORTS; p++) previous[p] = ring.status.event_number[p];
    fork
      ring.frame(settings, 1);
      begin
        do @(ring.bit_read); while (ring.shifted_bits != FRAME_BITS - lead);
        stack_reset_pulse(s, 200.0);
      end
    join
    ring.frame(settings, 1);
    for (int p = 4 * s; p < 4 * s + 4; p++) begin
      if (ring.status.reset_flag[p] !== 1'b1 || ring.status.event_number[p] != (previous[p] + 1) % 16)
        scoreboard.fail($sformatf("event_number_lag: port %0d reset_flag %0d, event_number %0d for a stack reset %0d ring cycles before the load (expected 1 and %0d)",
                                  p, ring.status.reset_flag[p], ring.status.event_number[p], lead,
                                  (previous[p] + 1) % 16));
    end
    ring.running = 1;
    wait_ready();
    acknowledge_and_resume(ports);
    drain(200000.0, ports);
  endtask

  // words held back after an event are sent once a routine load has repeated the controller's old
  // event_ack, and must all be dropped
  task automatic send_after_repeated_ack(int p, string name);
    int s = stack_of(p);
    realtime start = $realtime;
    realtime repeated;
    // a load within 1 us of the event may have been taken before it
    do ring.next_load(repeated); while (repeated <= start + 1000.0);
    #2000.0;
    quiet_port = p;
    quiet_cycles = 0;
    quiet_strobes = 0;
    channel.hold[p] = 0;
    wait_sent(p);
    #3000.0;
    quiet_port = -1;
    ring.status_since(repeated);
    if (ring.status.reset_flag[p] !== 1'b1 && ring.status.error_flag[p] !== 1'b1)
      scoreboard.fail($sformatf("%s: port %0d flags cleared by a load that repeats event_ack %0d, event_number %0d",
                                name, p, ring.loaded.event_ack[p], ring.status.event_number[p]));
    if (quiet_cycles > 0)
      scoreboard.fail($sformatf("%s: port %0d ran %0d die cycles, %0d of them strobes, from words sent after the event",
                                name, p, quiet_cycles, quiet_strobes));
    acknowledge_and_resume(s == 0 ? 8'h0f : 8'hf0);
    drain(200000.0, s == 0 ? 8'h0f : 8'hf0);
  endtask

  task automatic sixteen_errors(int p);
    realtime when;
    nbr_op burst;
    nbr_op bad = scoreboard.make_nop(p);
    channel.corrupt_words[bad.serial] = 0;
    channel.enqueue(bad);
    wait_sent(p);
    #1000.0;
    acknowledge_and_resume(8'h01 << p);
    ring.next_load(when);
    for (int i = 0; i < 16; i++) begin
      bad = scoreboard.make_nop(p);
      channel.corrupt_words[bad.serial] = 0;
      channel.enqueue(bad);
    end
    burst = command_like_write(p);
    channel.enqueue(burst);
    while (burst.words_sent < 8) @(negedge core_clk);
    channel.hold[p] = 1;
    send_after_repeated_ack(p, "sixteen_errors");
  endtask

  task automatic reset_behind_errors(int p, int count);
    int s = stack_of(p);
    int expected;
    for (int i = 0; i < count; i++) begin
      nbr_op bad = scoreboard.make_nop(p);
      channel.corrupt_words[bad.serial] = 0;
      channel.enqueue(bad);
    end
    while (channel.queued(p) == count) @(negedge core_clk);
    stack_reset_pulse(s, 125.0);
    wait_sent(p);
    ring.next_status();
    ring.status_since(ring.status_load_time);
    expected = int'(scoreboard.event_number(p) % 16);
    if (ring.status.reset_flag[p] !== 1'b1 || ring.status.event_number[p] != expected)
      scoreboard.fail($sformatf("reset_behind_errors: port %0d reset_flag %0d event_number %0d (expected 1 and %0d)", p,
                                ring.status.reset_flag[p], ring.status.event_number[p], expected));
    acknowledge_and_resume(s == 0 ? 8'h0f : 8'hf0);
    drain(200000.0, s == 0 ? 8'h0f : 8'hf0);
  endtask

  task automatic ack_after_core_reset(int p);
    int s = stack_of(p);
    nbr_op burst;
    nbr_op bad = scoreboard.make_nop(p);
    channel.corrupt_words[bad.serial] = 0;
    channel.enqueue(bad);
    wait_sent(p);
    #1000.0;
    acknowledge_and_resume(8'h01 << p);
    core_reset_pulse(125.0);
    wait_ready();
    burst = command_like_write(p);
    channel.enqueue(burst);
    while (burst.cycles_seen < 100) @(negedge core_clk);
    stack_reset_pulse(s, 125.0);
    channel.hold[p] = 1;
    send_after_repeated_ack(p, "ack_after_core_reset");
  endtask

  // the request of a routine load reaches the stack's synchronizer in two edges of a clock that then stops,
  // the ring reset withdraws it, and two more edges come just before the ring requests the defaults
  task automatic ring_reset_stopped_stack(int p);
    int s = stack_of(p);
    bit pending;
    ring.desired.burst_length[p] = 87;
    wait_taken(0, s == 0, s == 1, 200000.0);
    adopt_lengths();
    stop_clock_low(s);
    @(posedge ring_load);
    repeat (4) @(posedge ring_clk);
    two_stack_edges(s);
    ring.halt();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring.reset_state();
    #300.0;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);
    #20.0;
    two_stack_edges(s);
    for (int q = 0; q < PORTS; q++) begin
      ring.desired.burst_length[q] = 512;
      ring.desired.weight[q] = 1;
      ring.desired.event_ack[q] = 0;
    end
    ring.desired.stka_stop = 0;
    ring.desired.stkb_stop = 0;
    ring.running = 1;
    ring.next_status();
    pending = ring.status.stack_update_pending[s];
    if (pending !== 1'b1)
      scoreboard.fail($sformatf("ring_reset_stopped_stack: stack %s update_pending %b with its clock stopped since the ring reset",
                                s == 0 ? "A" : "B", pending));
    start_clock(s);
    wait_taken(0, s == 0, s == 1, 200000.0);
    adopt_lengths();
    channel.enqueue(scoreboard.make_read(p, bench_length[p]));
    channel.enqueue(scoreboard.make_write(p, bench_length[p]));
    drain(200000.0, s == 0 ? 8'h0f : 8'hf0);
  endtask

  // the defaults of a ring reset repeat the last event_ack taken (0), and a parity error brings the blocked
  // port's event_number from 15 to 0 close to the cycle in which the core takes them. the error is swept over
  // 48 core cycles after ring_rst_n rises, which contain that cycle, so one round has the error counted in the
  // cycle before the take.
  task automatic repeat_after_event(int p);
    nbr_op bad;
    // a first ring reset makes the defaults' 0 the last event_ack taken, so that no later one changes it
    ring_reset_pulse();
    #2000.0;
    for (int offset = 16; offset < 64; offset++) begin
      int errors = 15 - int'(scoreboard.event_number(p) % 16);
      for (int i = 0; i < errors; i++) begin
        bad = scoreboard.make_nop(p);
        channel.corrupt_words[bad.serial] = 0;
        channel.enqueue(bad);
      end
      wait_sent(p);
      #200.0;
      ring_reset_pulse();
      repeat (offset) @(negedge core_clk);
      #1.0;
      bad = scoreboard.make_nop(p);
      channel.corrupt_words[bad.serial] = 0;
      channel.enqueue(bad);
      wait_sent(p);
      #2000.0;
      // a port that the defaults reopened would run this command on the die
      channel.enqueue(scoreboard.make_command(p, 1, 3'b000, 24'h000077));
      wait_sent(p);
    end
    ring.running = 1;
    acknowledge_and_resume(8'h01 << p);
    drain(100000.0, 8'h01 << p);
  endtask

  task automatic two_stack_edges(int s);
    start_clock(s);
    repeat (2) @(posedge (s == 0 ? stka_clk : stkb_clk));
    stop_clock_low(s);
  endtask

  // a stack reset swept over the last words of a burst and the transfer of its last word
  int sweep_committed[int];
  int sweep_discarded[int];

  task automatic test_reset_sweep();
    start_up();
    ring.running = 1;
    set_lengths(0, 7, 16);
    wait_taken(0, 1, 1, 200000.0);
    adopt_lengths();
    for (int p = 0; p < PORTS; p++) channel.credit_target[p] = 1000;
    $display("case stack reset in each cycle of a word transfer and of a burst's last word");
    fork
      // the latest four offsets of the fine sweep run on stack A, so both stacks take twelve
      begin
        for (int i = 0; i < 8; i++) sweep_iteration(0, -60.0 + 50.0 * i);
        for (int i = 12; i < 16; i++) sweep_iteration(0, -47.5 + 25.0 * i);
      end
      for (int i = 0; i < 12; i++) sweep_iteration(1, -47.5 + 25.0 * i);
    join
    foreach (sweep_committed[bin])
      $display("reset %0.1f ns after the last strobe: %0d bursts committed", bin * 12.5, sweep_committed[bin]);
    foreach (sweep_discarded[bin])
      $display("reset %0.1f ns after the last strobe: %0d bursts discarded", bin * 12.5, sweep_discarded[bin]);
    drain(400000.0);
    check_credits("end of reset_sweep");
  endtask

  // four bursts a little apart; the reset lands at the offset from the first one's last strobe
  task automatic sweep_iteration(int s, real offset);
    nbr_op ops[4];
    real reset_time;
    bit [PORTS-1:0] ports = s == 0 ? 8'h0f : 8'hf0;
    for (int k = 0; k < 4; k++) begin
      ops[k] = scoreboard.make_read(4 * s + k, 16);
      channel.enqueue(ops[k]);
      #160.0;
    end
    while (ops[0].cycles_seen < 61 && ops[0].state != OP_DEAD) @(negedge (s == 0 ? stka_clk : stkb_clk));
    #(3 * 2.0 * stack_half + offset);
    reset_time = $realtime;
    for (int p = 4 * s; p < 4 * s + 4; p++) channel.hold[p] = 1;
    stack_reset_pulse(s, 125.0);
    acknowledge_and_resume(ports);
    for (int k = 0; k < 4; k++) begin
      int bin;
      if (ops[k].cycles_seen == ops[k].total_cycles()) begin
        bin = int'((reset_time - ops[k].last_cycle_time) / 12.5);
        if (ops[k].state == OP_DONE) sweep_committed[bin]++;
        else sweep_discarded[bin]++;
      end
    end
  endtask

  function automatic nbr_config random_config();
    nbr_config pattern = new();
    for (int p = 0; p < PORTS; p++) begin
      pattern.burst_length[p] = $urandom_range(0, 1023);
      pattern.weight[p] = $urandom_range(0, 15);
      pattern.event_ack[p] = $urandom_range(0, 15);
    end
    pattern.stka_stop = 1'($urandom);
    pattern.stkb_stop = 1'($urandom);
    return pattern;
  endfunction

  // the register ring: fields, limits, update handshakes, weights, changes under traffic and its reset
  task automatic test_ring();
    nbr_config pattern;
    nbr_config defaults = new();
    int lengths[PORTS] = '{5, 0, 1000, 33, 16, 15, 1023, 40};
    int weights[PORTS] = '{1, 2, 3, 4, 5, 6, 7, 8};
    int counts[PORTS];
    longint base[PORTS];
    longint first_total;
    real when;
    start_up();

    $display("case every configuration field written and read back");
    ring.frame(random_config(), 1);
    pattern = new();
    for (int p = 0; p < PORTS; p++) begin
      pattern.burst_length[p] = 1023;
      pattern.weight[p] = 15;
      pattern.event_ack[p] = 15;
    end
    pattern.stka_stop = 1;
    pattern.stkb_stop = 1;
    ring.frame(pattern, 1);
    pattern = new();
    for (int p = 0; p < PORTS; p++) begin
      pattern.burst_length[p] = 0;
      pattern.weight[p] = 0;
      pattern.event_ack[p] = 0;
    end
    ring.frame(pattern, 1);
    ring.frame(random_config(), 1);
    $display("case a frame shifted without a load");
    ring.frame(random_config(), 0);
    // the first routine frame reads this load back
    ring.frame(defaults, 1);
    ring.desired = defaults.clone();
    ring.running = 1;

    $display("case burst lengths below 16 and above 512");
    for (int p = 0; p < PORTS; p++) ring.desired.burst_length[p] = lengths[p];
    wait_taken(0, 1, 1, 200000.0);
    adopt_lengths();
    for (int p = 0; p < PORTS; p++) begin
      channel.credit_target[p] = 1000;
      traffic_depth[p] = 1;
      read_percent[p] = 50;
      command_percent[p] = 20;
    end
    traffic_all(1);
    #15000.0;
    traffic_all(0);
    drain(400000.0);

    $display("case update_pending while stack A is stopped, and a stack reset while stopped");
    stop_clock(0);
    for (int p = 0; p < 4; p++) channel.hold_ops[p] = 1;
    set_lengths(0, 3, 24);
    ring.wait_loaded(when);
    ring.next_status();
    if (ring.status.stack_update_pending[0] !== 1'b1 || ring.status.stack_update_pending[1] !== 1'b0 ||
        ring.status.core_update_pending !== 1'b0)
      scoreboard.fail($sformatf("update_pending core %0d A %0d B %0d with stack A stopped after a load",
                                ring.status.core_update_pending, ring.status.stack_update_pending[0],
                                ring.status.stack_update_pending[1]));
    stack_reset_pulse(0, 125.0);
    ring.next_status();
    if (ring.status.in_reset[0] !== 1'b1 || ring.status.stack_update_pending[0] !== 1'b1)
      scoreboard.fail($sformatf("stack A reset while stopped: stka_in_reset %0d, stka_update_pending %0d",
                                ring.status.in_reset[0], ring.status.stack_update_pending[0]));
    #($urandom_range(1000, 5000) * 1.0);
    start_clock(0);
    acknowledge_and_resume(8'h0f);
    wait_taken(0, 1, 0, 200000.0);
    adopt_lengths();
    for (int p = 0; p < 4; p++) channel.hold_ops[p] = 0;

    $display("case slot weights 1 to 8");
    for (int p = 0; p < PORTS; p++) begin
      ring.desired.burst_length[p] = 128;
      ring.desired.weight[p] = weights[p];
    end
    wait_taken(1, 1, 1, 200000.0);
    adopt_lengths();
    for (int p = 0; p < PORTS; p++) begin
      channel.credit_target[p] = 200;
      base[p] = channel.words_received[p];
    end
    #15000.0;
    for (int p = 0; p < PORTS; p++) channel.enqueue(scoreboard.make_read(p, 128));
    first_total = sum_over(channel.words_received, 0, PORTS - 1);
    while (sum_over(channel.words_received, 0, PORTS - 1) < first_total + 40) @(negedge core_clk);
    for (int p = 0; p < PORTS; p++) base[p] = channel.words_received[p];
    while (sum_over(channel.words_received, 0, PORTS - 1) < first_total + 40 + 144) @(negedge core_clk);
    for (int p = 0; p < PORTS; p++) begin
      counts[p] = int'(channel.words_received[p] - base[p]);
      if (counts[p] < 3 * weights[p] - 1 || counts[p] > 5 * weights[p] + 1)
        scoreboard.fail($sformatf("port %0d at weight %0d took %0d of 144 slots (expected %0d)", p, weights[p],
                                  counts[p], 4 * weights[p]));
    end
    $display("slots of ports 0 to 7 in 144: %0d %0d %0d %0d %0d %0d %0d %0d", counts[0], counts[1], counts[2],
             counts[3], counts[4], counts[5], counts[6], counts[7]);
    for (int p = 0; p < PORTS; p++) channel.credit_target[p] = 1000;
    drain(400000.0);

    $display("case a burst length used 5 us after its load, taken by stack clocks restarted at the request");
    for (int p = 0; p < PORTS; p++) channel.hold_ops[p] = 1;
    @(ring.load_done);
    ring.desired.burst_length[0] = 20;
    ring.desired.burst_length[4] = 20;

    // the handshake of the previous load ends before the clocks stop
    #2000.0;
    stop_clock_low(0);
    stop_clock_low(1);
    ring.wait_loaded(when);
    ring.desired.burst_length[0] = 28;
    ring.desired.burst_length[4] = 28;
    // the update request rises at the third ring edge after the load cycle. a first stack edge 4 ns
    // later makes the stacks take their copies just before the next ring edge, the earliest they can.
    #(when + 254.0 - stack_half - $realtime);
    start_clock(0);
    start_clock(1);
    // a running destination takes a load within a few ring cycles, so 5 us is ample
    #5000.0;
    channel.hold_ops[0] = 0;
    channel.hold_ops[4] = 0;
    marked_write(0, 20);
    marked_write(4, 20);
    drain(100000.0);
    wait_taken(0, 1, 1, 200000.0);
    adopt_lengths();
    marked_write(0, 28);
    marked_write(4, 28);
    drain(100000.0);
    for (int p = 0; p < PORTS; p++) channel.hold_ops[p] = 0;

    $display("case burst lengths and weights changed while bursts run");
    for (int p = 0; p < PORTS; p++) begin
      traffic_depth[p] = 2;
      command_percent[p] = 5;
    end
    traffic_all(1);
    for (int round = 0; round < 3; round++) begin
      int length = round == 0 ? 20 : round == 1 ? 300 : 64;
      #($urandom_range(5000, 15000) * 1.0);
      for (int p = 0; p < PORTS; p++) ring.desired.weight[p] = $urandom_range(1, 15);
      traffic_all(0);
      wait_started(0, 7, 600000.0);
      for (int p = 0; p < PORTS; p++) channel.hold_ops[p] = 1;
      set_lengths(0, 7, length);
      traffic_all(1);
      wait_taken(1, 1, 1, 200000.0);
      adopt_lengths();
      for (int p = 0; p < PORTS; p++) channel.hold_ops[p] = 0;
    end
    #10000.0;

    $display("case ring reset under traffic");
    traffic_all(0);
    wait_started(0, 7, 600000.0);
    ring_reset_mid_traffic();
    traffic_all(1);
    #20000.0;
    traffic_all(0);
    drain(400000.0);
    check_credits("end of ring");

    $display("case the ring on scan_clk in test mode, with its reset taken from the pin");
    ring.halt();
    ring.busy = 1;
    ring.monitor_on = 0;
    test_mode = 1'b1;
    ring_scan_shift();
  endtask

  // a bit driven in scan cycle n leaves in cycle n + 394, counted from the cycle the reset pin rises
  task automatic ring_scan_shift();
    bit sent[$];
    @(negedge scan_clk);
    ring_rst_n = 1'b0;
    ring.ring_in = 1'b0;
    ring.ring_load = 1'b0;
    @(negedge scan_clk);
    if (ring_out !== 1'b0) scoreboard.fail("ring_out not 0 in a ring reset in test mode");
    ring_rst_n = 1'b1;
    for (int n = 0; n < FRAME_BITS + 200; n++) begin
      sent.push_back(1'($urandom));
      ring.ring_in = sent[n];
      @(negedge scan_clk);
      if (n + 1 >= FRAME_BITS + 1 && ring_out !== sent[n + 1 - (FRAME_BITS + 1)])
        scoreboard.fail($sformatf("test mode: ring_out %b in scan cycle %0d, bit %0d shifted in was %b", ring_out, n + 1,
                                  n + 1 - (FRAME_BITS + 1), sent[n + 1 - (FRAME_BITS + 1)]));
    end
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload(0);
      "workload_weighted": test_workload(1);
      "stop_restart": test_stop_restart();
      "writes": test_writes();
      "errors": test_errors();
      "resets": test_resets();
      "reset_sweep": test_reset_sweep();
      "ring": test_ring();
      "review": test_review();
      "aborts": test_aborts();
      "events": test_events();
      default: scoreboard.fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  real watchdog_ns = 3.0e6;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("case=%s", events_case));
    void'($value$plusargs("gap=%f", events_gap));
    void'($value$plusargs("lead=%d", events_lead));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($urandom(seed));
    stack_phase[0] = $urandom_range(0, 30000) / 1000.0;
    stack_phase[1] = $urandom_range(0, 30000) / 1000.0;
    scoreboard = new();
    scoreboard.core_period = core_period;
    void'($value$plusargs("trace=%d", scoreboard.trace_port));
    $display("test %s, seed %0d, core period %0.2f ns", test_name, seed, core_period);
    run_test();
    finish();
  end

  // half the rounds of the aborts run wait for a ring frame, and the events run holds many resets
  initial begin
    #1.0;
    if (test_name inside {"aborts", "events"}) watchdog_ns = 6.0e6;
    #(watchdog_ns - 1.0);
    scoreboard.fail($sformatf("watchdog: test %s still running at %0.1f us", test_name, watchdog_ns / 1000.0));
    finish();
  end

endmodule
