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

  // first request at or above the pointer, else the first request
  function automatic logic [7:0] rotate_pick(input logic [7:0] request, input logic [7:0] start_mask);
    logic [7:0] masked;
    logic [7:0] lower_masked;
    logic [7:0] lower_request;
    masked = request & start_mask;
    lower_masked[0] = 1'b0;
    lower_request[0] = 1'b0;
    for (int p = 1; p < 8; p++) begin
      lower_masked[p] = lower_masked[p-1] | masked[p-1];
      lower_request[p] = lower_request[p-1] | request[p-1];
    end
    if (|masked) begin
      return masked & ~lower_masked;
    end
    return request & ~lower_request;
  endfunction

  function automatic logic [7:0] mask_above(input logic [7:0] one_hot);
    logic [7:0] mask;
    mask[0] = 1'b0;
    for (int p = 1; p < 8; p++) begin
      mask[p] = mask[p-1] | one_hot[p-1];
    end
    return mask;
  endfunction

  // per-port state
  logic [7:0][9:0] count_q;
  logic [7:0][9:0] credits_q;
  logic [7:0]      has_words_q;
  logic [7:0]      has_credit_q;
  logic [7:0][3:0] used_q;
  logic [7:0]      quota_q;
  logic [7:0]      round_mask_q;
  logic [7:0]      urgent_mask_q;

  // eligibility
  logic [7:0] ready;
  logic [7:0] in_round;
  logic [7:0] urgent_ready;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      ready[p] = has_words_q[p] & has_credit_q[p] & (|weight[p]);
      in_round[p] = ready[p] & quota_q[p];
      urgent_ready[p] = ready[p] & urgent[p];
    end
  end

  // three picks in parallel, then the choice between them
  logic [7:0] urgent_pick;
  logic [7:0] round_pick;
  logic [7:0] fresh_pick;
  logic       any_urgent;
  logic       any_round;
  logic       new_round;
  logic [7:0] grant_next;

  assign urgent_pick = rotate_pick(urgent_ready, urgent_mask_q);
  assign round_pick = rotate_pick(in_round, round_mask_q);
  assign fresh_pick = rotate_pick(ready, round_mask_q);
  assign any_urgent = |urgent_ready;
  assign any_round = |in_round;
  assign new_round = ~any_urgent & ~any_round & (|ready);

  always_comb begin
    if (any_urgent) begin
      grant_next = urgent_pick;
    end else if (any_round) begin
      grant_next = round_pick;
    end else begin
      grant_next = fresh_pick;
    end
  end

  // counter updates, with the sums formed before the grant is known
  logic [7:0]      credit_in;
  logic [7:0][9:0] count_sum;
  logic [7:0][9:0] count_less;
  logic [7:0][9:0] credits_up;
  logic [7:0][9:0] credits_down;
  logic [7:0][9:0] count_next;
  logic [7:0][9:0] credits_next;
  logic [7:0]      has_words_next;
  logic [7:0]      has_credit_next;
  logic [7:0][3:0] used_next;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      credit_in[p] = credit_valid && (credit_port == 3'(p));
      count_sum[p] = count_q[p] + (commit_words[p] & {10{commit_valid[p]}});
      count_less[p] = count_sum[p] - 10'd1;
      credits_up[p] = credits_q[p] + 10'd1;
      credits_down[p] = credits_q[p] - 10'd1;
    end
  end

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      count_next[p] = grant_next[p] ? count_less[p] : count_sum[p];
      if (credit_in[p] && !grant_next[p]) begin
        credits_next[p] = credits_up[p];
      end else if (!credit_in[p] && grant_next[p]) begin
        credits_next[p] = credits_down[p];
      end else begin
        credits_next[p] = credits_q[p];
      end
      has_words_next[p] = (commit_valid[p] & (|commit_words[p])) | (has_words_q[p] & ~(grant_next[p] & (count_q[p] == 10'd1)));
      has_credit_next[p] = credit_in[p] | (has_credit_q[p] & ~(grant_next[p] & (credits_q[p] == 10'd1)));
    end
  end

  // urgent grants are taken ahead of the round and use none of its slots
  logic [7:0] quota_next;

  // the quota flag follows a weight change one cycle late, and the weight 0 check above covers that cycle
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      if (new_round) begin
        used_next[p] = {3'b0, grant_next[p]};
        quota_next[p] = grant_next[p] ? (weight[p] > 4'd1) : (|weight[p]);
      end else if (!any_urgent && grant_next[p]) begin
        used_next[p] = used_q[p] + 4'd1;
        quota_next[p] = (used_q[p] + 4'd1) < weight[p];
      end else begin
        used_next[p] = used_q[p];
        quota_next[p] = used_q[p] < weight[p];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
      credits_q <= '0;
      has_words_q <= '0;
      has_credit_q <= '0;
      used_q <= '0;
      quota_q <= '0;
      round_mask_q <= '1;
      urgent_mask_q <= '1;
      grant <= '0;
    end else begin
      count_q <= count_next;
      credits_q <= credits_next;
      has_words_q <= has_words_next;
      has_credit_q <= has_credit_next;
      used_q <= used_next;
      quota_q <= quota_next;
      if (any_urgent) begin
        urgent_mask_q <= mask_above(grant_next);
      end else if (|ready) begin
        round_mask_q <= mask_above(grant_next);
      end
      grant <= grant_next;
    end
  end

endmodule
