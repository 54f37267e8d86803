module nbr_ring (
  input  logic            ring_clk,
  input  logic            ring_rst_n,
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
  output logic            stka_config_valid,
  output logic [3:0][9:0] stka_burst_length,
  output logic            stka_stop,

  input  logic            stkb_clk,
  input  logic            stkb_rst_n,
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
endmodule
