module nbr_seq #(
  parameter int ROOM_BITS = 6
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [7:0]           die_dq_in,
  input  logic                 die_rb_n,
  output logic [7:0]           die_dq_out,
  output logic                 die_dq_oe,
  output logic                 die_ce_n,
  output logic                 die_cle,
  output logic                 die_ale,
  output logic                 die_we_n,
  output logic                 die_re_n,

  input  logic                 write_valid,
  input  logic [31:0]          write_data,
  output logic                 write_pop,

  output logic                 read_byte_valid,
  output logic [7:0]           read_byte,
  output logic                 read_byte_last,
  output logic                 read_clear,
  input  logic [ROOM_BITS-1:0] read_room,

  input  logic                 config_valid,
  input  logic [9:0]           config_burst_length,
  input  logic                 config_stop,

  input  logic                 abort_request,
  output logic                 abort_acknowledge,

  output logic                 quiet
);
endmodule
