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
endmodule
