module nbr_ring (
  input  logic            ring_clk,
  input  logic            ring_rst_n,
  input  logic            number_rst_n,
  input  logic            ring_in,
  input  logic            ring_load,
  output logic            ring_out,

  input  logic            core_clk,
  input  logic            core_rst_n,
  output logic            core_config_load,
  output logic [7:0][3:0] core_weight,
  output logic [7:0][3:0] core_event_ack,

  input  logic            stka_clk,
  input  logic            stka_rst_n,
  input  logic            stka_handshake_rst_n,
  output logic            stka_config_valid,
  output logic [3:0][9:0] stka_burst_length,
  output logic            stka_stop,

  input  logic            stkb_clk,
  input  logic            stkb_rst_n,
  input  logic            stkb_handshake_rst_n,
  output logic            stkb_config_valid,
  output logic [3:0][9:0] stkb_burst_length,
  output logic            stkb_stop,

  input  logic [7:0]      port_quiet,
  input  logic [7:0]      port_stack_reset,
  input  logic [7:0]      reset_flag,
  input  logic [7:0]      error_flag,
  input  logic [7:0][3:0] event_gray,
  input  logic [7:0][7:0] aborted_gray,
  input  logic [7:0][7:0] dropped_gray,
  input  logic [7:0][7:0] parity_gray
);

  localparam int FRAME_BITS = 393;
  localparam int CONFIG_BITS = 146;
  localparam int STATUS_BITS = FRAME_BITS - CONFIG_BITS;
  localparam logic [CONFIG_BITS-1:0] CONFIG_DEFAULT = {2'b00, {8{4'd0, 4'd1, 10'd512}}};

  localparam int CORE = 0;
  localparam int STACK_A = 1;
  localparam int STACK_B = 2;

  function automatic logic [7:0] gray_to_binary(logic [7:0] gray);
    logic [7:0] binary;
    binary[7] = gray[7];
    for (int i = 6; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  function automatic logic [3:0] gray_to_binary_short(logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    for (int i = 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // input registers
  logic in_q;
  logic load_q;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      in_q <= 1'b0;
      load_q <= 1'b0;
    end else begin
      in_q <= ring_in;
      load_q <= ring_load;
    end
  end

  // status synchronizers
  logic [7:0]      quiet_sync;
  logic [7:0]      stack_reset_sync;
  logic [7:0]      reset_flag_sync;
  logic [7:0]      error_flag_sync;
  logic [7:0][3:0] event_sync;
  logic [7:0][7:0] aborted_sync;
  logic [7:0][7:0] dropped_sync;
  logic [7:0][7:0] parity_sync;

  nbr_sync #(
    .WIDTH(8)
  ) u_quiet_sync (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    (port_quiet),
    .q    (quiet_sync)
  );

  nbr_sync #(
    .WIDTH(8)
  ) u_stack_reset_sync (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    (port_stack_reset),
    .q    (stack_reset_sync)
  );

  nbr_sync #(
    .WIDTH(8)
  ) u_reset_flag_sync (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    (reset_flag),
    .q    (reset_flag_sync)
  );

  nbr_sync #(
    .WIDTH(8)
  ) u_error_flag_sync (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    (error_flag),
    .q    (error_flag_sync)
  );

  for (genvar p = 0; p < 8; p++) begin : g_port_sync
    nbr_sync #(
      .WIDTH(4)
    ) u_event_sync (
      .clk  (ring_clk),
      .rst_n(number_rst_n),
      .d    (event_gray[p]),
      .q    (event_sync[p])
    );

    nbr_sync #(
      .WIDTH(8)
    ) u_aborted_sync (
      .clk  (ring_clk),
      .rst_n(ring_rst_n),
      .d    (aborted_gray[p]),
      .q    (aborted_sync[p])
    );

    nbr_sync #(
      .WIDTH(8)
    ) u_dropped_sync (
      .clk  (ring_clk),
      .rst_n(ring_rst_n),
      .d    (dropped_gray[p]),
      .q    (dropped_sync[p])
    );

    nbr_sync #(
      .WIDTH(8)
    ) u_parity_sync (
      .clk  (ring_clk),
      .rst_n(ring_rst_n),
      .d    (parity_gray[p]),
      .q    (parity_sync[p])
    );
  end

  // update handshakes, ring side
  // The acknowledge synchronizers reset to 1, so that after a ring reset no
  // request is raised until the destination has dropped an acknowledge left
  // over from before the reset.
  logic [2:0] request_q;
  logic [2:0] dirty_q;
  logic [2:0] acknowledge_sync;
  logic [2:0] valid_sync;
  logic [2:0] send;
  logic [2:0] update_pending;
  logic       core_acknowledge_q;
  logic       core_valid_q;
  logic       stka_acknowledge_q;
  logic       stkb_acknowledge_q;

  nbr_sync #(
    .WIDTH      (1),
    .RESET_VALUE(1'b1)
  ) u_core_acknowledge_sync (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    (core_acknowledge_q),
    .q    (acknowledge_sync[CORE])
  );

  nbr_sync #(
    .WIDTH      (1),
    .RESET_VALUE(1'b1)
  ) u_stka_acknowledge_sync (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    (stka_acknowledge_q),
    .q    (acknowledge_sync[STACK_A])
  );

  nbr_sync #(
    .WIDTH      (1),
    .RESET_VALUE(1'b1)
  ) u_stkb_acknowledge_sync (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    (stkb_acknowledge_q),
    .q    (acknowledge_sync[STACK_B])
  );

  nbr_sync #(
    .WIDTH(1)
  ) u_core_valid_sync (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    (core_valid_q),
    .q    (valid_sync[CORE])
  );

  nbr_sync #(
    .WIDTH(1)
  ) u_stka_valid_sync (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    (stka_config_valid),
    .q    (valid_sync[STACK_A])
  );

  nbr_sync #(
    .WIDTH(1)
  ) u_stkb_valid_sync (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    (stkb_config_valid),
    .q    (valid_sync[STACK_B])
  );

  logic event_hold;

  // the core's copy waits for the event number base, so that its event_ack is translated by the final one
  assign send = ~request_q & ~acknowledge_sync & (dirty_q | ~valid_sync) & {2'b11, ~event_hold};
  assign update_pending = dirty_q | (request_q & ~acknowledge_sync) | ~valid_sync;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      request_q <= '0;
      dirty_q <= '1;
    end else begin
      request_q <= send | (request_q & ~acknowledge_sync);
      dirty_q <= load_q ? '1 : dirty_q & ~send;
    end
  end

  // event numbers across resets
  // The shown number is the core's count plus a base that takes the last number shown while the
  // ring sees the core in reset, so an event_ack still on its way from before the reset cannot match
  // a later event. This logic is reset only while the core and ring resets overlap, so a ring reset
  // alone leaves it running. A count that the core reset clears can arrive torn one cycle before
  // the level, so the count is delayed one cycle and the number held while the core is seen in reset.
  logic            core_running_q;
  logic            core_live_sync;
  logic [3:0]      core_live_q;
  logic [7:0][3:0] event_count;
  logic [7:0][3:0] event_count_q;
  logic [7:0][3:0] event_base_q;
  logic [7:0][3:0] event_number_q;
  logic [7:0][3:0] event_number;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_running_q <= 1'b0;
    end else begin
      core_running_q <= 1'b1;
    end
  end

  nbr_sync #(
    .WIDTH(1)
  ) u_core_live_sync (
    .clk  (ring_clk),
    .rst_n(1'b1),
    .d    (core_running_q),
    .q    (core_live_sync)
  );

  assign event_hold = ~(core_live_sync & (&core_live_q));

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      event_count[p] = gray_to_binary_short(event_sync[p]);
    end
  end

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      event_number[p] = event_hold ? event_number_q[p] : event_base_q[p] + event_count_q[p];
    end
  end

  always_ff @(posedge ring_clk or negedge number_rst_n) begin
    if (!number_rst_n) begin
      core_live_q <= '0;
      event_count_q <= '0;
      event_number_q <= '0;
      event_base_q <= '0;
    end else begin
      core_live_q <= {core_live_q[2:0], core_live_sync};
      event_count_q <= event_count;
      event_number_q <= event_number;
      if (!core_live_sync) begin
        event_base_q <= event_number_q;
      end
    end
  end

  // shift register and configuration
  logic [FRAME_BITS-1:0]  frame_q;
  logic [CONFIG_BITS-1:0] config_q;
  logic [STATUS_BITS-1:0] status;

  for (genvar p = 0; p < 8; p++) begin : g_status
    assign status[30*p +: 30] = {
      gray_to_binary(parity_sync[p]),
      gray_to_binary(dropped_sync[p]),
      gray_to_binary(aborted_sync[p]),
      event_number[p],
      error_flag_sync[p],
      reset_flag_sync[p]
    };
  end

  assign status[240] = |stack_reset_sync[3:0];
  assign status[241] = &quiet_sync[3:0];
  assign status[242] = |stack_reset_sync[7:4];
  assign status[243] = &quiet_sync[7:4];
  assign status[246:244] = update_pending;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      frame_q <= {{STATUS_BITS{1'b0}}, CONFIG_DEFAULT};
      config_q <= CONFIG_DEFAULT;
    end else if (load_q) begin
      frame_q[FRAME_BITS-1:CONFIG_BITS] <= status;
      config_q <= frame_q[CONFIG_BITS-1:0];
    end else begin
      frame_q <= {in_q, frame_q[FRAME_BITS-1:1]};
    end
  end

  assign ring_out = frame_q[0];

  // held copies, refreshed only while a handshake is idle
  logic [7:0][3:0] core_weight_held;
  logic [7:0][3:0] core_event_ack_held;
  logic [3:0][9:0] stka_burst_length_held;
  logic            stka_stop_held;
  logic [3:0][9:0] stkb_burst_length_held;
  logic            stkb_stop_held;

  always_ff @(posedge ring_clk) begin
    for (int p = 0; p < 8; p++) begin
      if (send[CORE]) begin
        core_weight_held[p] <= config_q[18*p+10 +: 4];
        core_event_ack_held[p] <= config_q[18*p+14 +: 4] - event_base_q[p];
      end
    end
    for (int p = 0; p < 4; p++) begin
      if (send[STACK_A]) begin
        stka_burst_length_held[p] <= config_q[18*p +: 10];
      end
      if (send[STACK_B]) begin
        stkb_burst_length_held[p] <= config_q[18*(p+4) +: 10];
      end
    end
    if (send[STACK_A]) begin
      stka_stop_held <= config_q[144];
    end
    if (send[STACK_B]) begin
      stkb_stop_held <= config_q[145];
    end
  end

  // A destination takes its copy only after the synchronized request has been
  // high for two cycles. The ring reset also clears each stack's handshake
  // flops, because a request that it withdraws would otherwise stay in them
  // while the stack clock is stopped and load a held copy that is being
  // refreshed, or leave an acknowledge that answers the next request.

  // core copy
  logic core_request_sync;
  logic core_request_seen_q;
  logic core_take;

  nbr_sync #(
    .WIDTH(1)
  ) u_core_request_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (request_q[CORE]),
    .q    (core_request_sync)
  );

  assign core_take = core_request_sync && core_request_seen_q && !core_acknowledge_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_request_seen_q <= 1'b0;
      core_acknowledge_q <= 1'b0;
      core_valid_q <= 1'b0;
      core_config_load <= 1'b0;
      core_weight <= {8{4'd1}};
      core_event_ack <= '0;
    end else begin
      core_request_seen_q <= core_request_sync;
      core_acknowledge_q <= core_request_sync && core_request_seen_q;
      core_config_load <= core_take;
      if (core_take) begin
        core_valid_q <= 1'b1;
        core_weight <= core_weight_held;
        core_event_ack <= core_event_ack_held;
      end
    end
  end

  // stack A copy
  logic stka_request_sync;
  logic stka_request_seen_q;
  logic stka_take;

  nbr_sync #(
    .WIDTH(1)
  ) u_stka_request_sync (
    .clk  (stka_clk),
    .rst_n(stka_handshake_rst_n),
    .d    (request_q[STACK_A]),
    .q    (stka_request_sync)
  );

  assign stka_take = stka_request_sync && stka_request_seen_q && !stka_acknowledge_q;

  always_ff @(posedge stka_clk or negedge stka_handshake_rst_n) begin
    if (!stka_handshake_rst_n) begin
      stka_request_seen_q <= 1'b0;
      stka_acknowledge_q <= 1'b0;
    end else begin
      stka_request_seen_q <= stka_request_sync;
      stka_acknowledge_q <= stka_request_sync && stka_request_seen_q;
    end
  end

  always_ff @(posedge stka_clk or negedge stka_rst_n) begin
    if (!stka_rst_n) begin
      stka_config_valid <= 1'b0;
      stka_burst_length <= {4{10'd512}};
      stka_stop <= 1'b0;
    end else begin
      if (stka_take) begin
        stka_config_valid <= 1'b1;
        stka_burst_length <= stka_burst_length_held;
        stka_stop <= stka_stop_held;
      end
    end
  end

  // stack B copy
  logic stkb_request_sync;
  logic stkb_request_seen_q;
  logic stkb_take;

  nbr_sync #(
    .WIDTH(1)
  ) u_stkb_request_sync (
    .clk  (stkb_clk),
    .rst_n(stkb_handshake_rst_n),
    .d    (request_q[STACK_B]),
    .q    (stkb_request_sync)
  );

  assign stkb_take = stkb_request_sync && stkb_request_seen_q && !stkb_acknowledge_q;

  always_ff @(posedge stkb_clk or negedge stkb_handshake_rst_n) begin
    if (!stkb_handshake_rst_n) begin
      stkb_request_seen_q <= 1'b0;
      stkb_acknowledge_q <= 1'b0;
    end else begin
      stkb_request_seen_q <= stkb_request_sync;
      stkb_acknowledge_q <= stkb_request_sync && stkb_request_seen_q;
    end
  end

  always_ff @(posedge stkb_clk or negedge stkb_rst_n) begin
    if (!stkb_rst_n) begin
      stkb_config_valid <= 1'b0;
      stkb_burst_length <= {4{10'd512}};
      stkb_stop <= 1'b0;
    end else begin
      if (stkb_take) begin
        stkb_config_valid <= 1'b1;
        stkb_burst_length <= stkb_burst_length_held;
        stkb_stop <= stkb_stop_held;
      end
    end
  end

endmodule
