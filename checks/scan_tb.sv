`timescale 1ns / 1ps

module nbr_scan_tb;

  localparam int CHAINS = 16;
  localparam real SCAN_PERIOD = 50.0;

  // shift mode, functional clocks stopped and resets inactive
  logic        scan_clk = 1'b0;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = 16'd0;
  logic [15:0] scan_out;

  logic        core_clk = 1'b0;
  logic        stka_clk = 1'b0;
  logic        stkb_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        stka_rst_n = 1'b1;
  logic        stkb_rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;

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

  chafer_nbr dut (.*);

  always #(SCAN_PERIOD / 2.0) scan_clk = !scan_clk;

  // chain lengths from the chain file
  int lengths [CHAINS];
  int longest = 0;

  initial begin
    string path;
    int    file;
    if (!$value$plusargs("lengths=%s", path)) begin
      $fatal(1, "SCAN FAIL: no +lengths file");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "SCAN FAIL: cannot open %s", path);
    end
    for (int c = 0; c < CHAINS; c++) begin
      if ($fscanf(file, "%d", lengths[c]) != 1 || lengths[c] < 1) begin
        $fatal(1, "SCAN FAIL: no length for chain %0d in %s", c, path);
      end
      if (lengths[c] > longest) begin
        longest = lengths[c];
      end
    end
    $fclose(file);
  end

  // Each chain gets its own 31-bit LFSR sequence. The bits sampled at each
  // shift edge are kept, so that scan_out can be compared with the bit that
  // entered a chain length of edges earlier.
  logic [30:0] lfsr [CHAINS];
  logic [15:0] sent [$];
  logic [15:0] entered;

  function automatic logic [30:0] step(input logic [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  int cycles;
  int first_known [CHAINS];
  int mismatches [CHAINS];
  int compared [CHAINS];
  int reported = 0;
  int failed = 0;
  bit good;
  string shifts;

  initial begin
    #1.0;
    for (int c = 0; c < CHAINS; c++) begin
      lfsr[c] = 31'h1234567 * (c + 1) + 31'd1;
      scan_in[c] = lfsr[c][0];
      first_known[c] = -1;
      mismatches[c] = 0;
      compared[c] = 0;
    end

    // Two lengths of the longest chain, and a few cycles more to show that
    // nothing extra sits at the end of any chain.
    cycles = 2 * longest + 8;
    for (int k = 1; k <= cycles; k++) begin
      @(posedge scan_clk);
      sent.push_back(scan_in);
      #(SCAN_PERIOD / 4.0);
      for (int c = 0; c < CHAINS; c++) begin
        lfsr[c] = step(lfsr[c]);
        scan_in[c] = lfsr[c][0];
      end

      // after edge k the last flop holds the bit of edge k - length + 1
      #(SCAN_PERIOD / 4.0);
      for (int c = 0; c < CHAINS; c++) begin
        if (first_known[c] < 0 && !$isunknown(scan_out[c])) begin
          first_known[c] = k;
        end
        if (k >= lengths[c]) begin
          entered = sent[k - lengths[c]];
          compared[c]++;
          if (scan_out[c] !== entered[c]) begin
            mismatches[c]++;
            reported++;
            if (reported <= 20) begin
              $display("chain %0d, shift %0d: scan_out %b, expected %b", c, k, scan_out[c], entered[c]);
            end
          end
        end
      end
    end

    // Every flop starts unknown, so the first known bit must leave a chain
    // after exactly its length in shifts.
    for (int c = 0; c < CHAINS; c++) begin
      good = mismatches[c] == 0 && first_known[c] == lengths[c];
      shifts = "no";
      if (first_known[c] >= 0) begin
        shifts = $sformatf("%0d", first_known[c]);
      end
      $display("chain %2d: length %5d, first known scan_out after %5s shifts, %5d of %5d bits wrong  %s",
               c, lengths[c], shifts, mismatches[c], compared[c], good ? "ok" : "FAIL");
      if (!good) begin
        failed++;
      end
    end
    $display("%0d shift cycles at %0.0f ns", cycles, SCAN_PERIOD);
    if (failed == 0) begin
      $display("SCAN PASS");
      $finish;
    end
    $fatal(1, "SCAN FAIL: %0d of %0d chains", failed, CHAINS);
  end

endmodule
