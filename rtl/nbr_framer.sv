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
endmodule
