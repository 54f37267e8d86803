module nbr_die_model #(
  parameter int PORT = 0
) (
  input  logic       clk,
  input  logic       stack_rst_n,
  input  logic       core_rst_n,
  output logic [7:0] dq_in,
  output logic       rb_n,
  input  logic [7:0] dq_out,
  input  logic       dq_oe,
  input  logic       ce_n,
  input  logic       cle,
  input  logic       ale,
  input  logic       we_n,
  input  logic       re_n
);
  import nbr_ref_pkg::*;

  realtime half_period = 15.15;
  realtime busy_start = -1.0;
  realtime busy_end = -1.0;
  realtime ready_time = 0.0;
  realtime busy_min = 150.0;
  realtime busy_max = 1500.0;
  realtime delay_min = 0.0;
  realtime delay_max = 100.0;
  longint read_index = 0;
  longint cycle = 0;
  longint last_command_cycle = -100;
  longint guard_violations = 0;
  bit strobe_seen_since_command = 1;
  bit check_first_strobe = 0;

  // first read strobe after a command: ready is the first cycle from c + RB_GUARD with rb_n at 1
  longint ready_cycle = -1;
  bit waited_low = 0;
  bit waited_clean = 0;
  int stop_loads_at_command = 0;
  logic [7:0] pipe_first;
  logic [7:0] pipe_second;
  cycle_kind_e kind;

  initial begin
    dq_in = 8'h00;
    rb_n = 1'b1;
    pipe_first = 8'h00;
    pipe_second = 8'h00;
  end

  function automatic cycle_kind_e classify();
    if (ce_n === 1'b1 && cle === 1'b0 && ale === 1'b0 && we_n === 1'b1 && re_n === 1'b1 && dq_oe === 1'b0 &&
        dq_out === 8'h00)
      return CYCLE_IDLE;
    if (ce_n !== 1'b0) return CYCLE_ILLEGAL;
    if (cle === 1'b0 && ale === 1'b0 && we_n === 1'b1 && re_n === 1'b1 && dq_oe === 1'b0 && dq_out === 8'h00)
      return CYCLE_PAUSE;
    if (cle === 1'b1 && ale === 1'b0 && we_n === 1'b0 && re_n === 1'b1 && dq_oe === 1'b1 && !$isunknown(dq_out))
      return CYCLE_COMMAND;
    if (cle === 1'b0 && ale === 1'b1 && we_n === 1'b0 && re_n === 1'b1 && dq_oe === 1'b1 && !$isunknown(dq_out))
      return CYCLE_ADDRESS;
    if (cle === 1'b0 && ale === 1'b0 && we_n === 1'b0 && re_n === 1'b1 && dq_oe === 1'b1 && !$isunknown(dq_out))
      return CYCLE_WRITE;
    if (cle === 1'b0 && ale === 1'b0 && we_n === 1'b1 && re_n === 1'b0 && dq_oe === 1'b0 && dq_out === 8'h00)
      return CYCLE_READ;
    return CYCLE_ILLEGAL;
  endfunction

  function automatic string pins();
    return $sformatf("ce_n %b cle %b ale %b we_n %b re_n %b dq_oe %b dq_out %02h", ce_n, cle, ale, we_n, re_n,
                     dq_oe, dq_out);
  endfunction

  // the bench may tighten or widen the die timing
  function automatic void set_busy(realtime shortest, realtime longest, realtime low_min, realtime low_max);
    delay_min = shortest;
    delay_max = longest;
    busy_min = low_min;
    busy_max = low_max;
  endfunction

  // the next read burst after a command must be waiting for the die when it is ready
  function automatic void expect_prompt_start();
    check_first_strobe = 1;
  endfunction

  // a reset abandons the operation, and a read after it is judged by its own command
  always @(negedge stack_rst_n or negedge core_rst_n) begin
    strobe_seen_since_command = 1;
    #0.1;
    if (scoreboard != null && classify() != CYCLE_IDLE)
      scoreboard.fail($sformatf("die %0d: outputs not idle at once in reset (%s)", PORT, pins()));
  end

  always @(negedge clk) begin
    logic [7:0] value;
    realtime now;
    now = $realtime;
    cycle++;
    kind = classify();
    value = dq_out;

    // read data for a strobe in cycle t is on dq_in in cycle t + 2
    dq_in = pipe_second;
    pipe_second = pipe_first;
    pipe_first = 8'($urandom);

    // outputs are judged once the reset has reached them
    if (scoreboard != null && cycle > 2) begin
      if (kind == CYCLE_ILLEGAL)
        scoreboard.fail($sformatf("die %0d: outputs match no die-bus cycle (%s)", PORT, pins()));
      if ((stack_rst_n !== 1'b1 || core_rst_n !== 1'b1) && kind != CYCLE_IDLE)
        scoreboard.fail($sformatf("die %0d: %s cycle while in reset", PORT, cycle_name(kind)));

      if (kind == CYCLE_COMMAND || kind == CYCLE_ADDRESS) begin
        last_command_cycle = cycle;
        strobe_seen_since_command = 0;
        ready_cycle = -1;
        waited_low = 1;
        waited_clean = 1;
        stop_loads_at_command = scoreboard.stop_loads[stack_of(PORT)];
      end else if (!strobe_seen_since_command) begin
        if (kind == CYCLE_IDLE) waited_low = 0;
        if (kind == CYCLE_WRITE) strobe_seen_since_command = 1;
        // the read must be able to strobe in the cycle after the die was seen ready
        if (ready_cycle >= 0 && cycle == ready_cycle + 1 &&
            (!scoreboard.read_room_sure(PORT) || !scoreboard.stop_free(stack_of(PORT)) ||
             scoreboard.stop_loads[stack_of(PORT)] != stop_loads_at_command || scoreboard.kill_at[PORT] >= 0))
          waited_clean = 0;
      end

      if (kind == CYCLE_READ) begin
        value = die_read_byte(PORT, read_index);
        read_index++;
        pipe_first = value;
        if (now - half_period < ready_time || busy_start >= 0)
          scoreboard.fail($sformatf("die %0d: read strobe while the die is busy", PORT));
        if (!strobe_seen_since_command) begin
          if (ready_cycle < 0 || cycle < ready_cycle + 2) begin
            guard_violations++;
            scoreboard.fail($sformatf("die %0d: first read strobe %0d cycles after the last command cycle, rb_n first 1 from the guard's end %0d cycles after it",
                                      PORT, cycle - last_command_cycle, ready_cycle < 0 ? -1 : ready_cycle - last_command_cycle));
          end else if (waited_low && waited_clean && cycle >= ready_cycle + 2) begin
            scoreboard.prompt_checks++;
            if (cycle != ready_cycle + 2)
              scoreboard.fail($sformatf("die %0d: first read strobe %0d cycles after rb_n was 1 with the burst waiting (exactly 2)",
                                        PORT, cycle - ready_cycle));
          end else if (check_first_strobe) begin
            scoreboard.fail($sformatf("die %0d: read burst not waiting for the die when it became ready (%s)", PORT,
                                      waited_low ? "flow control or a stop request" : "ce_n rose"));
          end
          check_first_strobe = 0;
          strobe_seen_since_command = 1;
        end
      end

      scoreboard.die_cycle(PORT, kind, value, now);
    end

    // page read (30h) and program (10h) make the die busy after its busy delay
    if (kind == CYCLE_COMMAND && (value == 8'h30 || value == 8'h10)) begin
      busy_start = now + $urandom_range(int'(delay_min * 10.0), int'(delay_max * 10.0)) / 10.0;
      busy_end = busy_start + $urandom_range(int'(busy_min), int'(busy_max));
      ready_time = busy_end + 1.0e9;
    end
    if (busy_start >= 0 && now >= busy_start) rb_n = 1'b0;
    if (busy_start >= 0 && now >= busy_end) begin
      rb_n = 1'b1;
      busy_start = -1.0;
      ready_time = now;
    end
    if (ready_cycle < 0 && cycle >= last_command_cycle + RB_GUARD && rb_n === 1'b1) ready_cycle = cycle;
  end

endmodule
