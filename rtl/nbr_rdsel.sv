module nbr_rdsel (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [7:0]       read_valid,
  input  logic [7:0][31:0] read_data,
  output logic             tx_valid,
  output logic [2:0]       tx_port,
  output logic [31:0]      tx_data,
  output logic [3:0]       tx_parity
);
endmodule
