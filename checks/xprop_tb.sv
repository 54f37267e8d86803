`timescale 1ns / 1ps

module nbr_xprop_tb;

  localparam real CORE_PERIOD = 12.5;
  localparam real STACK_PERIOD = 30.3;
  localparam real RING_PERIOD = 100.0;
  localparam real SCAN_PERIOD = 50.0;

  // minimum reset lengths (interface specification, Resets)
  localparam real CORE_RESET = 125.0;
  localparam real STACK_RESET = 125.0;
  localparam real RING_RESET = 200.0;

  // The latest synchronizer releases two edges of its clock after its pin
  // rises. One more period of that clock is allowed, so that an output
  // register without a reset of its own can load from reset state.
  localparam real WINDOW_START = 1.0 + RING_RESET + 3.0 * RING_PERIOD;

  // clocks
  logic core_clk = 1'b0;
  logic stka_clk = 1'b0;
  logic stkb_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;

  always #(CORE_PERIOD / 2.0) core_clk = !core_clk;

  initial begin
    #3.1;
    forever #(STACK_PERIOD / 2.0) stka_clk = !stka_clk;
  end

  initial begin
    #11.7;
    forever #(STACK_PERIOD / 2.0) stkb_clk = !stkb_clk;
  end

  initial begin
    #21.0;
    forever #(RING_PERIOD / 2.0) ring_clk = !ring_clk;
  end

  initial begin
    #5.0;
    forever #(SCAN_PERIOD / 2.0) scan_clk = !scan_clk;
  end

  // resets, unknown until asserted
  logic core_rst_n;
  logic stka_rst_n;
  logic stkb_rst_n;
  logic ring_rst_n;

  initial begin
    #1.0;
    {core_rst_n, stka_rst_n, stkb_rst_n, ring_rst_n} = 4'b0000;
    fork
      #(CORE_RESET) core_rst_n = 1'b1;
      #(STACK_RESET) stka_rst_n = 1'b1;
      #(STACK_RESET) stkb_rst_n = 1'b1;
      #(RING_RESET) ring_rst_n = 1'b1;
    join
  end

  // idle inputs
  logic        ch_rx_valid = 1'b0;
  logic [2:0]  ch_rx_port = 3'd0;
  logic [31:0] ch_rx_data = 32'd0;
  logic [3:0]  ch_rx_parity = 4'hF;
  logic        ch_rx_credit_valid = 1'b0;
  logic [2:0]  ch_rx_credit_port = 3'd0;
  logic [7:0]  die0_dq_in = 8'd0;
  logic [7:0]  die1_dq_in = 8'd0;
  logic [7:0]  die2_dq_in = 8'd0;
  logic [7:0]  die3_dq_in = 8'd0;
  logic [7:0]  die4_dq_in = 8'd0;
  logic [7:0]  die5_dq_in = 8'd0;
  logic [7:0]  die6_dq_in = 8'd0;
  logic [7:0]  die7_dq_in = 8'd0;
  logic        die0_rb_n = 1'b1;
  logic        die1_rb_n = 1'b1;
  logic        die2_rb_n = 1'b1;
  logic        die3_rb_n = 1'b1;
  logic        die4_rb_n = 1'b1;
  logic        die5_rb_n = 1'b1;
  logic        die6_rb_n = 1'b1;
  logic        die7_rb_n = 1'b1;
  logic        ring_in = 1'b0;
  logic        ring_load = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = 16'd0;

  // outputs
  logic        ch_tx_valid;
  logic [2:0]  ch_tx_port;
  logic [31:0] ch_tx_data;
  logic [3:0]  ch_tx_parity;
  logic        ch_tx_credit_valid;
  logic [2:0]  ch_tx_credit_port;
  logic [7:0]  die0_dq_out, die1_dq_out, die2_dq_out, die3_dq_out;
  logic [7:0]  die4_dq_out, die5_dq_out, die6_dq_out, die7_dq_out;
  logic        die0_dq_oe, die1_dq_oe, die2_dq_oe, die3_dq_oe;
  logic        die4_dq_oe, die5_dq_oe, die6_dq_oe, die7_dq_oe;
  logic        die0_ce_n, die1_ce_n, die2_ce_n, die3_ce_n;
  logic        die4_ce_n, die5_ce_n, die6_ce_n, die7_ce_n;
  logic        die0_cle, die1_cle, die2_cle, die3_cle;
  logic        die4_cle, die5_cle, die6_cle, die7_cle;
  logic        die0_ale, die1_ale, die2_ale, die3_ale;
  logic        die4_ale, die5_ale, die6_ale, die7_ale;
  logic        die0_we_n, die1_we_n, die2_we_n, die3_we_n;
  logic        die4_we_n, die5_we_n, die6_we_n, die7_we_n;
  logic        die0_re_n, die1_re_n, die2_re_n, die3_re_n;
  logic        die4_re_n, die5_re_n, die6_re_n, die7_re_n;
  logic        ring_out;
  logic [15:0] scan_out;

  chafer_nbr dut (.*);

  // control outputs, die port P at bit P
  logic [7:0] dq_oe;
  logic [7:0] ce_n;
  logic [7:0] cle;
  logic [7:0] ale;
  logic [7:0] we_n;
  logic [7:0] re_n;

  assign dq_oe = {die7_dq_oe, die6_dq_oe, die5_dq_oe, die4_dq_oe, die3_dq_oe, die2_dq_oe, die1_dq_oe, die0_dq_oe};
  assign ce_n = {die7_ce_n, die6_ce_n, die5_ce_n, die4_ce_n, die3_ce_n, die2_ce_n, die1_ce_n, die0_ce_n};
  assign cle = {die7_cle, die6_cle, die5_cle, die4_cle, die3_cle, die2_cle, die1_cle, die0_cle};
  assign ale = {die7_ale, die6_ale, die5_ale, die4_ale, die3_ale, die2_ale, die1_ale, die0_ale};
  assign we_n = {die7_we_n, die6_we_n, die5_we_n, die4_we_n, die3_we_n, die2_we_n, die1_we_n, die0_we_n};
  assign re_n = {die7_re_n, die6_re_n, die5_re_n, die4_re_n, die3_re_n, die2_re_n, die1_re_n, die0_re_n};

  logic [72:0] control;

  assign control = {ch_tx_valid, ch_tx_credit_valid, ch_tx_port, ch_tx_credit_port,
                    dq_oe, ce_n, cle, ale, we_n, re_n, ring_out, scan_out};

  // checking
  localparam int BITS = 73;

  bit          checking = 1'b0;
  int unsigned samples = 0;
  int unsigned failures = 0;
  int unsigned core_cycles = 0;
  int unsigned stack_cycles = 0;
  int unsigned ring_cycles = 0;
  real         known_from = -1.0;
  int unsigned unknown_samples [BITS];
  real         first_unknown [BITS];
  real         last_unknown [BITS];

  function automatic string bit_name(input int i);
    if (i == 72) return "ch_tx_valid";
    if (i == 71) return "ch_tx_credit_valid";
    if (i >= 68) return $sformatf("ch_tx_port[%0d]", i - 68);
    if (i >= 65) return $sformatf("ch_tx_credit_port[%0d]", i - 65);
    if (i >= 57) return $sformatf("die%0d_dq_oe", i - 57);
    if (i >= 49) return $sformatf("die%0d_ce_n", i - 49);
    if (i >= 41) return $sformatf("die%0d_cle", i - 41);
    if (i >= 33) return $sformatf("die%0d_ale", i - 33);
    if (i >= 25) return $sformatf("die%0d_we_n", i - 25);
    if (i >= 17) return $sformatf("die%0d_re_n", i - 17);
    if (i == 16) return "ring_out";
    return $sformatf("scan_out[%0d]", i);
  endfunction

  task automatic inspect;
    samples++;
    if (!$isunknown(control)) begin
      return;
    end
    for (int i = 0; i < BITS; i++) begin
      if ($isunknown(control[i])) begin
        failures++;
        if (unknown_samples[i] == 0) begin
          first_unknown[i] = $realtime;
        end
        unknown_samples[i]++;
        last_unknown[i] = $realtime;
        if (failures <= 20) begin
          $display("%0.1f ns: %s is %b", $realtime, bit_name(i), control[i]);
        end
      end
    end
  endtask

  always @(control) begin
    if (checking) begin
      inspect();
    end
    if ($isunknown(control)) begin
      known_from = -1.0;
    end else if (known_from < 0.0) begin
      known_from = $realtime;
    end
  end

  always @(posedge core_clk) begin
    if (checking) begin
      core_cycles++;
      inspect();
    end
  end

  always @(posedge stka_clk) begin
    if (checking) begin
      stack_cycles++;
      inspect();
    end
  end

  always @(posedge ring_clk) begin
    if (checking) begin
      ring_cycles++;
      inspect();
    end
  end

  // run
  int unsigned window_cycles = 3200;
  bit          start_unknown;

  initial begin
    void'($value$plusargs("cycles=%d", window_cycles));
    #0.5;
    start_unknown = $isunknown(control);
    #(WINDOW_START - 0.5);
    if (known_from < 0.0) begin
      $display("%0.1f ns: control outputs are still unknown when checking starts", $realtime);
    end
    checking = 1'b1;
    inspect();
    repeat (window_cycles) @(posedge core_clk);
    #1.0;
    checking = 1'b0;

    $display("checked %0d core, %0d stack and %0d ring cycles from %0.1f ns to %0.1f ns, %0d samples",
             core_cycles, stack_cycles, ring_cycles, WINDOW_START, $realtime, samples);
    if (known_from >= 0.0) begin
      $display("control outputs known from %0.1f ns", known_from);
    end
    // a start from known values would make the check empty
    if (!start_unknown) begin
      $fatal(1, "XPROP FAIL: control outputs were known before reset, so the start was not unknown");
    end
    for (int i = BITS - 1; i >= 0; i--) begin
      if (unknown_samples[i] > 0) begin
        $display("%-22s unknown in %0d samples from %0.1f ns to %0.1f ns", bit_name(i), unknown_samples[i],
                 first_unknown[i], last_unknown[i]);
      end
    end
    if (failures == 0 && core_cycles > 0) begin
      $display("XPROP PASS");
      $finish;
    end
    $fatal(1, "XPROP FAIL: %0d unknown control output bits after reset", failures);
  end

endmodule
