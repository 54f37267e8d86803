module nbr_ring_agent (
  input  logic ring_clk,
  input  logic ring_rst_n,
  output logic ring_in,
  output logic ring_load,
  input  logic ring_out
);
  import nbr_ref_pkg::*;

  nbr_config desired = new();
  nbr_config loaded = new();
  nbr_config previous_loaded = new();
  nbr_status status = new();
  nbr_prediction early;
  nbr_prediction late;
  logic [FRAME_BITS-1:0] frame_out;
  bit running = 0;
  bit busy = 0;
  bit capture_valid = 0;
  bit status_valid = 0;
  int loads = 0;
  int statuses = 0;
  realtime load_time = 0.0;
  realtime load_frame_start = 0.0;
  realtime loaded_since = 0.0;
  realtime previous_load_time = 0.0;
  realtime status_load_time = 0.0;
  event status_read;
  event load_done;
  logic [FRAME_BITS-1:0] sent_bits;
  logic [FRAME_BITS-1:0] through_bits;
  bit through_valid = 0;
  realtime last_drive = -1000.0;
  nbr_prediction early_for_check;

  // status as it leaves the ring
  realtime shifting_load = -1.0;
  int shifted_bits = 0;
  event bit_read;

  // frame restarts and halts
  int restarts = 0;
  realtime held_load = -1.0;
  int held_bits = 0;
  bit halting = 0;

  initial begin
    ring_in = 0;
    ring_load = 0;
  end

  // one frame: shift the configuration in while the last capture comes out, then load or not
  // each bit is taken from the configuration as it is when the bit goes out
  task automatic frame(input nbr_config config_in, input bit load);
    logic [CONFIG_BITS-1:0] bits;
    nbr_config shifted = new();
    bit was_capture;
    bit was_through;
    logic extra_bit;
    realtime started;
    busy = 1;
    @(negedge ring_clk);
    started = $realtime;
    // a frame that does not follow the last one at once sees a shifted register
    if ($realtime - last_drive > 150.0) begin
      capture_valid = 0;
      through_valid = 0;
    end
    was_capture = capture_valid;
    was_through = through_valid;
    shifting_load = was_capture ? load_time : -1.0;
    shifted_bits = 0;
    for (int i = 0; i <= FRAME_BITS; i++) begin
      if (i > 0) @(negedge ring_clk);
      if (i >= 1) frame_out[i-1] = ring_out;
      shifted_bits = i;
      ->bit_read;

      if (halting) begin
        capture_valid = 0;
        through_valid = 0;
        shifting_load = -1.0;
        busy = 0;
        return;
      end

      // a change to a bit that has already gone out starts the frame again, so the next load carries it.
      // the status that was coming out is lost, so the restart waits for flags that a caller is reading.
      if (load && i > 0) begin
        logic [CONFIG_BITS-1:0] now_bits = config_in.pack();
        logic [CONFIG_BITS-1:0] sent_mask = i >= CONFIG_BITS ? '1 : (CONFIG_BITS'(1) << i) - CONFIG_BITS'(1);
        if (((now_bits ^ bits) & sent_mask) != '0 && (held_load != shifting_load || i > held_bits)) begin
          capture_valid = 0;
          through_valid = 0;
          shifting_load = -1.0;
          restarts++;
          busy = 0;
          return;
        end
      end

      if (i == FRAME_BITS - 20 && scoreboard != null) early = scoreboard.predict();
      if (i < CONFIG_BITS) begin
        logic [CONFIG_BITS-1:0] now_bits = config_in.pack();
        bits[i] = now_bits[i];
      end
      if (i < FRAME_BITS) begin
        ring_in = i < CONFIG_BITS ? bits[i] : 1'($urandom);
        sent_bits[i] = ring_in;
        ring_load = 0;
      end else begin
        ring_in = 1'($urandom);
        ring_load = load;
        extra_bit = ring_in;
      end
      last_drive = $realtime;
    end
    if (was_capture) begin
      status.unpack(frame_out);
      status_valid = 1;
      status_load_time = load_time;
      statuses++;
      if (frame_out[CONFIG_BITS-1:0] !== loaded.pack())
        scoreboard.fail($sformatf("ring: configuration read back %037h, loaded %037h", frame_out[CONFIG_BITS-1:0],
                                  loaded.pack()));
      if (late != null && early_for_check != null) begin
        scoreboard.check_status(status, early_for_check, late, $sformatf("ring status of load %0d", loads));
        scoreboard.check_domains(status, $sformatf("ring status of load %0d", loads));
      end
    end
    if (was_through && frame_out !== through_bits)
      scoreboard.fail($sformatf("ring: a frame shifted without a load came out as %099h, shifted in %099h", frame_out,
                                through_bits));
    early_for_check = early;
    capture_valid = load;
    through_valid = !load;
    // without a load the last cycle shifts one more bit, so bit 0 falls out
    through_bits = {extra_bit, sent_bits[FRAME_BITS-1:1]};
    if (load) begin
      late = scoreboard != null ? scoreboard.predict() : null;
      previous_loaded = loaded;
      shifted.unpack(bits);
      if (shifted.pack() !== loaded.pack()) loaded_since = $realtime;
      loaded = shifted;
      previous_load_time = load_time;
      load_time = $realtime;
      load_frame_start = started;
      loads++;
      if (scoreboard != null) scoreboard.ring_loaded(loaded, load_time);
      ->load_done;
    end
    busy = 0;
    if (was_capture) ->status_read;
  endtask

  // the shift register as the pins show it. a reset leaves the default configuration in bits 145:0,
  // and the input registers then give one shift of an unknown bit.
  bit [FRAME_BITS-1:0] register_model;
  bit [FRAME_BITS-1:0] register_known;
  bit sampled_in;
  bit sampled_known;
  bit sampled_load;
  int release_edges = 0;
  bit expected_out = 1'b0;
  bit expected_known = 1'b1;
  bit monitor_on = 1;
  longint out_checks = 0;

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      nbr_config defaults = new();
      register_model = '0;
      register_known = '0;
      register_model[CONFIG_BITS-1:0] = defaults.pack();
      register_known[CONFIG_BITS-1:0] = '1;
      sampled_known = 0;
      sampled_load = 0;
      release_edges = 0;
      expected_out = 1'b0;
      expected_known = 1'b1;
    end else if (release_edges < 2) begin
      release_edges++;
      expected_out = 1'b0;
      expected_known = 1'b1;
    end else begin
      if (sampled_load) begin
        register_known[FRAME_BITS-1:CONFIG_BITS] = '0;
      end else begin
        register_model = {sampled_in, register_model[FRAME_BITS-1:1]};
        register_known = {sampled_known, register_known[FRAME_BITS-1:1]};
      end
      sampled_in = ring_in;
      sampled_known = 1;
      sampled_load = ring_load;
      expected_out = register_model[0];
      expected_known = register_known[0];
    end
  end

  always @(negedge ring_clk) begin
    if (scoreboard != null && monitor_on && expected_known) begin
      out_checks++;
      if (ring_out !== expected_out)
        scoreboard.fail($sformatf("ring_out %b, the shift register's bit 0 is %b", ring_out, expected_out));
    end
  end

  // between frames the ring shifts zeros
  always @(negedge ring_clk) begin
    #1.0;
    if (!busy && $realtime - last_drive > 50.0) begin
      ring_in = 0;
      ring_load = 0;
    end
  end

  always begin
    wait (running);
    frame(desired, 1);
  end

  // stop the frames at once: the frame in progress ends without a load, and its status is lost
  task automatic halt();
    running = 0;
    halting = 1;
    wait (!busy);
    halting = 0;
  endtask

  // wait for the next load of the running ring
  task automatic next_load(output realtime when);
    realtime start = $realtime;
    do @(load_done); while (load_time <= start);
    when = load_time;
  endtask

  // wait for a status captured by a load that came after this call
  task automatic next_status();
    status_since($realtime);
  endtask

  // wait for a status captured by a load later than the given time, unless the last one read was
  task automatic status_since(realtime after);
    while (!status_valid || status_load_time <= after) @(status_read);
  endtask

  // wait until the configuration as it is now has been loaded, or a frame that started after the call has
  task automatic wait_loaded(output realtime when);
    realtime start = $realtime;
    logic [CONFIG_BITS-1:0] want = desired.pack();
    while (loaded.pack() !== want && load_frame_start <= start) @(load_done);
    when = load_time;
  endtask

  // wait until the flags of these ports leave the ring in a status captured after the given time
  task automatic flags_since(bit [PORTS-1:0] ports, realtime after, output realtime captured, output bit set);
    int needed = 0;
    for (int p = 0; p < PORTS; p++) if (ports[p]) needed = CONFIG_BITS + 30 * p + 2;
    while (shifting_load <= after || shifted_bits < needed) begin
      if (shifting_load > after && (held_load != shifting_load || held_bits < needed)) begin
        held_load = shifting_load;
        held_bits = needed;
      end
      @(bit_read);
    end
    captured = shifting_load;
    set = 0;
    for (int p = 0; p < PORTS; p++)
      if (ports[p] && (frame_out[CONFIG_BITS + 30 * p] || frame_out[CONFIG_BITS + 30 * p + 1])) set = 1;
  endtask

  function automatic void reset_state();
    if (scoreboard != null) scoreboard.ring_reset($realtime);
    shifting_load = -1.0;
    capture_valid = 0;
    through_valid = 0;
    status_valid = 0;
    loaded.set_defaults();
    loaded_since = $realtime;
    early_for_check = null;
    late = null;
  endfunction

endmodule
