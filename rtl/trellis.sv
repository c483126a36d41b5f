// Eight-state decision trellis with a one-cycle add-compare-select and register-exchange survivors.
module trellis (
  input  logic              clk,
  input  logic              rst_n,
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
  logic choice_valid;                            // decisions of a step waiting for the exchange
  logic finalist_valid;
  logic finalist_flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      projection_valid <= 1'b0;
      choice_valid <= 1'b0;
      finalist_valid <= 1'b0;
      finalist_flush <= 1'b0;
    end else if (start) begin
      projection_valid <= 1'b0;
      choice_valid <= 1'b0;
      finalist_valid <= 1'b0;
      finalist_flush <= 1'b0;
    end else if (advance) begin
      projection_valid <= observation_valid;
      choice_valid <= projection_valid;
      finalist_valid <= choice_valid;
      finalist_flush <= flush;
    end
  end

  assign empty = !(projection_valid || choice_valid);

  // PROJECTIONS
  // Only P(0) to P(15) are stored. P(n + 16) = (-x) >> 5 is the complement of P(n) plus one when
  // the five bits that P(n) shifted out were zero, and that one enters the adder as its carry.
  logic signed [14:0] product_i [0:8];
  logic signed [14:0] product_q [0:8];
  logic signed [15:0] projection_sum [0:15];
  logic signed [10:0] projection [0:15];
  logic [15:0]        projection_exact;

  always_comb begin
    for (int n = 0; n <= 8; n++) begin
      product_i[n] = 15'(observation_i) * $signed({1'b0, SCALE[n]});
      product_q[n] = 15'(observation_q) * $signed({1'b0, SCALE[n]});
    end
    for (int n = 0; n < 8; n++) begin
      projection_sum[n]     = 16'(product_i[n]) + 16'(product_q[8 - n]);
      projection_sum[n + 8] = 16'(product_q[n]) - 16'(product_i[8 - n]);
    end
  end

  always_ff @(posedge clk) begin
    if (advance && observation_valid) begin
      for (int n = 0; n < 16; n++) begin
        projection[n]       <= projection_sum[n][15:5];
        projection_exact[n] <= projection_sum[n][4:0] == 5'd0;
      end
    end
  end

  // ADD COMPARE SELECT
  // A state's label is its phase modulo 8, so each state keeps only the top two phase bits.
  logic [7:0][15:0]     metric;
  logic [7:0][1:0]      phase_high;
  logic [7:0][1:0]      choice;                  // winning symbol code of each state
  logic                 step_index;              // index of the step whose choices are held
  logic                 next_index;
  logic [7:0][3:0][1:0] branch_high;             // top phase bits each branch reaches next step

  logic [7:0][15:0]     new_metric;
  logic [7:0][1:0]      new_phase_high;
  logic [7:0][1:0]      new_choice;
  logic [7:0][3:0][1:0] next_branch_high;
  logic [7:0][3:0][1:0] first_branch_high;

  // Index 0 reaches v from v - 4 with a step of 4a, index 1 from v - 2c - 1 with 5a.
  function automatic logic [2:0] source(input int v, input int c, input logic index);
    source = index ? 3'(v - 2 * c - 1) : 3'(v + 4);
  endfunction

  // The phase reached is source + 8 high + step, and its top two bits are high plus those of
  // source + step.
  function automatic logic [1:0] reach(input int v, input int c, input logic index, input logic [1:0] high);
    logic [4:0] base;
    base  = index ? 5'(int'(source(v, c, index)) + 10 * c - 15) : 5'(int'(source(v, c, index)) + 8 * c - 12);
    reach = high + base[4:3];
  endfunction

  // The metrics and phases of a step are written at least two samples before the next step reads
  // them, so the phase each branch reaches is prepared in between and kept out of the loop.
  always_comb begin
    for (int v = 0; v < 8; v++) begin
      for (int c = 0; c < 4; c++) begin
        next_branch_high[v][c]  = reach(v, c, next_index, phase_high[source(v, c, next_index)]);
        first_branch_high[v][c] = reach(v, c, index_phase, 2'd0);
      end
    end
  end

  // Inside the loop a candidate wins on the sign of the difference alone. The candidates of one
  // state never differ by 2^14 (a spread of 4096 at the start, and a few steps of branch metrics of
  // at most 704 after), so this gives the same result as the wrapping comparison.
  function automatic logic above(input logic [15:0] challenger, input logic [15:0] holder);
    logic [15:0] difference;
    difference = holder - challenger;
    above = difference[15];
  endfunction

  always_comb begin
    for (int v = 0; v < 8; v++) begin
      logic [3:0][15:0] candidate;
      logic             upper;
      logic             lower;
      logic             high_wins;
      logic [1:0]       winner;

      for (int c = 0; c < 4; c++) begin
        logic [1:0]         high;
        logic [10:0]        operand;
        logic               carry;
        logic signed [15:0] branch;

        high    = branch_high[v][c];
        operand = high[0] ? projection[v + 8] : projection[v];
        carry   = high[0] ? projection_exact[v + 8] : projection_exact[v];
        if (high[1]) begin
          operand = ~operand;
        end else begin
          carry = 1'b0;
        end
        branch = 16'($signed(operand));

        candidate[c] = metric[source(v, c, next_index)] + branch + 16'(carry);
      end

      // All six comparisons run side by side, so only one sits behind the adders.
      lower = above(candidate[1], candidate[0]);
      upper = above(candidate[3], candidate[2]);
      case ({upper, lower})
        2'b00:   high_wins = above(candidate[2], candidate[0]);
        2'b01:   high_wins = above(candidate[2], candidate[1]);
        2'b10:   high_wins = above(candidate[3], candidate[0]);
        default: high_wins = above(candidate[3], candidate[1]);
      endcase
      winner = high_wins ? {1'b1, upper} : {1'b0, lower};

      new_metric[v]     = candidate[winner];
      new_phase_high[v] = branch_high[v][winner];
      new_choice[v]     = winner;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      metric      <= {{7{16'hF000}}, 16'h0000};
      phase_high  <= '0;
      next_index  <= index_phase;
      branch_high <= first_branch_high;
    end else if (advance) begin
      if (projection_valid) begin
        metric     <= new_metric;
        phase_high <= new_phase_high;
        choice     <= new_choice;
        step_index <= next_index;
        next_index <= !next_index;
      end
      if (choice_valid) begin
        branch_high <= next_branch_high;
      end
    end
  end

  // SURVIVORS
  // The exchange runs a cycle behind the decisions, away from the loop. A flush step moves every
  // survivor along the index-0 branches, so the best survivor can be followed without decisions.
  logic [7:0][63:0] survivor;

  always_ff @(posedge clk) begin
    if (advance && (choice_valid || flush)) begin
      for (int v = 0; v < 8; v++) begin
        logic [2:0] origin;
        origin = source(v, int'(choice[v]), step_index && !flush);
        survivor[v] <= {survivor[origin][61:0], choice[v]};
      end
    end
  end

  // BEST STATE
  // Wrapping comparison, ties to the lower state. The first two levels of the tree run in the
  // cycle of the survivor exchange and the last one in the next.
  function automatic logic larger(input logic [15:0] challenger, input logic [15:0] holder);
    logic [15:0] difference;
    difference = challenger - holder;
    larger = !difference[15] && (difference != 16'd0);
  endfunction

  logic [3:0][2:0]  pair_state;
  logic [1:0][2:0]  half_state;
  logic [1:0][15:0] half_metric;
  logic [1:0][2:0]  finalist;
  logic [1:0][15:0] finalist_metric;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      pair_state[n] = larger(metric[2 * n + 1], metric[2 * n]) ? 3'(2 * n + 1) : 3'(2 * n);
    end
    for (int n = 0; n < 2; n++) begin
      half_state[n]  = larger(metric[pair_state[2 * n + 1]], metric[pair_state[2 * n]])
                     ? pair_state[2 * n + 1] : pair_state[2 * n];
      half_metric[n] = metric[half_state[n]];
    end
  end

  always_ff @(posedge clk) begin
    if (advance && choice_valid) begin
      finalist        <= half_state;
      finalist_metric <= half_metric;
    end
  end

  // DECISIONS
  // After a flush step the best survivor of the last real step sits in state best ^ 4, then back.
  logic [2:0] best;
  logic [2:0] followed;
  logic [2:0] selected;
  logic [4:0] best_step;

  assign best     = larger(finalist_metric[1], finalist_metric[0]) ? finalist[1] : finalist[0];
  assign selected = finalist_flush ? followed : best;

  always_comb begin
    logic signed [3:0] symbol;
    symbol    = 4'sd2 * $signed({2'b0, choice[best]}) - 4'sd3;
    best_step = step_index ? 5'(5 * symbol) : 5'(4 * symbol);
  end

  always_ff @(posedge clk) begin
    if (advance && (finalist_valid || finalist_flush)) begin
      decision_code     <= choice[best];
      decision_previous <= survivor[best][3:2];
      decision_phase    <= {phase_high[best], best} - best_step;
      symbol_code       <= survivor[selected][63:62];
      symbol_flush      <= finalist_flush;
      followed          <= selected ^ 3'd4;
    end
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
