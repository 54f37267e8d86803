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

  // port select
  logic [31:0] select_data;
  logic [2:0]  select_port;

  always_comb begin
    select_data = '0;
    select_port = '0;
    for (int p = 0; p < 8; p++) begin
      select_data = select_data | (read_data[p] & {32{read_valid[p]}});
      select_port = select_port | (3'(p) & {3{read_valid[p]}});
    end
  end

  // odd byte parity
  logic [3:0] select_parity;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      select_parity[i] = ~(^select_data[8*i +: 8]);
    end
  end

  // select, then two transport stages
  logic        select_valid_q;
  logic [2:0]  select_port_q;
  logic [31:0] select_data_q;
  logic [3:0]  select_parity_q;
  logic        transport_valid_q;
  logic [2:0]  transport_port_q;
  logic [31:0] transport_data_q;
  logic [3:0]  transport_parity_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid_q <= 1'b0;
      select_port_q <= '0;
      transport_valid_q <= 1'b0;
      transport_port_q <= '0;
      tx_valid <= 1'b0;
      tx_port <= '0;
    end else begin
      select_valid_q <= |read_valid;
      select_port_q <= select_port;
      transport_valid_q <= select_valid_q;
      transport_port_q <= select_port_q;
      tx_valid <= transport_valid_q;
      tx_port <= transport_port_q;
    end
  end

  always_ff @(posedge clk) begin
    select_data_q <= select_data;
    select_parity_q <= select_parity;
    transport_data_q <= select_data_q;
    transport_parity_q <= select_parity_q;
    tx_data <= transport_data_q;
    tx_parity <= transport_parity_q;
  end

endmodule
