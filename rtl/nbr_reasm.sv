module nbr_reasm (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        gearbox_valid,
  input  logic [31:0] gearbox_data,
  input  logic        gearbox_last,
  output logic        gearbox_pop,
  input  logic        abort,

  output logic        commit_valid,
  output logic [9:0]  commit_words,
  output logic        urgent,
  input  logic        grant,

  output logic        read_valid,
  output logic [31:0] read_data,

  output logic [7:0]  aborted_bursts_gray
);
endmodule
