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
endmodule
