module nbr_gbx_wr #(
  parameter int DEPTH = 8
) (
  input  logic        test_enable,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_write,
  input  logic [31:0] core_data,
  output logic        core_full,
  output logic        core_credit,
  output logic        core_stack_reset,

  input  logic        stack_clk,
  input  logic        stack_pointer_rst_n,
  input  logic        stack_rst_n,
  output logic        stack_valid,
  output logic [31:0] stack_data,
  input  logic        stack_pop,
  output logic        stack_reset_level
);

  localparam int ADDR_BITS = $clog2(DEPTH);
  localparam int POINTER_BITS = ADDR_BITS + 1;

  typedef logic [POINTER_BITS-1:0] pointer_t;

  function automatic pointer_t to_gray(pointer_t binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic pointer_t to_binary(pointer_t gray);
    pointer_t binary;
    binary[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // core write pointer
  pointer_t write_binary_q;
  pointer_t write_gray_q;
  pointer_t write_binary_next;

  assign write_binary_next = write_binary_q + pointer_t'(1);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_binary_q <= '0;
      write_gray_q <= '0;
    end else if (core_write) begin
      write_binary_q <= write_binary_next;
      write_gray_q <= to_gray(write_binary_next);
    end
  end

  // storage
  logic [DEPTH-1:0]       entry_clock;
  logic [DEPTH-1:0][31:0] entry_data;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    nbr_clock_gate u_gate (
      .clk        (core_clk),
      .enable     (core_write && write_binary_q[ADDR_BITS-1:0] == ADDR_BITS'(e)),
      .test_enable(test_enable),
      .gated_clk  (entry_clock[e])
    );

    logic [31:0] data_q;

    always_ff @(posedge entry_clock[e]) begin
      data_q <= core_data;
    end

    assign entry_data[e] = data_q;
  end

  // stack view of the core
  pointer_t write_gray_stack;

  nbr_sync #(
    .WIDTH(POINTER_BITS)
  ) u_write_sync (
    .clk  (stack_clk),
    .rst_n(stack_pointer_rst_n),
    .d    (write_gray_q),
    .q    (write_gray_stack)
  );

  // stack reset level and flush
  // The stack reset sets these asynchronously while the read pointer runs on,
  // so the pointer is kept in Gray code alone and every step changes one bit.
  pointer_t read_gray_q;
  pointer_t read_binary;
  logic     level_q;
  logic     running_q;
  logic     stack_empty;
  logic     flush_step;

  assign stack_empty = read_gray_q == write_gray_stack;
  assign flush_step = level_q && running_q && !stack_empty;

  always_ff @(posedge stack_clk or negedge stack_rst_n) begin
    if (!stack_rst_n) begin
      level_q <= 1'b1;
      running_q <= 1'b0;
    end else begin
      running_q <= 1'b1;
      if (running_q && stack_empty) begin
        level_q <= 1'b0;
      end
    end
  end

  assign stack_reset_level = level_q;

  // stack read pointer
  logic read_step;

  assign read_binary = to_binary(read_gray_q);
  assign stack_valid = !level_q && !stack_empty;
  assign read_step = (stack_valid && stack_pop) || flush_step;

  always_ff @(posedge stack_clk or negedge stack_pointer_rst_n) begin
    if (!stack_pointer_rst_n) begin
      read_gray_q <= '0;
    end else if (read_step) begin
      read_gray_q <= to_gray(read_binary + pointer_t'(1));
    end
  end

  assign stack_data = entry_data[read_binary[ADDR_BITS-1:0]];

  // core view of the stack
  pointer_t read_gray_core;

  nbr_sync #(
    .WIDTH(POINTER_BITS)
  ) u_read_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (read_gray_q),
    .q    (read_gray_core)
  );

  // reset value 1, so the core sees no stack reset edge when it leaves its own reset
  nbr_sync #(
    .WIDTH      (1),
    .RESET_VALUE(1'b1)
  ) u_level_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (level_q),
    .q    (core_stack_reset)
  );

  assign core_full = write_gray_q == {~read_gray_core[POINTER_BITS-1:POINTER_BITS-2], read_gray_core[POINTER_BITS-3:0]};

  // credit return
  // The credited pointer follows the synchronized read pointer one entry per
  // cycle, so a burst of freed entries gives one pulse each.
  pointer_t credited_binary_q;
  pointer_t credited_gray_q;
  pointer_t credited_binary_next;
  logic     credit_step;
  logic     credit_q;

  assign credited_binary_next = credited_binary_q + pointer_t'(1);
  assign credit_step = credited_gray_q != read_gray_core;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      credited_binary_q <= '0;
      credited_gray_q <= '0;
      credit_q <= 1'b0;
    end else begin
      credit_q <= credit_step;
      if (credit_step) begin
        credited_binary_q <= credited_binary_next;
        credited_gray_q <= to_gray(credited_binary_next);
      end
    end
  end

  assign core_credit = credit_q;

endmodule
