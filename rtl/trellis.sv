// Eight-state decision trellis with four shared add-compare-select units and register-exchange survivors.
module trellis (
  input  logic              clk,
  input  logic              ungated_clk,         // ahead of the refinement's gate, for the bank gates
  input  logic              rst_n,
  input  logic              test_enable,
  input  logic              start,
  input  logic              index_phase,         // q, the index of symbol 0
  input  logic              advance,
  input  logic              observation_valid,
  input  logic signed [9:0] observation_i,
  input  logic signed [9:0] observation_q,
  input  logic              flush,               // with advance: shift every survivor by one symbol
  output logic              empty,
  output logic              decision_valid,
  output logic [1:0]        decision_code,       // newest symbol of the best state
  output logic [1:0]        decision_previous,   // the symbol before it
  output logic [4:0]        decision_phase,      // phase of the best path at the step's boundary
  output logic              symbol_valid,
  output logic              symbol_flush,
  output logic [1:0]        symbol_code          // oldest symbol of the best state
);

  // Scaled cosines 31 cos(pi n / 16) for n = 0 to 8. The sines are the same table read backwards.
  localparam logic [4:0] SCALE [0:8] = '{5'd31, 5'd30, 5'd29, 5'd26, 5'd22, 5'd17, 5'd12, 5'd6, 5'd0};

  // STAGE VALIDS
  logic projection_valid;
  logic second_add;                              // the second group of the step is still to add
  logic candidate_valid;
  logic choice_valid;                            // decisions of a step waiting for the exchange
  logic finalist_valid;
  logic finalist_flush;
  logic candidate_second;
  logic add_parity;                              // group of the next add: states of this parity
  logic add_index;                               // index of the step of the next add
  logic candidate_parity;
  logic candidate_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      projection_valid <= 1'b0;
      second_add       <= 1'b0;
      candidate_valid  <= 1'b0;
      candidate_second <= 1'b0;
      choice_valid     <= 1'b0;
      finalist_valid   <= 1'b0;
      finalist_flush   <= 1'b0;
    end else if (start) begin
      projection_valid <= 1'b0;
      second_add       <= 1'b0;
      candidate_valid  <= 1'b0;
      candidate_second <= 1'b0;
      choice_valid     <= 1'b0;
      finalist_valid   <= 1'b0;
      finalist_flush   <= 1'b0;
    end else if (advance) begin
      projection_valid <= observation_valid;
      second_add       <= projection_valid;
      candidate_valid  <= projection_valid || second_add;
      candidate_second <= second_add;
      choice_valid     <= candidate_valid && candidate_second;
      finalist_valid   <= choice_valid;
      finalist_flush   <= flush;
    end
  end

  assign empty = !(projection_valid || second_add || candidate_valid || choice_valid);

  // PROJECTIONS
  // Only P(0) to P(15) are formed. P(n + 16) = (-x) >> 5 is the complement of P(n) plus one when
  // the five bits that P(n) shifted out were zero, and that one enters the adder as its carry.
  // Each unit keeps P(v) and P(v + 8) of its state for the first group of the step and for the
  // second, and the second group's values move up when the first group is added, so the adders
  // read a register with no select in front. The second group's registers load only with an
  // observation, at every second advance, so they have a clock gate of their own.
  logic signed [14:0] product_i [0:8];
  logic signed [14:0] product_q [0:8];
  logic signed [15:0] projection_sum [0:15];
  logic [15:0][10:0]  projection;
  logic [15:0]        projection_exact;
  logic               lead_parity;               // parity of the first group of the next step

  always_comb begin
    for (int n = 0; n <= 8; n++) begin
      product_i[n] = 15'(observation_i) * $signed({1'b0, SCALE[n]});
      product_q[n] = 15'(observation_q) * $signed({1'b0, SCALE[n]});
    end
    for (int n = 0; n < 8; n++) begin
      projection_sum[n]     = 16'(product_i[n]) + 16'(product_q[8 - n]);
      projection_sum[n + 8] = 16'(product_q[n]) - 16'(product_i[8 - n]);
    end
    for (int n = 0; n < 16; n++) begin
      projection[n]       = projection_sum[n][15:5];
      projection_exact[n] = projection_sum[n][4:0] == 5'd0;
    end
  end

  logic [3:0][10:0] near;                        // P(v)
  logic [3:0][10:0] far;                         // P(v + 8)
  logic [3:0]       near_exact;
  logic [3:0]       far_exact;
  logic [3:0][10:0] second_near;
  logic [3:0][10:0] second_far;
  logic [3:0]       second_near_exact;
  logic [3:0]       second_far_exact;
  logic             second_clk;

  always_ff @(posedge clk) begin
    if (advance && observation_valid) begin
      for (int j = 0; j < 4; j++) begin
        near[j]       <= lead_parity ? projection[2 * j + 1] : projection[2 * j];
        far[j]        <= lead_parity ? projection[2 * j + 9] : projection[2 * j + 8];
        near_exact[j] <= lead_parity ? projection_exact[2 * j + 1] : projection_exact[2 * j];
        far_exact[j]  <= lead_parity ? projection_exact[2 * j + 9] : projection_exact[2 * j + 8];
      end
    end else if (advance && projection_valid) begin
      near       <= second_near;
      far        <= second_far;
      near_exact <= second_near_exact;
      far_exact  <= second_far_exact;
    end
  end

  clock_gate u_second_gate (
    .clk         (ungated_clk),
    .enable      (advance && observation_valid),
    .test_enable (test_enable),
    .gclk        (second_clk)
  );

  always_ff @(posedge second_clk) begin
    for (int j = 0; j < 4; j++) begin
      second_near[j]       <= lead_parity ? projection[2 * j] : projection[2 * j + 1];
      second_far[j]        <= lead_parity ? projection[2 * j + 8] : projection[2 * j + 9];
      second_near_exact[j] <= lead_parity ? projection_exact[2 * j] : projection_exact[2 * j + 1];
      second_far_exact[j]  <= lead_parity ? projection_exact[2 * j + 8] : projection_exact[2 * j + 9];
    end
  end

  // TRELLIS TABLES
  // Index 0 reaches v from v - 4 with a step of 4a, index 1 from v - 2c - 1 with 5a.
  function automatic logic [2:0] source(input int v, input int c, input logic index);
    source = index ? 3'(v - 2 * c - 1) : 3'(v + 4);
  endfunction

  // The phase reached from u with code c is u + 8 high + step, and its top two bits are high plus
  // those of u + step.
  function automatic logic [1:0] lift(input int u, input int c, input logic index);
    logic [4:0] base;
    base = index ? 5'(u + 10 * c - 15) : 5'(u + 8 * c - 12);
    lift = base[4:3];
  endfunction

  // A candidate wins on the sign of the difference alone, taken over the low 15 bits. The
  // candidates of one state never differ by 2^14 (a spread of 4096 at the start, and a few steps of
  // branch metrics of at most 704 after), so this gives the same result as the wrapping comparison.
  function automatic logic above(input logic [15:0] challenger, input logic [15:0] holder);
    logic [14:0] difference;
    difference = holder[14:0] - challenger[14:0];
    above = difference[14];
  endfunction

  // ADD COMPARE SELECT
  // A step comes at most every second advance, so four units serve the eight states, one parity at
  // each advance. The states of one parity take all their sources from one parity, and the group
  // whose sources were selected first is added first, so every add finds its sources selected at
  // the advance before. The adds of a group take one advance and the comparison and select the
  // next. Unit j serves state 2 j + parity.
  logic [7:0][15:0] metric;
  logic [7:0][1:0]  phase_high;                  // a state's label is its phase modulo 8
  logic [7:0][1:0]  choice;                      // winning symbol code of each state
  logic             step_index;                  // index of the step whose choices are held
  logic [3:0][15:0] even_metric;                 // states 0, 2, 4 and 6
  logic [3:0][15:0] odd_metric;                  // states 1, 3, 5 and 7
  logic [3:0][1:0]  even_high;
  logic [3:0][1:0]  odd_high;
  logic [3:0][1:0]  even_choice;
  logic [3:0][1:0]  odd_choice;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      metric[2 * j]         = even_metric[j];
      metric[2 * j + 1]     = odd_metric[j];
      phase_high[2 * j]     = even_high[j];
      phase_high[2 * j + 1] = odd_high[j];
      choice[2 * j]         = even_choice[j];
      choice[2 * j + 1]     = odd_choice[j];
    end
  end

  // ADDS
  // Each unit has its own one-hot copy of the group and index of its add (bit 2 parity + index),
  // because one shared pair of registers would drive every operand select of the trellis. The
  // phase bits that each branch reaches come ready from the select at the advance before.
  logic [3:0][3:0]       route;
  logic [3:0][3:0][1:0]  branch_high;            // top phase bits that each adder's branch reaches
  logic [3:0][3:0][15:0] candidate;
  logic [3:0][3:0][1:0]  candidate_high;

  logic [3:0][3:0][15:0] new_candidate;
  logic                  next_parity;
  logic                  next_index;
  logic [3:0]            next_route;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      for (int c = 0; c < 4; c++) begin
        logic [15:0] held;
        logic [1:0]  high;
        logic [10:0] operand;
        logic        carry;

        held = '0;
        for (int r = 0; r < 4; r++) begin
          held = held | (metric[source(2 * j + r / 2, c, 1'(r % 2))] & {16{route[j][r]}});
        end

        high    = branch_high[j][c];
        operand = high[0] ? far[j] : near[j];
        carry   = high[0] ? far_exact[j] : near_exact[j];
        if (high[1]) begin
          operand = ~operand;
        end else begin
          carry = 1'b0;
        end

        new_candidate[j][c] = held + 16'($signed(operand)) + 16'(carry);
      end
    end
  end

  // After the first group the second follows. After the second, the next step starts with the
  // states whose sources were selected first: the first group's parity when the next step has
  // index 0, the other parity when it has index 1.
  assign next_parity = second_add ? add_parity ^ add_index : !add_parity;
  assign next_index  = second_add ? !add_index : add_index;
  assign next_route  = 4'(1 << {next_parity, next_index});
  assign lead_parity = second_add ? next_parity : add_parity;

  always_ff @(posedge clk) begin
    if (start) begin
      add_parity <= 1'b0;
      add_index  <= index_phase;
      route      <= {4{4'(1 << int'(index_phase))}};
    end else if (advance && (projection_valid || second_add)) begin
      candidate        <= new_candidate;
      candidate_high   <= branch_high;
      candidate_parity <= add_parity;
      candidate_index  <= add_index;
      add_parity       <= next_parity;
      add_index        <= next_index;
      route            <= {4{next_route}};
    end
  end

  // SELECT
  // All six comparisons of a unit run side by side, so only one sits behind the registers. The
  // result is that of the fixed order, pairs 0, 1 and 2, 3 first, ties to the lower code, and it
  // is decoded to one select line for each code.
  logic [3:0][15:0] unit_metric;
  logic [3:0][1:0]  unit_high;
  logic [3:0][1:0]  unit_choice;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic       upper;
      logic       lower;
      logic [3:0] beats;                         // bit 2 b + a: code 2 + b beats code a
      logic [3:0] take;

      lower = above(candidate[j][1], candidate[j][0]);
      upper = above(candidate[j][3], candidate[j][2]);
      for (int a = 0; a < 2; a++) begin
        for (int b = 0; b < 2; b++) begin
          beats[2 * b + a] = above(candidate[j][2 + b], candidate[j][a]);
        end
      end
      take[0] = !lower && !beats[{upper, 1'b0}];
      take[1] = lower && !beats[{upper, 1'b1}];
      take[2] = !upper && beats[{1'b0, lower}];
      take[3] = upper && beats[{1'b1, lower}];

      unit_metric[j] = '0;
      unit_high[j]   = '0;
      for (int c = 0; c < 4; c++) begin
        unit_metric[j] = unit_metric[j] | (candidate[j][c] & {16{take[c]}});
        unit_high[j]   = unit_high[j] | (candidate_high[j][c] & {2{take[c]}});
      end
      unit_choice[j] = {take[3] || take[2], take[3] || take[1]};
    end
  end

  // Each parity's states load on a clock gate of their own, because the two groups of a step are
  // selected at alternate advances. The first step starts from phase 0 in every state.
  logic even_select;
  logic odd_select;
  logic even_clk;
  logic odd_clk;

  assign even_select = advance && candidate_valid && !candidate_parity;
  assign odd_select  = advance && candidate_valid && candidate_parity;

  clock_gate u_even_gate (
    .clk         (ungated_clk),
    .enable      (start || even_select),
    .test_enable (test_enable),
    .gclk        (even_clk)
  );

  clock_gate u_odd_gate (
    .clk         (ungated_clk),
    .enable      (start || odd_select),
    .test_enable (test_enable),
    .gclk        (odd_clk)
  );

  always_ff @(posedge even_clk) begin
    if (start) begin
      even_metric <= {{3{16'hF000}}, 16'h0000};
      even_high   <= '0;
    end else begin
      even_metric <= unit_metric;
      even_high   <= unit_high;
      even_choice <= unit_choice;
    end
  end

  always_ff @(posedge odd_clk) begin
    if (start) begin
      odd_metric <= {4{16'hF000}};
      odd_high   <= '0;
    end else begin
      odd_metric <= unit_metric;
      odd_high   <= unit_high;
      odd_choice <= unit_choice;
    end
  end

  always_ff @(posedge clk) begin
    if (!start && advance && candidate_valid && candidate_second) begin
      step_index <= candidate_index;
    end
  end

  // BRANCH PHASES
  // The adds of the next cycle take their sources from the group that is selected now, so their
  // phase bits are formed from the select. The first add of a burst has no select before it and
  // its sources are still at phase 0.
  logic [3:0][3:0][1:0] next_branch_high;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      for (int c = 0; c < 4; c++) begin
        next_branch_high[j][c] = '0;
        for (int r = 0; r < 4; r++) begin
          logic [2:0] origin;
          logic [1:0] reached;
          origin  = source(2 * j + r / 2, c, 1'(r % 2));
          reached = (candidate_valid ? unit_high[origin / 2] : 2'd0) + lift(int'(origin), c, 1'(r % 2));
          next_branch_high[j][c] = next_branch_high[j][c] | (reached & {2{next_route[r]}});
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      for (int j = 0; j < 4; j++) begin
        for (int c = 0; c < 4; c++) begin
          branch_high[j][c] <= lift(int'(source(2 * j, c, index_phase)), c, index_phase);
        end
      end
    end else if (advance && (projection_valid || second_add || candidate_valid)) begin
      branch_high <= next_branch_high;
    end
  end

  // SURVIVORS
  // The exchange runs a cycle behind the decisions, away from the loop. A flush step moves every
  // survivor along the index-0 branches, so the best survivor can be followed without decisions.
  logic [7:0][63:0] survivor;
  logic [7:0][2:0]  origin;
  logic             survivor_clk;

  clock_gate u_survivor_gate (
    .clk         (ungated_clk),
    .enable      (advance && (choice_valid || flush)),
    .test_enable (test_enable),
    .gclk        (survivor_clk)
  );

  always_comb begin
    for (int v = 0; v < 8; v++) begin
      origin[v] = source(v, int'(choice[v]), step_index && !flush);
    end
  end

  always_ff @(posedge survivor_clk) begin
    for (int v = 0; v < 8; v++) begin
      survivor[v] <= {survivor[origin[v]][61:0], choice[v]};
    end
  end

  // BEST STATE
  // Wrapping comparison, ties to the lower state. Each half's best of four is found in the cycle of
  // the survivor exchange, with the winners of its two pairs compared against each other in all
  // four combinations at once, and the last comparison runs in the next cycle.
  function automatic logic larger(input logic [15:0] challenger, input logic [15:0] holder);
    logic [15:0] difference;
    difference = challenger - holder;
    larger = !difference[15] && (difference != 16'd0);
  endfunction

  logic [1:0][2:0]  half_state;
  logic [1:0][15:0] half_metric;
  logic [1:0][2:0]  finalist;
  logic [1:0][15:0] finalist_metric;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      logic       low_odd;
      logic       high_odd;
      logic [3:0] beaten;                        // bit 2 b + a: state 4 h + 2 + b beats 4 h + a
      logic [3:0] take;
      low_odd  = larger(metric[4 * h + 1], metric[4 * h]);
      high_odd = larger(metric[4 * h + 3], metric[4 * h + 2]);
      for (int a = 0; a < 2; a++) begin
        for (int b = 0; b < 2; b++) begin
          beaten[2 * b + a] = larger(metric[4 * h + 2 + b], metric[4 * h + a]);
        end
      end
      take[0] = !low_odd && !beaten[{high_odd, 1'b0}];
      take[1] = low_odd && !beaten[{high_odd, 1'b1}];
      take[2] = !high_odd && beaten[{1'b0, low_odd}];
      take[3] = high_odd && beaten[{1'b1, low_odd}];

      half_metric[h] = '0;
      for (int n = 0; n < 4; n++) begin
        half_metric[h] = half_metric[h] | (metric[4 * h + n] & {16{take[n]}});
      end
      half_state[h] = {1'(h), take[3] || take[2], take[3] || take[1]};
    end
  end

  // The next step's first group overwrites its phases in this cycle, so the phases that the
  // decisions need are kept for every state. The newest symbols are in the survivors.
  logic [7:0][1:0] kept_high;
  logic            finalist_clk;

  clock_gate u_finalist_gate (
    .clk         (ungated_clk),
    .enable      (advance && choice_valid),
    .test_enable (test_enable),
    .gclk        (finalist_clk)
  );

  always_ff @(posedge finalist_clk) begin
    finalist        <= half_state;
    finalist_metric <= half_metric;
    kept_high       <= phase_high;
  end

  // DECISIONS
  // Both finalists' outputs are read while their metrics are compared, so the comparison only
  // picks one of two. After a flush step the best survivor of the last real step sits in state
  // best ^ 4, then back.
  logic            later;                      // the second finalist is the best state
  logic [2:0]      best;
  logic [2:0]      followed;
  logic [1:0][1:0] finalist_code;
  logic [1:0][1:0] finalist_previous;
  logic [1:0][4:0] finalist_phase;
  logic [1:0][1:0] finalist_symbol;
  logic            decision_clk;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      logic signed [3:0] symbol;
      logic [4:0]        step;
      finalist_code[h]     = survivor[finalist[h]][1:0];
      finalist_previous[h] = survivor[finalist[h]][3:2];
      finalist_symbol[h]   = survivor[finalist[h]][63:62];
      symbol               = 4'sd2 * $signed({2'b0, finalist_code[h]}) - 4'sd3;
      step                 = step_index ? 5'(5 * symbol) : 5'(4 * symbol);
      finalist_phase[h]    = {kept_high[finalist[h]], finalist[h]} - step;
    end
  end

  assign later = larger(finalist_metric[1], finalist_metric[0]);
  assign best  = finalist[later];

  clock_gate u_decision_gate (
    .clk         (ungated_clk),
    .enable      (advance && (finalist_valid || finalist_flush)),
    .test_enable (test_enable),
    .gclk        (decision_clk)
  );

  always_ff @(posedge decision_clk) begin
    decision_code     <= finalist_code[later];
    decision_previous <= finalist_previous[later];
    decision_phase    <= finalist_phase[later];
    symbol_code       <= finalist_flush ? survivor[followed][63:62] : finalist_symbol[later];
    symbol_flush      <= finalist_flush;
    followed          <= (finalist_flush ? followed : best) ^ 3'd4;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_valid <= 1'b0;
      symbol_valid   <= 1'b0;
    end else if (start) begin
      decision_valid <= 1'b0;
      symbol_valid   <= 1'b0;
    end else if (advance) begin
      decision_valid <= finalist_valid;
      symbol_valid   <= finalist_valid || finalist_flush;
    end
  end

endmodule
