module nbr_gbx_rd #(
  parameter int DEPTH = 8,
  localparam int ROOM_BITS = $clog2(4 * DEPTH + 1)
) (
  input  logic                 test_enable,

  input  logic                 stack_clk,
  input  logic                 stack_pointer_rst_n,
  input  logic                 stack_rst_n,
  input  logic                 stack_byte_valid,
  input  logic [7:0]           stack_byte,
  input  logic                 stack_byte_last,
  input  logic                 stack_clear,
  output logic [ROOM_BITS-1:0] stack_room,

  input  logic                 core_clk,
  input  logic                 core_rst_n,
  output logic                 core_valid,
  output logic [31:0]          core_data,
  output logic                 core_last,
  input  logic                 core_pop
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

  // byte packing
  logic [1:0]  byte_count_q;
  logic [23:0] pack_q;
  logic        byte_take;
  logic        word_write;

  assign byte_take = stack_byte_valid && !stack_clear;
  assign word_write = byte_take && byte_count_q == 2'd3;

  always_ff @(posedge stack_clk or negedge stack_rst_n) begin
    if (!stack_rst_n) begin
      byte_count_q <= 2'd0;
    end else if (stack_clear) begin
      byte_count_q <= 2'd0;
    end else if (byte_take) begin
      byte_count_q <= byte_count_q + 2'd1;
    end
  end

  always_ff @(posedge stack_clk) begin
    if (byte_take && byte_count_q == 2'd0) begin
      pack_q[7:0] <= stack_byte;
    end
    if (byte_take && byte_count_q == 2'd1) begin
      pack_q[15:8] <= stack_byte;
    end
    if (byte_take && byte_count_q == 2'd2) begin
      pack_q[23:16] <= stack_byte;
    end
  end

  // stack write pointer
  // A stack reset clears the packing state asynchronously while this pointer
  // runs on, so it is kept in Gray code alone and every step changes one bit.
  pointer_t write_gray_q;
  pointer_t write_binary;

  assign write_binary = to_binary(write_gray_q);

  always_ff @(posedge stack_clk or negedge stack_pointer_rst_n) begin
    if (!stack_pointer_rst_n) begin
      write_gray_q <= '0;
    end else if (word_write) begin
      write_gray_q <= to_gray(write_binary + pointer_t'(1));
    end
  end

  // storage
  logic [DEPTH-1:0]       entry_clock;
  logic [DEPTH-1:0][32:0] entry_data;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    nbr_clock_gate u_gate (
      .clk        (stack_clk),
      .enable     (word_write && write_binary[ADDR_BITS-1:0] == ADDR_BITS'(e)),
      .test_enable(test_enable),
      .gated_clk  (entry_clock[e])
    );

    logic [32:0] data_q;

    always_ff @(posedge entry_clock[e]) begin
      data_q <= {stack_byte_last, stack_byte, pack_q};
    end

    assign entry_data[e] = data_q;
  end

  // core read pointer
  pointer_t read_binary_q;
  pointer_t read_gray_q;
  logic [DEPTH-1:0] read_select_q;
  pointer_t read_binary_next;
  pointer_t write_gray_core;
  logic     core_empty;
  logic     load;

  nbr_sync #(
    .WIDTH(POINTER_BITS)
  ) u_write_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (write_gray_q),
    .q    (write_gray_core)
  );

  assign core_empty = read_gray_q == write_gray_core;
  assign load = !core_empty && (!core_valid || core_pop);
  assign read_binary_next = read_binary_q + pointer_t'(1);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_binary_q <= '0;
      read_gray_q <= '0;
      read_select_q <= DEPTH'(1);
    end else if (load) begin
      read_binary_q <= read_binary_next;
      read_gray_q <= to_gray(read_binary_next);
      read_select_q <= {read_select_q[DEPTH-2:0], read_select_q[DEPTH-1]};
    end
  end

  // head entry select
  // The entries are selected by the one-hot read_select_q, not by read_binary_q,
  // because a binary select bit drives every bit of the entry mux and limits
  // setup into core_data.
  logic [32:0]            head_entry;
  logic [32:0][DEPTH-1:0] head_column;

  for (genvar b = 0; b < 33; b++) begin : g_head
    for (genvar e = 0; e < DEPTH; e++) begin : g_select
      assign head_column[b][e] = entry_data[e][b] && read_select_q[e];
    end

    assign head_entry[b] = |head_column[b];
  end

  // output register
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_valid <= 1'b0;
      core_last <= 1'b0;
    end else if (load) begin
      core_valid <= 1'b1;
      core_last <= head_entry[32];
    end else if (core_pop) begin
      core_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (load) begin
      core_data <= head_entry[31:0];
    end
  end

  // room for bytes
  pointer_t read_gray_stack;
  pointer_t used_entries;
  logic [ROOM_BITS-1:0] free_entries;

  nbr_sync #(
    .WIDTH(POINTER_BITS)
  ) u_read_sync (
    .clk  (stack_clk),
    .rst_n(stack_pointer_rst_n),
    .d    (read_gray_q),
    .q    (read_gray_stack)
  );

  assign used_entries = write_binary - to_binary(read_gray_stack);
  assign free_entries = ROOM_BITS'(DEPTH) - ROOM_BITS'(used_entries);
  assign stack_room = (free_entries << 2) - ROOM_BITS'(byte_count_q);

endmodule
