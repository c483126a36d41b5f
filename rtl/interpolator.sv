// Cubic Lagrange interpolator in Farrow form for the refinement's boundaries.
module interpolator (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  input  logic              sample_phase,
  input  logic              advance,             // the refinement pipeline moves one sample
  input  logic              sample_valid,        // this advance carries a sample of the burst
  input  logic [15:0]       sample_data,         // {Q, I}
  input  logic signed [7:0] offset,              // d of the boundary now in the window
  output logic              empty,
  output logic              interpolant_valid,
  output logic              interpolant_part,    // 0 for I, 1 for Q a sample later
  output logic signed [9:0] interpolant,
  output logic signed [7:0] last_offset
);

  // SAMPLE WINDOW
  // window[0] is the newest sample, r[j + 2] when a boundary is taken.
  logic [4:0][15:0] window;
  logic [2:0]       sample_count;                // samples taken, held at 4
  logic             odd_sample;
  logic             boundary;
  logic             window_valid;
  logic             second_pass;

  assign boundary = sample_valid
                  && (sample_count >= 3'd4 - {2'b0, sample_phase})
                  && (odd_sample == sample_phase);

  // Samples before the burst read as zero, so the window starts cleared.
  always_ff @(posedge clk) begin
    if (start) begin
      window <= '0;
    end else if (advance && sample_valid) begin
      window <= {window[3:0], sample_data};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '0;
      odd_sample   <= 1'b0;
      window_valid <= 1'b0;
      second_pass  <= 1'b0;
    end else if (start) begin
      sample_count <= '0;
      odd_sample   <= 1'b0;
      window_valid <= 1'b0;
      second_pass  <= 1'b0;
    end else if (advance) begin
      if (sample_valid) begin
        if (sample_count != 3'd4) begin
          sample_count <= sample_count + 3'd1;
        end
        odd_sample <= !odd_sample;
      end
      window_valid <= boundary;
      second_pass  <= window_valid;
    end
  end

  // TAP CHOICE
  // A negative fraction exists only at sample phase 0 and moves the taps one sample earlier.
  // Boundaries are at least two samples apart, so one datapath serves I and then Q, and the
  // Q taps wait a sample in their own register.
  logic             early_taps;
  logic [7:0]       fraction;
  logic [3:0][15:0] taps;
  logic [3:0][7:0]  taps_q;
  logic [3:0][7:0]  pass_taps;

  assign early_taps = !sample_phase && offset[7];
  assign fraction   = {offset[7] ^ sample_phase, offset[6:0]};
  assign taps       = early_taps ? window[4:1] : window[3:0];

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      pass_taps[n] = second_pass ? taps_q[n] : taps[n][7:0];
    end
  end

  // FARROW COEFFICIENTS
  typedef struct packed {
    logic signed [10:0] w3;
    logic signed [11:0] w2;
    logic signed [11:0] w1;
    logic signed [10:0] w0;
  } coefficients_t;

  function automatic coefficients_t coefficients(input logic signed [7:0] t0, t1, t2, t3);
    logic signed [12:0] x0;
    logic signed [12:0] x1;
    logic signed [12:0] x2;
    logic signed [12:0] x3;
    logic signed [12:0] w3;
    logic signed [12:0] w2;
    logic signed [12:0] w1;
    logic signed [12:0] w0;
    x0 = 13'(t0);
    x1 = 13'(t1);
    x2 = 13'(t2);
    x3 = 13'(t3);
    w3 = x3 - x0 + 13'sd3 * (x1 - x2);
    w2 = 13'sd3 * (x0 + x2 - 13'sd2 * x1);
    w1 = 13'sd6 * x2 - 13'sd2 * x0 - 13'sd3 * x1 - x3;
    w0 = 13'sd6 * x1;
    coefficients.w3 = w3[10:0];
    coefficients.w2 = w2[11:0];
    coefficients.w1 = w1[11:0];
    coefficients.w0 = w0[10:0];
  endfunction

  // One Horner step. Adding the next coefficient above the fraction bits before the shift
  // gives the same floor as shifting first and adding after.
  function automatic logic signed [13:0] horner(input logic signed [12:0] value,
                                                input logic [7:0] mu,
                                                input logic signed [11:0] coefficient);
    logic signed [22:0] sum;
    sum = 23'(value) * 23'($signed({1'b0, mu})) + (23'(coefficient) <<< 8);
    horner = sum[21:8];
  endfunction

  // STAGE 1
  coefficients_t coefficients_1;
  logic [7:0]    mu_1;
  logic          valid_1;
  logic          part_1;

  always_ff @(posedge clk) begin
    if (advance && window_valid) begin
      for (int n = 0; n < 4; n++) begin
        taps_q[n] <= taps[n][15:8];
      end
      mu_1        <= fraction;
      last_offset <= offset;
    end
    if (advance && (window_valid || second_pass)) begin
      coefficients_1 <= coefficients(pass_taps[3], pass_taps[2], pass_taps[1], pass_taps[0]);
    end
  end

  // STAGE 2
  logic signed [12:0] sum_2;
  logic signed [11:0] w1_2;
  logic signed [10:0] w0_2;
  logic [7:0]         mu_2;
  logic               valid_2;
  logic               part_2;
  logic signed [13:0] horner_2;

  assign horner_2 = horner(13'(coefficients_1.w3), mu_1, coefficients_1.w2);

  always_ff @(posedge clk) begin
    if (advance && valid_1) begin
      sum_2 <= horner_2[12:0];
      w1_2  <= coefficients_1.w1;
      w0_2  <= coefficients_1.w0;
      mu_2  <= mu_1;
    end
  end

  // STAGE 3
  logic signed [12:0] sum_3;
  logic signed [10:0] w0_3;
  logic [7:0]         mu_3;
  logic               valid_3;
  logic               part_3;
  logic signed [13:0] horner_3;

  assign horner_3 = horner(sum_2, mu_2, w1_2);

  always_ff @(posedge clk) begin
    if (advance && valid_2) begin
      sum_3 <= horner_3[12:0];
      w0_3  <= w0_2;
      mu_3  <= mu_2;
    end
  end

  // STAGE 4
  function automatic logic signed [9:0] clamp_half(input logic signed [13:0] value);
    logic signed [12:0] half;
    half = value[13:1];
    if (half > 13'sd511) begin
      clamp_half = 10'sd511;
    end else if (half < -13'sd512) begin
      clamp_half = -10'sd512;
    end else begin
      clamp_half = half[9:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    if (advance && valid_3) begin
      interpolant <= clamp_half(horner(sum_3, mu_3, 12'(w0_3)));
    end
  end

  // STAGE VALIDS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1           <= 1'b0;
      valid_2           <= 1'b0;
      valid_3           <= 1'b0;
      interpolant_valid <= 1'b0;
      part_1            <= 1'b0;
      part_2            <= 1'b0;
      part_3            <= 1'b0;
      interpolant_part  <= 1'b0;
    end else if (start) begin
      valid_1           <= 1'b0;
      valid_2           <= 1'b0;
      valid_3           <= 1'b0;
      interpolant_valid <= 1'b0;
    end else if (advance) begin
      valid_1           <= window_valid || second_pass;
      valid_2           <= valid_1;
      valid_3           <= valid_2;
      interpolant_valid <= valid_3;
      part_1            <= second_pass;
      part_2            <= part_1;
      part_3            <= part_2;
      interpolant_part  <= part_3;
    end
  end

  assign empty = !(window_valid || second_pass || valid_1 || valid_2 || valid_3 || interpolant_valid);

endmodule
