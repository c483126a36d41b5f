// Decision-directed timing error detector and loop filter of the refinement.
module timing_detector (
  input  logic              clk,
  input  logic              ungated_clk,         // ahead of the refinement's gate, for the bank gates
  input  logic              rst_n,
  input  logic              test_enable,
  input  logic              start,
  input  logic              advance,
  input  logic [3:0]        loop_kp,
  input  logic [3:0]        loop_ki,
  input  logic              observation_valid,
  input  logic signed [9:0] observation_i,
  input  logic signed [9:0] observation_q,
  input  logic              decision_valid,
  input  logic [1:0]        decision_code,
  input  logic [1:0]        decision_previous,
  input  logic [4:0]        decision_phase,
  output logic signed [7:0] offset
);

  // OBSERVATION DELAY
  // The error of step k uses the observation of boundary k, one boundary older than the step's
  // own. Holds loaded two samples apart keep it until the step's decision arrives, eight samples
  // after it.
  logic [5:0]           observation_age;         // bit n: an observation came n + 1 samples ago
  logic [3:0][1:0][9:0] held;
  logic                 held_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      observation_age <= '0;
    end else if (start) begin
      observation_age <= '0;
    end else if (advance) begin
      observation_age <= {observation_age[4:0], observation_valid};
    end
  end

  // Observations come at every second advance, so all four holds load in the same advances and
  // share one clock gate.
  clock_gate u_held_gate (
    .clk         (ungated_clk),
    .enable      (advance && (observation_valid || observation_age[1] || observation_age[3]
                              || observation_age[5])),
    .test_enable (test_enable),
    .gclk        (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (observation_valid) begin
      held[0] <= {observation_q, observation_i};
    end
    for (int n = 1; n < 4; n++) begin
      if (observation_age[2 * n - 1]) begin
        held[n] <= held[n - 1];
      end
    end
  end

  // PHASE TABLE
  // SIN[n] = round(31 sin(pi n / 16)) from its first quarter.
  function automatic logic signed [5:0] sine(input logic [4:0] phase);
    logic [4:0] magnitude;
    logic [3:0] angle;
    angle = phase[3] ? 4'(5'd16 - {1'b0, phase[3:0]}) : {1'b0, phase[2:0]};
    case (angle)
      4'd0:    magnitude = 5'd0;
      4'd1:    magnitude = 5'd6;
      4'd2:    magnitude = 5'd12;
      4'd3:    magnitude = 5'd17;
      4'd4:    magnitude = 5'd22;
      4'd5:    magnitude = 5'd26;
      4'd6:    magnitude = 5'd29;
      4'd7:    magnitude = 5'd30;
      default: magnitude = 5'd31;
    endcase
    sine = phase[4] ? -$signed({1'b0, magnitude}) : $signed({1'b0, magnitude});
  endfunction

  // ERROR PRODUCTS
  // e(k) = (a(k) + a(k - 1)) ((yi SIN - yq COS) >> 5), with COS[n] = SIN[n + 8]. With symbol codes
  // c = (a + 3) / 2 the weight a(k) + a(k - 1) is 2 (c(k) + c(k - 1) - 3).
  logic signed [14:0] sine_product;
  logic signed [14:0] cosine_product;
  logic signed [2:0]  weight;
  logic               product_valid;
  logic               error_valid;
  logic               filter_valid;
  logic               first_step;
  logic               product_clk;
  logic               error_clk;

  // Decisions come at every second advance, so the products and the filter's first stage, two
  // stages apart, load in the same advances and share a clock gate. The error and the accumulator
  // share the other.
  clock_gate u_product_gate (
    .clk         (ungated_clk),
    .enable      (start || (advance && (decision_valid || error_valid))),
    .test_enable (test_enable),
    .gclk        (product_clk)
  );

  clock_gate u_error_gate (
    .clk         (ungated_clk),
    .enable      (start || (advance && (product_valid || filter_valid))),
    .test_enable (test_enable),
    .gclk        (error_clk)
  );

  always_ff @(posedge product_clk) begin
    if (advance && decision_valid) begin
      sine_product   <= 15'(signed'(held[3][0])) * 15'(sine(decision_phase));
      cosine_product <= 15'(signed'(held[3][1])) * 15'(sine(decision_phase + 5'd8));
      weight      <= 3'({1'b0, decision_code} + {1'b0, decision_previous} - 3'd3);
    end
  end

  // TIMING ERROR
  logic signed [13:0] error;
  logic signed [13:0] next_error;

  always_comb begin
    logic signed [15:0] difference;
    logic signed [10:0] projection;
    difference = 16'(sine_product) - 16'(cosine_product);
    projection = difference[15:5];
    next_error = 14'(projection) * 14'(weight) * 14'sd2;
  end

  always_ff @(posedge error_clk) begin
    if (advance && product_valid) begin
      error <= next_error;
    end
  end

  // LOOP FILTER
  logic signed [15:0] integrator;
  logic signed [15:0] integral;                 // v(k) >> KI
  logic signed [13:0] proportional;             // e(k) >> KP
  logic signed [15:0] next_integrator;
  logic signed [11:0] accumulator;

  function automatic logic signed [15:0] saturate_16(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      saturate_16 = 16'sh7FFF;
    end else if (value < -17'sd32768) begin
      saturate_16 = 16'sh8000;
    end else begin
      saturate_16 = value[15:0];
    end
  endfunction

  function automatic logic signed [11:0] saturate_12(input logic signed [17:0] value);
    if (value > 18'sd2047) begin
      saturate_12 = 12'sh7FF;
    end else if (value < -18'sd2048) begin
      saturate_12 = 12'sh800;
    end else begin
      saturate_12 = value[11:0];
    end
  endfunction

  assign next_integrator = saturate_16(17'(integrator) + 17'(error));

  always_ff @(posedge product_clk) begin
    if (start) begin
      integrator <= '0;
    end else if (advance && error_valid) begin
      integrator   <= next_integrator;
      integral     <= next_integrator >>> loop_ki;
      proportional <= error >>> loop_kp;
    end
  end

  always_ff @(posedge error_clk) begin
    if (start) begin
      accumulator <= '0;
    end else if (advance && filter_valid) begin
      accumulator <= saturate_12(18'(accumulator) + 18'(proportional) + 18'(integral));
    end
  end

  assign offset = accumulator[11:4];

  // STAGE VALIDS
  // Step 0 has no boundary before it and leaves the loop alone.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_step <= 1'b1;
      product_valid   <= 1'b0;
      error_valid   <= 1'b0;
      filter_valid   <= 1'b0;
    end else if (start) begin
      first_step <= 1'b1;
      product_valid   <= 1'b0;
      error_valid   <= 1'b0;
      filter_valid   <= 1'b0;
    end else if (advance) begin
      if (decision_valid) begin
        first_step <= 1'b0;
      end
      product_valid <= decision_valid && !first_step;
      error_valid <= product_valid;
      filter_valid <= error_valid;
    end
  end

endmodule
