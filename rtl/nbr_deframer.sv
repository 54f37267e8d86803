module nbr_deframer (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            ch_rx_valid,
  input  logic [2:0]      ch_rx_port,
  input  logic [31:0]     ch_rx_data,
  input  logic [3:0]      ch_rx_parity,
  input  logic            ch_rx_credit_valid,
  input  logic [2:0]      ch_rx_credit_port,

  output logic            credit_valid,
  output logic [2:0]      credit_port,

  output logic [7:0]      gearbox_write,
  output logic [31:0]     gearbox_data,
  input  logic [7:0]      gearbox_full,
  output logic [7:0]      credit_dropped,

  input  logic [7:0]      stack_reset,
  output logic [7:0]      abort_request,
  input  logic [7:0]      abort_acknowledge,
  output logic [7:0]      port_abort,

  input  logic            config_load,
  input  logic [7:0][3:0] config_event_ack,

  output logic [7:0]      reset_flag,
  output logic [7:0]      error_flag,
  output logic [7:0][3:0] event_gray,
  output logic [7:0][7:0] dropped_gray,
  output logic [7:0][7:0] parity_gray
);

  function automatic logic [7:0] count_gray_next(input logic [7:0] gray);
    logic [7:0] binary;
    binary[7] = gray[7];
    for (int i = 6; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    binary = binary + 8'd1;
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [3:0] event_gray_next(input logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    for (int i = 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    binary = binary + 4'd1;
    return binary ^ (binary >> 1);
  endfunction

  // input registers
  logic        rx_valid_q;
  logic [2:0]  rx_port_q;
  logic [31:0] rx_data_q;
  logic [3:0]  rx_parity_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_valid_q <= 1'b0;
      credit_valid <= 1'b0;
    end else begin
      rx_valid_q <= ch_rx_valid;
      credit_valid <= ch_rx_credit_valid;
    end
  end

  always_ff @(posedge clk) begin
    rx_port_q <= ch_rx_port;
    rx_data_q <= ch_rx_data;
    rx_parity_q <= ch_rx_parity;
    credit_port <= ch_rx_credit_port;
  end

  // parity check and port decode
  logic [3:0]  byte_error;
  logic [7:0]  deframe_valid_q;
  logic        deframe_error_q;
  logic [31:0] deframe_data_q;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      byte_error[i] = ~(^{rx_parity_q[i], rx_data_q[8*i +: 8]});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deframe_valid_q <= '0;
      deframe_error_q <= 1'b0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        deframe_valid_q[p] <= rx_valid_q && (rx_port_q == 3'(p));
      end
      deframe_error_q <= |byte_error;
    end
  end

  always_ff @(posedge clk) begin
    deframe_data_q <= rx_data_q;
  end

  // transport register
  logic [7:0] transport_valid_q;
  logic       transport_error_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transport_valid_q <= '0;
      transport_error_q <= 1'b0;
    end else begin
      transport_valid_q <= deframe_valid_q;
      transport_error_q <= deframe_error_q;
    end
  end

  always_ff @(posedge clk) begin
    gearbox_data <= deframe_data_q;
  end

  // abort acknowledge from the sequencers
  logic [7:0] acknowledge_sync;

  nbr_sync #(
    .WIDTH      (8),
    .RESET_VALUE(8'h00)
  ) u_acknowledge_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (abort_acknowledge),
    .q    (acknowledge_sync)
  );

  // gearbox write or drop
  logic [7:0] blocked;
  logic [7:0] word_written;
  logic [7:0] word_dropped;
  logic [7:0] credit_returned;

  assign blocked = stack_reset | abort_request | acknowledge_sync;

  // a word that finds the gearbox full was sent without a credit, so none is returned for it
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      word_written[p] = transport_valid_q[p] & ~transport_error_q & ~blocked[p] & ~gearbox_full[p];
      word_dropped[p] = transport_valid_q[p] & ~transport_error_q & (blocked[p] | gearbox_full[p]);
      credit_returned[p] = transport_valid_q[p] & (transport_error_q | (blocked[p] & ~gearbox_full[p]));
    end
  end

  assign gearbox_write = word_written;
  assign port_abort = blocked;

  // port events and their acknowledge
  logic [7:0]      parity_event;
  logic [7:0]      reset_waiting;
  logic [7:0]      reset_event;
  logic [7:0]      stack_reset_seen_q;
  logic [7:0]      reset_deferred_q;
  logic [7:0][3:0] ack_q;
  logic            ack_valid_q;
  logic [7:0]      ack_changed;
  logic [7:0]      acknowledged;
  logic [7:0]      stale_match;
  logic [7:0]      reset_flag_q;
  logic [7:0]      error_flag_q;
  logic [7:0]      reset_flag_next;
  logic [7:0]      error_flag_next;

  // a stack reset that meets a parity error of its port is held until a cycle without one, to avoid a Gray event number that changes two bits at once
  // an update acknowledges only with an event_ack that differs from the last one taken, so a blocked port's event number steps past that value in a cycle without an event
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      parity_event[p] = deframe_valid_q[p] & deframe_error_q;
      reset_waiting[p] = (stack_reset[p] & ~stack_reset_seen_q[p]) | reset_deferred_q[p];
      reset_event[p] = reset_waiting[p] & ~parity_event[p];
      ack_changed[p] = config_event_ack[p] != ack_q[p];
      acknowledged[p] = config_load && ack_valid_q && ack_changed[p] &&
                        ((config_event_ack[p] ^ (config_event_ack[p] >> 1)) == event_gray[p]);
      stale_match[p] = (reset_flag_q[p] | error_flag_q[p]) && ack_valid_q &&
                       ((ack_q[p] ^ (ack_q[p] >> 1)) == event_gray[p]);
    end
  end

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      if (reset_event[p] || parity_event[p]) begin
        reset_flag_next[p] = reset_flag_q[p] | reset_event[p];
        error_flag_next[p] = error_flag_q[p] | parity_event[p];
      end else if (acknowledged[p]) begin
        reset_flag_next[p] = 1'b0;
        error_flag_next[p] = 1'b0;
      end else begin
        reset_flag_next[p] = reset_flag_q[p];
        error_flag_next[p] = error_flag_q[p];
      end
    end
  end

  // last event_ack taken since the core reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_q <= '0;
      ack_valid_q <= 1'b0;
    end else if (config_load) begin
      ack_q <= config_event_ack;
      ack_valid_q <= 1'b1;
    end
  end

  // hold the request until the sequencer acknowledges, even when the flags clear first, because a stopped stack clock can miss a short request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stack_reset_seen_q <= '1;
      reset_deferred_q <= '0;
      reset_flag_q <= '0;
      error_flag_q <= '0;
      reset_flag <= '0;
      error_flag <= '0;
      abort_request <= '0;
      credit_dropped <= '0;
    end else begin
      stack_reset_seen_q <= stack_reset;
      reset_deferred_q <= reset_waiting & parity_event;
      reset_flag_q <= reset_flag_next;
      error_flag_q <= error_flag_next;
      abort_request <= reset_flag_next | error_flag_next | (abort_request & ~acknowledge_sync);

      // The status shows reset_flag while the port still drops words after an
      // acknowledge (stack flush or sequencer discard not over), so that a
      // controller that waits for both flags to clear never resumes too early.
      reset_flag <= reset_flag_next | ((stack_reset | abort_request | acknowledge_sync) & ~error_flag_next);
      error_flag <= error_flag_next;
      credit_dropped <= credit_returned;
    end
  end

  // status counters, Gray coded
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_gray <= '0;
      dropped_gray <= '0;
      parity_gray <= '0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        if (reset_event[p] || parity_event[p] || stale_match[p]) begin
          event_gray[p] <= event_gray_next(event_gray[p]);
        end
        if (word_dropped[p]) begin
          dropped_gray[p] <= count_gray_next(dropped_gray[p]);
        end
        if (parity_event[p]) begin
          parity_gray[p] <= count_gray_next(parity_gray[p]);
        end
      end
    end
  end

endmodule
