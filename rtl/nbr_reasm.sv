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

  logic [9:0] write_pointer_q;
  logic [9:0] start_pointer_q;
  logic [9:0] read_pointer_q;
  logic [9:0] burst_words_q;
  logic [1:0] commit_stage_q;
  logic       abort_q;

  // buffer state
  logic full;
  logic pending;
  logic burst_open;
  logic keep;
  logic discard;
  logic commit;

  assign full = write_pointer_q == {~read_pointer_q[9], read_pointer_q[8:0]};
  assign pending = |commit_stage_q;
  assign burst_open = write_pointer_q != start_pointer_q;

  // Popping stalls while a commit is pending, so the burst's word count stays
  // put. Discarding starts one cycle after the abort rises, so that at most one
  // burst is counted in a cycle and the Gray count steps by one.
  assign keep = gearbox_valid && !abort && !full && !pending;
  assign discard = gearbox_valid && abort && abort_q;
  assign gearbox_pop = keep || discard;
  assign commit = commit_stage_q[1] && !abort;

  // write side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      start_pointer_q <= '0;
      burst_words_q <= '0;
      commit_stage_q <= '0;
      abort_q <= 1'b0;
    end else begin
      abort_q <= abort;
      if (abort) begin
        write_pointer_q <= start_pointer_q;
        burst_words_q <= '0;
        commit_stage_q <= '0;
      end else begin
        commit_stage_q <= {commit_stage_q[0], keep && gearbox_last};
        if (keep) begin
          write_pointer_q <= write_pointer_q + 10'd1;
          burst_words_q <= burst_words_q + 10'd1;
        end
        if (commit) begin
          start_pointer_q <= write_pointer_q;
          burst_words_q <= '0;
        end
      end
    end
  end

  // commit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_valid <= 1'b0;
      commit_words <= '0;
    end else begin
      commit_valid <= commit;
      if (commit) begin
        commit_words <= burst_words_q;
      end
    end
  end

  // aborted bursts
  // A burst is counted when the rewind drops its words from the SRAM, or when
  // its first word is discarded from the gearbox.
  logic       head_counted_q;
  logic       count_rewind;
  logic       count_discard;
  logic [7:0] aborted_count_q;

  assign count_rewind = abort && burst_open;
  assign count_discard = discard && !head_counted_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_counted_q <= 1'b0;
      aborted_count_q <= '0;
      aborted_bursts_gray <= '0;
    end else begin
      if (abort && !abort_q) begin
        head_counted_q <= burst_open && !pending;
      end else if (discard) begin
        head_counted_q <= !gearbox_last;
      end
      if (count_rewind || count_discard) begin
        aborted_count_q <= aborted_count_q + 8'd1;
      end
      aborted_bursts_gray <= aborted_count_q ^ (aborted_count_q >> 1);
    end
  end

  // urgent
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      urgent <= 1'b0;
    end else begin
      urgent <= full && gearbox_valid;
    end
  end

  // read side
  logic        grant_q;
  logic [31:0] sram_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer_q <= '0;
      grant_q <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      grant_q <= grant;
      read_valid <= grant_q;
      if (grant) begin
        read_pointer_q <= read_pointer_q + 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant_q) begin
      read_data <= sram_data;
    end
  end

  // buffer
  nbr_sram u_sram (
    .clk          (clk),
    .write_enable (keep),
    .write_address(write_pointer_q[8:0]),
    .write_data   (gearbox_data),
    .read_enable  (grant),
    .read_address (read_pointer_q[8:0]),
    .read_data    (sram_data)
  );

endmodule
