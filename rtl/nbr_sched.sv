module nbr_sched (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [7:0]      commit_valid,
  input  logic [7:0][9:0] commit_words,
  input  logic            credit_valid,
  input  logic [2:0]      credit_port,
  input  logic [7:0][3:0] weight,
  input  logic [7:0]      urgent,
  output logic [7:0]      grant
);
endmodule
