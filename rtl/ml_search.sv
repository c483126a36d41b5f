// Maximum-likelihood search: magnitudes, compare tree, running best, noise floor and threshold.
module ml_search #(
  parameter int LANES = 16
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    clear,
  input  logic                    test_enable,

  // pass results, lanes in position order
  input  logic                    pass_valid,
  input  logic                    pass_first,
  input  logic                    pass_last,
  input  logic              [1:0] pass_hypothesis,
  input  logic              [9:0] pass_base,
  input  logic [LANES-1:0] [19:0] acc_i,
  input  logic [LANES-1:0] [19:0] acc_q,

  // parameters of the search, taken with its first pass
  input  logic              [7:0] search_threshold,
  input  logic              [9:0] search_count,       // valid positions, 0 to 512

  // result
  output logic                    best_valid,         // best candidate final, one cycle
  output logic              [8:0] best_position,
  output logic              [1:0] best_hypothesis,
  output logic                    decision_valid,     // one cycle
  output logic                    detected,
  output logic signed      [19:0] peak_i,
  output logic signed      [19:0] peak_q,
  output logic                    busy
);

  localparam int INDEX_BITS = LANES > 16 ? 5 : 4;

  typedef struct packed {
    logic                  valid;
    logic           [18:0] magnitude;
    logic [INDEX_BITS-1:0] index;
  } candidate_t;

  // STAGE 1, ABSOLUTE VALUES
  logic [LANES-1:0] [18:0] abs_i_q;
  logic [LANES-1:0] [18:0] abs_q_q;
  logic [LANES-1:0]        negative_i_q;
  logic [LANES-1:0]        negative_q_q;
  logic [LANES-1:0]        i_larger_q;
  logic                    valid1_q;
  logic                    first1_q;
  logic                    last1_q;
  logic              [1:0] hypothesis1_q;
  logic              [9:0] base1_q;
  logic signed      [10:0] remaining1_q;      // valid positions from this pass's base on
  logic              [7:0] threshold_q;
  logic              [9:0] count_q;
  logic              [9:0] count_now;

  assign count_now = pass_first ? search_count : count_q;

  // Every stage loads only with its valid flag, so the flag gates the stage's clock.
  logic stage1_clk;

  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (pass_valid),
    .test_enable (test_enable),
    .gclk        (stage1_clk)
  );

  // The compare of the two absolute values is registered with them, so stage 2 holds only the
  // select and one adder.
  for (genvar l = 0; l < LANES; l++) begin : g_absolute
    logic [18:0] abs_i;
    logic [18:0] abs_q;

    assign abs_i = acc_i[l][19] ? 19'(-signed'(acc_i[l])) : acc_i[l][18:0];
    assign abs_q = acc_q[l][19] ? 19'(-signed'(acc_q[l])) : acc_q[l][18:0];

    always_ff @(posedge stage1_clk) begin
      abs_i_q[l] <= abs_i;
      abs_q_q[l] <= abs_q;
      i_larger_q[l] <= abs_i >= abs_q;
      negative_i_q[l] <= acc_i[l][19];
      negative_q_q[l] <= acc_q[l][19];
    end
  end

  always_ff @(posedge stage1_clk) begin
    first1_q <= pass_first;
    last1_q <= pass_last;
    hypothesis1_q <= pass_hypothesis;
    base1_q <= pass_base;
    remaining1_q <= signed'({1'b0, count_now}) - signed'({1'b0, pass_base});
    if (pass_first) begin
      threshold_q <= search_threshold;
      count_q <= search_count;
    end
  end

  // STAGE 2, MAGNITUDE
  logic [LANES-1:0] [18:0] magnitude_q;
  logic [LANES-1:0]        lane_valid_q;
  logic                    valid2_q;
  logic                    first2_q;
  logic                    last2_q;
  logic              [1:0] hypothesis2_q;
  logic              [9:0] base2_q;
  logic                    stage2_clk;

  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (valid1_q),
    .test_enable (test_enable),
    .gclk        (stage2_clk)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_magnitude
    logic [18:0] larger;
    logic [18:0] smaller;

    assign larger = i_larger_q[l] ? abs_i_q[l] : abs_q_q[l];
    assign smaller = i_larger_q[l] ? abs_q_q[l] : abs_i_q[l];

    always_ff @(posedge stage2_clk) begin
      magnitude_q[l] <= larger + (smaller >> 1);
      lane_valid_q[l] <= remaining1_q > 11'(l);
    end
  end

  always_ff @(posedge stage2_clk) begin
    first2_q <= first1_q;
    last2_q <= last1_q;
    hypothesis2_q <= hypothesis1_q;
    base2_q <= base1_q;
  end

  // STAGES 3 AND 4, COMPARE TREE
  // Each cycle picks one candidate out of every group of four (the last group of the second cycle
  // takes up to six) by comparing all pairs at once. The first maximum in lane order wins, which
  // is the candidate visited first, and an invalid lane never wins against a valid one.
  localparam int MIDDLE = (LANES + 3) / 4;

  function automatic logic beats(candidate_t later, candidate_t earlier);
    return later.valid & (~earlier.valid | (later.magnitude > earlier.magnitude));
  endfunction

  function automatic candidate_t first_maximum(candidate_t group [6], int size);
    candidate_t result;
    logic       wins;
    result = '0;
    for (int k = 0; k < size; k++) begin
      wins = 1'b1;
      for (int i = 0; i < k; i++)
        wins &= beats(group[k], group[i]);
      for (int j = k + 1; j < size; j++)
        wins &= ~beats(group[j], group[k]);
      if (wins)
        result |= group[k];
    end
    return result;
  endfunction

  candidate_t middle [MIDDLE];
  candidate_t middle_q [MIDDLE];
  candidate_t winner;
  candidate_t winner_q;
  logic       valid3_q;
  logic       first3_q;
  logic       last3_q;
  logic [1:0] hypothesis3_q;
  logic [9:0] base3_q;
  logic       valid4_q;
  logic       first4_q;
  logic       last4_q;
  logic [1:0] hypothesis4_q;
  logic [9:0] base4_q;

  always_comb begin
    candidate_t group [6];
    for (int n = 0; n < MIDDLE; n++) begin
      for (int k = 0; k < 6; k++) begin
        group[k] = '0;
        if (k < 4 && 4 * n + k < LANES) begin
          group[k].valid = lane_valid_q[4*n+k];
          group[k].magnitude = magnitude_q[4*n+k];
          group[k].index = INDEX_BITS'(4 * n + k);
        end
      end
      middle[n] = first_maximum(group, (LANES - 4 * n) < 4 ? LANES - 4 * n : 4);
    end
  end

  always_comb begin
    candidate_t group [6];
    for (int k = 0; k < 6; k++)
      group[k] = k < MIDDLE ? middle_q[k] : '0;
    winner = first_maximum(group, MIDDLE);
  end

  logic       stage3_clk;
  logic       stage4_clk;

  clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (valid2_q),
    .test_enable (test_enable),
    .gclk        (stage3_clk)
  );

  clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (valid3_q),
    .test_enable (test_enable),
    .gclk        (stage4_clk)
  );

  always_ff @(posedge stage3_clk) begin
    middle_q <= middle;
    first3_q <= first2_q;
    last3_q <= last2_q;
    hypothesis3_q <= hypothesis2_q;
    base3_q <= base2_q;
  end

  always_ff @(posedge stage4_clk) begin
    winner_q <= winner;
    first4_q <= first3_q;
    last4_q <= last3_q;
    hypothesis4_q <= hypothesis3_q;
    base4_q <= base3_q;
  end

  // STAGE 5, RUNNING BEST
  logic [18:0] best_magnitude_q;
  logic  [8:0] best_position_q;
  logic  [1:0] best_hypothesis_q;
  logic [18:0] best_abs_i_q;
  logic [18:0] best_abs_q_q;
  logic        best_negative_i_q;
  logic        best_negative_q_q;
  logic [18:0] current_magnitude;
  logic        replace;
  logic        stage5_clk;

  // The first pass compares against position 0, hypothesis 0 and magnitude 0, which is where
  // a capture without a valid position is reported.
  assign current_magnitude = first4_q ? 19'd0 : best_magnitude_q;
  assign replace = winner_q.valid & (winner_q.magnitude > current_magnitude);

  clock_gate u_stage5_gate (
    .clk         (clk),
    .enable      (valid4_q),
    .test_enable (test_enable),
    .gclk        (stage5_clk)
  );

  always_ff @(posedge stage5_clk) begin
    if (replace) begin
      best_magnitude_q <= winner_q.magnitude;
      best_position_q <= 9'(base4_q + 10'(winner_q.index));
      best_hypothesis_q <= hypothesis4_q;
      best_abs_i_q <= abs_i_q[winner_q.index];
      best_abs_q_q <= abs_q_q[winner_q.index];
      best_negative_i_q <= negative_i_q[winner_q.index];
      best_negative_q_q <= negative_q_q[winner_q.index];
    end else if (first4_q) begin
      best_magnitude_q <= '0;
      best_position_q <= '0;
      best_hypothesis_q <= '0;
      best_abs_i_q <= '0;
      best_abs_q_q <= '0;
      best_negative_i_q <= 1'b0;
      best_negative_q_q <= 1'b0;
    end
  end

  assign best_position = best_position_q;
  assign best_hypothesis = best_hypothesis_q;

  // NOISE FLOOR
  // The magnitudes of a pass stay in stage 2 until the next pass, so their sum is taken one
  // lane per cycle. The carry out of the low 20 bits reaches the high bits a cycle later.
  logic [INDEX_BITS-1:0] sum_lane_q;
  logic                  selecting_q;
  logic                  adding_q;
  logic                  folding_q;
  logic                  folded_q;
  logic                  sum_last_q;
  logic           [18:0] selected_q;
  logic           [19:0] sum_low_q;
  logic            [9:0] sum_high_q;
  logic                  sum_carry_q;
  logic           [20:0] sum_next;
  logic                  sum_done;
  logic                  noise_enable;
  logic                  noise_clk;

  assign sum_done = folded_q;
  assign sum_next = {1'b0, sum_low_q} + 21'(selected_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      selecting_q <= 1'b0;
      adding_q <= 1'b0;
      folding_q <= 1'b0;
      folded_q <= 1'b0;
      sum_lane_q <= '0;
    end else if (clear) begin
      selecting_q <= 1'b0;
      adding_q <= 1'b0;
      folding_q <= 1'b0;
      folded_q <= 1'b0;
      sum_lane_q <= '0;
    end else begin
      if (valid2_q) begin
        selecting_q <= 1'b1;
        sum_lane_q <= '0;
      end else if (selecting_q) begin
        selecting_q <= sum_lane_q != INDEX_BITS'(LANES - 1);
        sum_lane_q <= sum_lane_q + INDEX_BITS'(1);
      end
      adding_q <= selecting_q;
      folding_q <= adding_q;
      folded_q <= folding_q & ~adding_q;
    end
  end

  // The carry loads every cycle, so it stays on the free clock.
  assign noise_enable = valid2_q | selecting_q | adding_q | folding_q;

  clock_gate u_noise_gate (
    .clk         (clk),
    .enable      (noise_enable),
    .test_enable (test_enable),
    .gclk        (noise_clk)
  );

  always_ff @(posedge noise_clk) begin
    if (valid2_q)
      sum_last_q <= last2_q;
    if (selecting_q)
      selected_q <= lane_valid_q[sum_lane_q] ? magnitude_q[sum_lane_q] : 19'd0;
    if (valid2_q && first2_q) begin
      sum_low_q <= '0;
      sum_high_q <= '0;
    end else begin
      if (adding_q)
        sum_low_q <= sum_next[19:0];
      if (folding_q)
        sum_high_q <= sum_high_q + 10'(sum_carry_q);
    end
  end

  always_ff @(posedge clk) begin
    if (valid2_q && first2_q)
      sum_carry_q <= 1'b0;
    else if (adding_q)
      sum_carry_q <= sum_next[20];
    else
      sum_carry_q <= 1'b0;
  end

  // THRESHOLD
  // 8 M N > T S with N = 4 * count, taken as 32 M count > T S. Both products are formed one bit
  // of the wide factor per cycle, least significant first, so no step adds more than 11 bits.
  logic        deciding_q;
  logic  [4:0] step_q;
  logic [29:0] noise_bits_q;
  logic [18:0] magnitude_bits_q;
  logic  [7:0] noise_high_q;
  logic [29:0] noise_low_q;
  logic  [9:0] signal_high_q;
  logic [18:0] signal_low_q;
  logic  [8:0] noise_sum;
  logic [10:0] signal_sum;
  logic [37:0] signal_product;
  logic [37:0] noise_product;
  logic        compare_q;
  logic        upper_greater_q;
  logic        upper_equal_q;
  logic        lower_greater_q;
  logic        threshold_enable;
  logic        threshold_clk;

  assign noise_sum = {1'b0, noise_high_q} + (noise_bits_q[0] ? {1'b0, threshold_q} : 9'd0);
  assign signal_sum = {1'b0, signal_high_q} + (magnitude_bits_q[0] ? {1'b0, count_q} : 11'd0);
  assign signal_product = {4'b0000, signal_high_q, signal_low_q, 5'b00000};
  assign noise_product = {noise_high_q, noise_low_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deciding_q <= 1'b0;
      step_q <= '0;
      compare_q <= 1'b0;
    end else if (clear) begin
      deciding_q <= 1'b0;
      step_q <= '0;
      compare_q <= 1'b0;
    end else begin
      compare_q <= deciding_q & (step_q == 5'd29);
      if (sum_done && sum_last_q) begin
        deciding_q <= 1'b1;
        step_q <= '0;
      end else if (deciding_q) begin
        step_q <= step_q + 5'd1;
        if (step_q == 5'd29)
          deciding_q <= 1'b0;
      end
    end
  end

  assign threshold_enable = (sum_done & sum_last_q) | deciding_q | compare_q;

  clock_gate u_threshold_gate (
    .clk         (clk),
    .enable      (threshold_enable),
    .test_enable (test_enable),
    .gclk        (threshold_clk)
  );

  always_ff @(posedge threshold_clk) begin
    if (sum_done && sum_last_q) begin
      noise_bits_q <= {sum_high_q, sum_low_q};
      magnitude_bits_q <= best_magnitude_q;
      noise_high_q <= '0;
      signal_high_q <= '0;
    end else if (deciding_q) begin
      noise_bits_q <= noise_bits_q >> 1;
      noise_high_q <= noise_sum[8:1];
      noise_low_q <= {noise_sum[0], noise_low_q[29:1]};
      if (step_q < 5'd19) begin
        magnitude_bits_q <= magnitude_bits_q >> 1;
        signal_high_q <= signal_sum[10:1];
        signal_low_q <= {signal_sum[0], signal_low_q[18:1]};
      end
    end
    if (compare_q) begin
      upper_greater_q <= signal_product[37:19] > noise_product[37:19];
      upper_equal_q <= signal_product[37:19] == noise_product[37:19];
      lower_greater_q <= signal_product[18:0] > noise_product[18:0];
    end
  end

  // RESULT
  logic busy_q;
  logic deciding_done_q;
  logic result_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
      deciding_done_q <= 1'b0;
      decision_valid <= 1'b0;
      busy_q <= 1'b0;
    end else if (clear) begin
      best_valid <= 1'b0;
      deciding_done_q <= 1'b0;
      decision_valid <= 1'b0;
      busy_q <= 1'b0;
    end else begin
      best_valid <= valid4_q & last4_q;
      deciding_done_q <= compare_q;
      decision_valid <= deciding_done_q;
      if (pass_valid && pass_last)
        busy_q <= 1'b1;
      else if (decision_valid)
        busy_q <= 1'b0;
    end
  end

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (deciding_done_q),
    .test_enable (test_enable),
    .gclk        (result_clk)
  );

  always_ff @(posedge result_clk) begin
    detected <= upper_greater_q | (upper_equal_q & lower_greater_q);
    peak_i <= best_negative_i_q ? -signed'({1'b0, best_abs_i_q}) : signed'({1'b0, best_abs_i_q});
    peak_q <= best_negative_q_q ? -signed'({1'b0, best_abs_q_q}) : signed'({1'b0, best_abs_q_q});
  end

  assign busy = busy_q;

  // VALID FLAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1_q <= 1'b0;
      valid2_q <= 1'b0;
      valid3_q <= 1'b0;
      valid4_q <= 1'b0;
    end else if (clear) begin
      valid1_q <= 1'b0;
      valid2_q <= 1'b0;
      valid3_q <= 1'b0;
      valid4_q <= 1'b0;
    end else begin
      valid1_q <= pass_valid;
      valid2_q <= valid1_q;
      valid3_q <= valid2_q;
      valid4_q <= valid3_q;
    end
  end

endmodule
