module nbr_framer #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tx_valid,
  input  logic [2:0]  tx_port,
  input  logic [31:0] tx_data,
  input  logic [3:0]  tx_parity,
  input  logic [7:0]  credit_freed,
  input  logic [7:0]  credit_dropped,
  output logic        ch_tx_valid,
  output logic [2:0]  ch_tx_port,
  output logic [31:0] ch_tx_data,
  output logic [3:0]  ch_tx_parity,
  output logic        ch_tx_credit_valid,
  output logic [2:0]  ch_tx_credit_port
);

  // every pending credit stands for one gearbox entry, so a count never exceeds DEPTH
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  function automatic logic [7:0] rotate_pick(input logic [7:0] request, input logic [7:0] start_mask);
    logic [7:0] masked;
    logic [7:0] lower_masked;
    logic [7:0] lower_request;
    masked = request & start_mask;
    lower_masked[0] = 1'b0;
    lower_request[0] = 1'b0;
    for (int p = 1; p < 8; p++) begin
      lower_masked[p] = lower_masked[p-1] | masked[p-1];
      lower_request[p] = lower_request[p-1] | request[p-1];
    end
    if (|masked) begin
      return masked & ~lower_masked;
    end
    return request & ~lower_request;
  endfunction

  function automatic logic [7:0] mask_above(input logic [7:0] one_hot);
    logic [7:0] mask;
    mask[0] = 1'b0;
    for (int p = 1; p < 8; p++) begin
      mask[p] = mask[p-1] | one_hot[p-1];
    end
    return mask;
  endfunction

  // channel output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ch_tx_valid <= 1'b0;
      ch_tx_port <= '0;
    end else begin
      ch_tx_valid <= tx_valid;
      ch_tx_port <= tx_port;
    end
  end

  always_ff @(posedge clk) begin
    ch_tx_data <= tx_data;
    ch_tx_parity <= tx_parity;
  end

  // round-robin pick over ports with credits to return
  logic [7:0][COUNT_BITS-1:0] pending_q;
  logic [7:0]                 waiting;
  logic [7:0]                 start_mask_q;
  logic [7:0]                 pick;
  logic [2:0]                 pick_port;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      waiting[p] = |pending_q[p];
    end
  end

  assign pick = rotate_pick(waiting, start_mask_q);

  always_comb begin
    pick_port = '0;
    for (int p = 0; p < 8; p++) begin
      pick_port = pick_port | (3'(p) & {3{pick[p]}});
    end
  end

  // pending credits and return register
  logic [7:0][COUNT_BITS-1:0] pending_next;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      pending_next[p] = pending_q[p] + COUNT_BITS'(credit_freed[p]) + COUNT_BITS'(credit_dropped[p]) - COUNT_BITS'(pick[p]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= {8{COUNT_BITS'(DEPTH)}};
      start_mask_q <= '1;
      ch_tx_credit_valid <= 1'b0;
      ch_tx_credit_port <= '0;
    end else begin
      pending_q <= pending_next;
      if (|waiting) begin
        start_mask_q <= mask_above(pick);
      end
      ch_tx_credit_valid <= |waiting;
      ch_tx_credit_port <= pick_port;
    end
  end

endmodule
