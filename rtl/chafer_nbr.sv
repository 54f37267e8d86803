module chafer_nbr #(
  parameter int GEARBOX_DEPTH = 16
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        ch_rx_valid,
  input  logic [2:0]  ch_rx_port,
  input  logic [31:0] ch_rx_data,
  input  logic [3:0]  ch_rx_parity,
  input  logic        ch_rx_credit_valid,
  input  logic [2:0]  ch_rx_credit_port,

  output logic        ch_tx_valid,
  output logic [2:0]  ch_tx_port,
  output logic [31:0] ch_tx_data,
  output logic [3:0]  ch_tx_parity,
  output logic        ch_tx_credit_valid,
  output logic [2:0]  ch_tx_credit_port,

  input  logic        stka_clk,
  input  logic        stka_rst_n,
  input  logic        stkb_clk,
  input  logic        stkb_rst_n,

  input  logic [7:0]  die0_dq_in,
  input  logic        die0_rb_n,
  output logic [7:0]  die0_dq_out,
  output logic        die0_dq_oe,
  output logic        die0_ce_n,
  output logic        die0_cle,
  output logic        die0_ale,
  output logic        die0_we_n,
  output logic        die0_re_n,

  input  logic [7:0]  die1_dq_in,
  input  logic        die1_rb_n,
  output logic [7:0]  die1_dq_out,
  output logic        die1_dq_oe,
  output logic        die1_ce_n,
  output logic        die1_cle,
  output logic        die1_ale,
  output logic        die1_we_n,
  output logic        die1_re_n,

  input  logic [7:0]  die2_dq_in,
  input  logic        die2_rb_n,
  output logic [7:0]  die2_dq_out,
  output logic        die2_dq_oe,
  output logic        die2_ce_n,
  output logic        die2_cle,
  output logic        die2_ale,
  output logic        die2_we_n,
  output logic        die2_re_n,

  input  logic [7:0]  die3_dq_in,
  input  logic        die3_rb_n,
  output logic [7:0]  die3_dq_out,
  output logic        die3_dq_oe,
  output logic        die3_ce_n,
  output logic        die3_cle,
  output logic        die3_ale,
  output logic        die3_we_n,
  output logic        die3_re_n,

  input  logic [7:0]  die4_dq_in,
  input  logic        die4_rb_n,
  output logic [7:0]  die4_dq_out,
  output logic        die4_dq_oe,
  output logic        die4_ce_n,
  output logic        die4_cle,
  output logic        die4_ale,
  output logic        die4_we_n,
  output logic        die4_re_n,

  input  logic [7:0]  die5_dq_in,
  input  logic        die5_rb_n,
  output logic [7:0]  die5_dq_out,
  output logic        die5_dq_oe,
  output logic        die5_ce_n,
  output logic        die5_cle,
  output logic        die5_ale,
  output logic        die5_we_n,
  output logic        die5_re_n,

  input  logic [7:0]  die6_dq_in,
  input  logic        die6_rb_n,
  output logic [7:0]  die6_dq_out,
  output logic        die6_dq_oe,
  output logic        die6_ce_n,
  output logic        die6_cle,
  output logic        die6_ale,
  output logic        die6_we_n,
  output logic        die6_re_n,

  input  logic [7:0]  die7_dq_in,
  input  logic        die7_rb_n,
  output logic [7:0]  die7_dq_out,
  output logic        die7_dq_oe,
  output logic        die7_ce_n,
  output logic        die7_cle,
  output logic        die7_ale,
  output logic        die7_we_n,
  output logic        die7_re_n,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in,
  input  logic        ring_load,
  output logic        ring_out,

  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int ROOM_BITS = $clog2(4 * GEARBOX_DEPTH + 1);

  // die port bundles
  logic [7:0][7:0] die_dq_in;
  logic [7:0] die_rb_n;
  logic [7:0][7:0] die_dq_out;
  logic [7:0] die_dq_oe;
  logic [7:0] die_ce_n;
  logic [7:0] die_cle;
  logic [7:0] die_ale;
  logic [7:0] die_we_n;
  logic [7:0] die_re_n;

  assign die_dq_in[0] = die0_dq_in;
  assign die_rb_n[0] = die0_rb_n;
  assign die0_dq_out = die_dq_out[0];
  assign die0_dq_oe = die_dq_oe[0];
  assign die0_ce_n = die_ce_n[0];
  assign die0_cle = die_cle[0];
  assign die0_ale = die_ale[0];
  assign die0_we_n = die_we_n[0];
  assign die0_re_n = die_re_n[0];

  assign die_dq_in[1] = die1_dq_in;
  assign die_rb_n[1] = die1_rb_n;
  assign die1_dq_out = die_dq_out[1];
  assign die1_dq_oe = die_dq_oe[1];
  assign die1_ce_n = die_ce_n[1];
  assign die1_cle = die_cle[1];
  assign die1_ale = die_ale[1];
  assign die1_we_n = die_we_n[1];
  assign die1_re_n = die_re_n[1];

  assign die_dq_in[2] = die2_dq_in;
  assign die_rb_n[2] = die2_rb_n;
  assign die2_dq_out = die_dq_out[2];
  assign die2_dq_oe = die_dq_oe[2];
  assign die2_ce_n = die_ce_n[2];
  assign die2_cle = die_cle[2];
  assign die2_ale = die_ale[2];
  assign die2_we_n = die_we_n[2];
  assign die2_re_n = die_re_n[2];

  assign die_dq_in[3] = die3_dq_in;
  assign die_rb_n[3] = die3_rb_n;
  assign die3_dq_out = die_dq_out[3];
  assign die3_dq_oe = die_dq_oe[3];
  assign die3_ce_n = die_ce_n[3];
  assign die3_cle = die_cle[3];
  assign die3_ale = die_ale[3];
  assign die3_we_n = die_we_n[3];
  assign die3_re_n = die_re_n[3];

  assign die_dq_in[4] = die4_dq_in;
  assign die_rb_n[4] = die4_rb_n;
  assign die4_dq_out = die_dq_out[4];
  assign die4_dq_oe = die_dq_oe[4];
  assign die4_ce_n = die_ce_n[4];
  assign die4_cle = die_cle[4];
  assign die4_ale = die_ale[4];
  assign die4_we_n = die_we_n[4];
  assign die4_re_n = die_re_n[4];

  assign die_dq_in[5] = die5_dq_in;
  assign die_rb_n[5] = die5_rb_n;
  assign die5_dq_out = die_dq_out[5];
  assign die5_dq_oe = die_dq_oe[5];
  assign die5_ce_n = die_ce_n[5];
  assign die5_cle = die_cle[5];
  assign die5_ale = die_ale[5];
  assign die5_we_n = die_we_n[5];
  assign die5_re_n = die_re_n[5];

  assign die_dq_in[6] = die6_dq_in;
  assign die_rb_n[6] = die6_rb_n;
  assign die6_dq_out = die_dq_out[6];
  assign die6_dq_oe = die_dq_oe[6];
  assign die6_ce_n = die_ce_n[6];
  assign die6_cle = die_cle[6];
  assign die6_ale = die_ale[6];
  assign die6_we_n = die_we_n[6];
  assign die6_re_n = die_re_n[6];

  assign die_dq_in[7] = die7_dq_in;
  assign die_rb_n[7] = die7_rb_n;
  assign die7_dq_out = die_dq_out[7];
  assign die7_dq_oe = die_dq_oe[7];
  assign die7_ce_n = die_ce_n[7];
  assign die7_cle = die_cle[7];
  assign die7_ale = die_ale[7];
  assign die7_we_n = die_we_n[7];
  assign die7_re_n = die_re_n[7];

  // clock roots
  logic core_clock;
  logic stka_clock;
  logic stkb_clock;
  logic ring_clock;

  nbr_clock_mux u_core_clock_mux (
    .func_clk (core_clk),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .clk      (core_clock)
  );

  nbr_clock_mux u_stka_clock_mux (
    .func_clk (stka_clk),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .clk      (stka_clock)
  );

  nbr_clock_mux u_stkb_clock_mux (
    .func_clk (stkb_clk),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .clk      (stkb_clock)
  );

  nbr_clock_mux u_ring_clock_mux (
    .func_clk (ring_clk),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .clk      (ring_clock)
  );

  // reset synchronizers
  logic core_reset_n;
  logic stka_reset_n;
  logic stkb_reset_n;
  logic stka_pointer_reset_n;
  logic stkb_pointer_reset_n;
  logic ring_reset_n;
  logic stka_handshake_reset_n;
  logic stkb_handshake_reset_n;
  logic stka_domain_rst_n;
  logic stkb_domain_rst_n;
  logic stka_handshake_rst_n;
  logic stkb_handshake_rst_n;
  logic number_rst_n;
  logic number_reset_n;

  assign stka_domain_rst_n = stka_rst_n & core_rst_n;
  assign stkb_domain_rst_n = stkb_rst_n & core_rst_n;
  assign stka_handshake_rst_n = stka_domain_rst_n & ring_rst_n;
  assign stkb_handshake_rst_n = stkb_domain_rst_n & ring_rst_n;
  assign number_rst_n = core_rst_n | ring_rst_n;

  nbr_reset_sync u_core_reset (
    .clk       (core_clock),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_sync_n(core_reset_n)
  );

  nbr_reset_sync u_stka_reset (
    .clk       (stka_clock),
    .rst_n     (stka_domain_rst_n),
    .test_mode (test_mode),
    .rst_sync_n(stka_reset_n)
  );

  nbr_reset_sync u_stkb_reset (
    .clk       (stkb_clock),
    .rst_n     (stkb_domain_rst_n),
    .test_mode (test_mode),
    .rst_sync_n(stkb_reset_n)
  );

  nbr_reset_sync u_stka_pointer_reset (
    .clk       (stka_clock),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_sync_n(stka_pointer_reset_n)
  );

  nbr_reset_sync u_stkb_pointer_reset (
    .clk       (stkb_clock),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_sync_n(stkb_pointer_reset_n)
  );

  // the stacks' ends of the ring's update handshakes
  nbr_reset_sync u_stka_handshake_reset (
    .clk       (stka_clock),
    .rst_n     (stka_handshake_rst_n),
    .test_mode (test_mode),
    .rst_sync_n(stka_handshake_reset_n)
  );

  nbr_reset_sync u_stkb_handshake_reset (
    .clk       (stkb_clock),
    .rst_n     (stkb_handshake_rst_n),
    .test_mode (test_mode),
    .rst_sync_n(stkb_handshake_reset_n)
  );

  nbr_reset_sync u_ring_reset (
    .clk       (ring_clock),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .rst_sync_n(ring_reset_n)
  );

  // the ring's event numbers return to 0 only while the core and ring resets overlap
  nbr_reset_sync u_number_reset (
    .clk       (ring_clock),
    .rst_n     (number_rst_n),
    .test_mode (test_mode),
    .rst_sync_n(number_reset_n)
  );

  // channel input
  logic             read_credit_valid;
  logic [2:0]       read_credit_port;
  logic [7:0]       gearbox_write;
  logic [31:0]      gearbox_data;
  logic [7:0]       gearbox_full;
  logic [7:0]       credit_dropped;
  logic [7:0]       credit_freed;
  logic [7:0]       stack_reset;
  logic [7:0]       abort_request;
  logic [7:0]       abort_acknowledge;
  logic [7:0]       port_abort;
  logic             core_config_load;
  logic [7:0][3:0]  core_weight;
  logic [7:0][3:0]  core_event_ack;
  logic [7:0]       reset_flag;
  logic [7:0]       error_flag;
  logic [7:0][3:0]  event_gray;
  logic [7:0][7:0]  dropped_gray;
  logic [7:0][7:0]  parity_gray;

  nbr_deframer u_deframer (
    .clk               (core_clock),
    .rst_n             (core_reset_n),
    .ch_rx_valid       (ch_rx_valid),
    .ch_rx_port        (ch_rx_port),
    .ch_rx_data        (ch_rx_data),
    .ch_rx_parity      (ch_rx_parity),
    .ch_rx_credit_valid(ch_rx_credit_valid),
    .ch_rx_credit_port (ch_rx_credit_port),
    .credit_valid      (read_credit_valid),
    .credit_port       (read_credit_port),
    .gearbox_write     (gearbox_write),
    .gearbox_data      (gearbox_data),
    .gearbox_full      (gearbox_full),
    .credit_dropped    (credit_dropped),
    .stack_reset       (stack_reset),
    .abort_request     (abort_request),
    .abort_acknowledge (abort_acknowledge),
    .port_abort        (port_abort),
    .config_load       (core_config_load),
    .config_event_ack  (core_event_ack),
    .reset_flag        (reset_flag),
    .error_flag        (error_flag),
    .event_gray        (event_gray),
    .dropped_gray      (dropped_gray),
    .parity_gray       (parity_gray)
  );

  // stack configuration
  logic            stka_config_valid;
  logic [3:0][9:0] stka_burst_length;
  logic            stka_stop;
  logic            stkb_config_valid;
  logic [3:0][9:0] stkb_burst_length;
  logic            stkb_stop;

  // die ports
  logic [7:0]       commit_valid;
  logic [7:0][9:0]  commit_words;
  logic [7:0]       urgent;
  logic [7:0]       grant;
  logic [7:0]       read_valid;
  logic [7:0][31:0] read_data;
  logic [7:0][7:0]  aborted_gray;
  logic [7:0]       port_quiet;
  logic [7:0]       port_stack_reset;

  for (genvar p = 0; p < 8; p++) begin : g_port
    logic                 stack_clock;
    logic                 stack_reset_n;
    logic                 stack_pointer_reset_n;
    logic                 stack_config_valid;
    logic [9:0]           stack_burst_length;
    logic                 stack_stop;
    logic                 write_valid;
    logic [31:0]          write_data;
    logic                 write_pop;
    logic                 read_byte_valid;
    logic [7:0]           read_byte;
    logic                 read_byte_last;
    logic                 read_clear;
    logic [ROOM_BITS-1:0] read_room;
    logic                 gearbox_valid;
    logic [31:0]          gearbox_word;
    logic                 gearbox_last;
    logic                 gearbox_pop;

    if (p < 4) begin : g_stka
      assign stack_clock           = stka_clock;
      assign stack_reset_n         = stka_reset_n;
      assign stack_pointer_reset_n = stka_pointer_reset_n;
      assign stack_config_valid    = stka_config_valid;
      assign stack_burst_length    = stka_burst_length[p];
      assign stack_stop            = stka_stop;
    end else begin : g_stkb
      assign stack_clock           = stkb_clock;
      assign stack_reset_n         = stkb_reset_n;
      assign stack_pointer_reset_n = stkb_pointer_reset_n;
      assign stack_config_valid    = stkb_config_valid;
      assign stack_burst_length    = stkb_burst_length[p-4];
      assign stack_stop            = stkb_stop;
    end

    nbr_gbx_wr #(
      .DEPTH(GEARBOX_DEPTH)
    ) u_gbx_wr (
      .test_enable        (scan_en),
      .core_clk           (core_clock),
      .core_rst_n         (core_reset_n),
      .core_write         (gearbox_write[p]),
      .core_data          (gearbox_data),
      .core_full          (gearbox_full[p]),
      .core_credit        (credit_freed[p]),
      .core_stack_reset   (stack_reset[p]),
      .stack_clk          (stack_clock),
      .stack_pointer_rst_n(stack_pointer_reset_n),
      .stack_rst_n        (stack_reset_n),
      .stack_valid        (write_valid),
      .stack_data         (write_data),
      .stack_pop          (write_pop),
      .stack_reset_level  (port_stack_reset[p])
    );

    nbr_seq #(
      .ROOM_BITS(ROOM_BITS)
    ) u_seq (
      .clk                (stack_clock),
      .rst_n              (stack_reset_n),
      .die_dq_in          (die_dq_in[p]),
      .die_rb_n           (die_rb_n[p]),
      .die_dq_out         (die_dq_out[p]),
      .die_dq_oe          (die_dq_oe[p]),
      .die_ce_n           (die_ce_n[p]),
      .die_cle            (die_cle[p]),
      .die_ale            (die_ale[p]),
      .die_we_n           (die_we_n[p]),
      .die_re_n           (die_re_n[p]),
      .write_valid        (write_valid),
      .write_data         (write_data),
      .write_pop          (write_pop),
      .read_byte_valid    (read_byte_valid),
      .read_byte          (read_byte),
      .read_byte_last     (read_byte_last),
      .read_clear         (read_clear),
      .read_room          (read_room),
      .config_valid       (stack_config_valid),
      .config_burst_length(stack_burst_length),
      .config_stop        (stack_stop),
      .abort_request      (abort_request[p]),
      .abort_acknowledge  (abort_acknowledge[p]),
      .quiet              (port_quiet[p])
    );

    nbr_gbx_rd #(
      .DEPTH(GEARBOX_DEPTH)
    ) u_gbx_rd (
      .test_enable        (scan_en),
      .stack_clk          (stack_clock),
      .stack_pointer_rst_n(stack_pointer_reset_n),
      .stack_rst_n        (stack_reset_n),
      .stack_byte_valid   (read_byte_valid),
      .stack_byte         (read_byte),
      .stack_byte_last    (read_byte_last),
      .stack_clear        (read_clear),
      .stack_room         (read_room),
      .core_clk           (core_clock),
      .core_rst_n         (core_reset_n),
      .core_valid         (gearbox_valid),
      .core_data          (gearbox_word),
      .core_last          (gearbox_last),
      .core_pop           (gearbox_pop)
    );

    nbr_reasm u_reasm (
      .clk                (core_clock),
      .rst_n              (core_reset_n),
      .gearbox_valid      (gearbox_valid),
      .gearbox_data       (gearbox_word),
      .gearbox_last       (gearbox_last),
      .gearbox_pop        (gearbox_pop),
      .abort              (port_abort[p]),
      .commit_valid       (commit_valid[p]),
      .commit_words       (commit_words[p]),
      .urgent             (urgent[p]),
      .grant              (grant[p]),
      .read_valid         (read_valid[p]),
      .read_data          (read_data[p]),
      .aborted_bursts_gray(aborted_gray[p])
    );
  end

  // slot scheduling and read path
  logic        tx_valid;
  logic [2:0]  tx_port;
  logic [31:0] tx_data;
  logic [3:0]  tx_parity;

  nbr_sched u_sched (
    .clk         (core_clock),
    .rst_n       (core_reset_n),
    .commit_valid(commit_valid),
    .commit_words(commit_words),
    .credit_valid(read_credit_valid),
    .credit_port (read_credit_port),
    .weight      (core_weight),
    .urgent      (urgent),
    .grant       (grant)
  );

  nbr_rdsel u_rdsel (
    .clk       (core_clock),
    .rst_n     (core_reset_n),
    .read_valid(read_valid),
    .read_data (read_data),
    .tx_valid  (tx_valid),
    .tx_port   (tx_port),
    .tx_data   (tx_data),
    .tx_parity (tx_parity)
  );

  nbr_framer #(
    .DEPTH(GEARBOX_DEPTH)
  ) u_framer (
    .clk               (core_clock),
    .rst_n             (core_reset_n),
    .tx_valid          (tx_valid),
    .tx_port           (tx_port),
    .tx_data           (tx_data),
    .tx_parity         (tx_parity),
    .credit_freed      (credit_freed),
    .credit_dropped    (credit_dropped),
    .ch_tx_valid       (ch_tx_valid),
    .ch_tx_port        (ch_tx_port),
    .ch_tx_data        (ch_tx_data),
    .ch_tx_parity      (ch_tx_parity),
    .ch_tx_credit_valid(ch_tx_credit_valid),
    .ch_tx_credit_port (ch_tx_credit_port)
  );

  // register ring
  nbr_ring u_ring (
    .ring_clk         (ring_clock),
    .ring_rst_n       (ring_reset_n),
    .number_rst_n     (number_reset_n),
    .ring_in          (ring_in),
    .ring_load        (ring_load),
    .ring_out         (ring_out),
    .core_clk         (core_clock),
    .core_rst_n       (core_reset_n),
    .core_config_load (core_config_load),
    .core_weight      (core_weight),
    .core_event_ack   (core_event_ack),
    .stka_clk         (stka_clock),
    .stka_rst_n       (stka_reset_n),
    .stka_handshake_rst_n(stka_handshake_reset_n),
    .stka_config_valid(stka_config_valid),
    .stka_burst_length(stka_burst_length),
    .stka_stop        (stka_stop),
    .stkb_clk         (stkb_clock),
    .stkb_rst_n       (stkb_reset_n),
    .stkb_handshake_rst_n(stkb_handshake_reset_n),
    .stkb_config_valid(stkb_config_valid),
    .stkb_burst_length(stkb_burst_length),
    .stkb_stop        (stkb_stop),
    .port_quiet       (port_quiet),
    .port_stack_reset (port_stack_reset),
    .reset_flag       (reset_flag),
    .error_flag       (error_flag),
    .event_gray       (event_gray),
    .aborted_gray     (aborted_gray),
    .dropped_gray     (dropped_gray),
    .parity_gray      (parity_gray)
  );

  // scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
