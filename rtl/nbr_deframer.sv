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
endmodule
