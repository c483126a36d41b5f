// Cubic Lagrange interpolator in Farrow form for the refinement's boundaries.
module interpolator (
  input  logic              clk,
  input  logic              ungated_clk,         // ahead of the refinement's gate, for the bank gates
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic              test_enable,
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
  // Six times the cubic Lagrange coefficients, in the taps' time order t0 to t3.
  logic signed [12:0] tap_0;
  logic signed [12:0] tap_1;
  logic signed [12:0] tap_2;
  logic signed [12:0] tap_3;
  logic signed [12:0] w3_full;
  logic signed [12:0] w2_full;
  logic signed [12:0] w1_full;
  logic signed [12:0] w0_full;

  assign tap_0   = 13'($signed(pass_taps[3]));
  assign tap_1   = 13'($signed(pass_taps[2]));
  assign tap_2   = 13'($signed(pass_taps[1]));
  assign tap_3   = 13'($signed(pass_taps[0]));
  assign w3_full = tap_3 - tap_0 + 13'sd3 * (tap_1 - tap_2);
  assign w2_full = 13'sd3 * (tap_0 + tap_2 - 13'sd2 * tap_1);
  assign w1_full = 13'sd6 * tap_2 - 13'sd2 * tap_0 - 13'sd3 * tap_1 - tap_3;
  assign w0_full = 13'sd6 * tap_1;

  // A Horner step takes two stages, the product and then the sum, because a multiply and an add
  // together miss the period. Only the product bits above the fraction are kept, which rounds down
  // as the shift by 8 does.
  function automatic logic signed [13:0] scaled(input logic signed [12:0] value, input logic [7:0] mu);
    logic signed [21:0] value_wide;
    logic signed [21:0] mu_wide;
    logic signed [21:0] product;
    value_wide = {{9{value[12]}}, value};
    mu_wide    = {14'd0, mu};
    product    = value_wide * mu_wide;
    scaled     = product[21:8];
  endfunction

  // STAGE 1 COEFFICIENTS
  logic signed [10:0] w3_1;
  logic signed [11:0] w2_1;
  logic signed [11:0] w1_1;
  logic signed [10:0] w0_1;
  logic [7:0]         mu_1;
  logic               boundary_clk;

  // The I pass loads these and the Q pass reads them, so they load at every second advance.
  clock_gate u_boundary_gate (
    .clk         (ungated_clk),
    .enable      (advance && window_valid),
    .test_enable (test_enable),
    .gclk        (boundary_clk)
  );

  always_ff @(posedge boundary_clk) begin
    for (int n = 0; n < 4; n++) begin
      taps_q[n] <= taps[n][15:8];
    end
    mu_1        <= fraction;
    last_offset <= offset;
  end

  always_ff @(posedge clk) begin
    if (advance && (window_valid || second_pass)) begin
      w3_1 <= w3_full[10:0];
      w2_1 <= w2_full[11:0];
      w1_1 <= w1_full[11:0];
      w0_1 <= w0_full[10:0];
    end
  end

  // STAGE VALIDS
  // Bit n of each belongs to stage n: its valid, and whether it holds the Q pass.
  logic [6:1] stage_valid;
  logic [6:1] stage_part;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid       <= '0;
      stage_part        <= '0;
      interpolant_valid <= 1'b0;
      interpolant_part  <= 1'b0;
    end else if (start) begin
      stage_valid       <= '0;
      interpolant_valid <= 1'b0;
    end else if (advance) begin
      stage_valid       <= {stage_valid[5:1], window_valid || second_pass};
      stage_part        <= {stage_part[5:1], second_pass};
      interpolant_valid <= stage_valid[6];
      interpolant_part  <= stage_part[6];
    end
  end

  // STAGE 2 PRODUCT
  logic signed [13:0] product_2;
  logic signed [11:0] w2_2;
  logic signed [11:0] w1_2;
  logic signed [10:0] w0_2;
  logic [7:0]         mu_2;

  always_ff @(posedge clk) begin
    if (advance && stage_valid[1]) begin
      product_2 <= scaled(13'(w3_1), mu_1);
      w2_2      <= w2_1;
      w1_2      <= w1_1;
      w0_2      <= w0_1;
      mu_2      <= mu_1;
    end
  end

  // STAGE 3 SUM
  logic signed [12:0] sum_3;
  logic signed [11:0] w1_3;
  logic signed [10:0] w0_3;
  logic [7:0]         mu_3;

  always_ff @(posedge clk) begin
    if (advance && stage_valid[2]) begin
      sum_3 <= 13'(product_2 + 14'(w2_2));
      w1_3  <= w1_2;
      w0_3  <= w0_2;
      mu_3  <= mu_2;
    end
  end

  // STAGE 4 PRODUCT
  logic signed [13:0] product_4;
  logic signed [11:0] w1_4;
  logic signed [10:0] w0_4;
  logic [7:0]         mu_4;

  always_ff @(posedge clk) begin
    if (advance && stage_valid[3]) begin
      product_4 <= scaled(sum_3, mu_3);
      w1_4      <= w1_3;
      w0_4      <= w0_3;
      mu_4      <= mu_3;
    end
  end

  // STAGE 5 SUM
  logic signed [12:0] sum_5;
  logic signed [10:0] w0_5;
  logic [7:0]         mu_5;

  always_ff @(posedge clk) begin
    if (advance && stage_valid[4]) begin
      sum_5 <= 13'(product_4 + 14'(w1_4));
      w0_5  <= w0_4;
      mu_5  <= mu_4;
    end
  end

  // STAGE 6 PRODUCT
  logic signed [13:0] product_6;
  logic signed [10:0] w0_6;

  always_ff @(posedge clk) begin
    if (advance && stage_valid[5]) begin
      product_6 <= scaled(sum_5, mu_5);
      w0_6      <= w0_5;
    end
  end

  // STAGE 7 SUM AND HALF
  // z needs no clamp to -512 to 511. With taps of -128 to 127 the cubic's overshoot keeps it
  // between -483 and 477, floors included, so the clamp would never act and is left out.
  logic signed [13:0] sum_7;
  logic signed [12:0] half_7;

  assign sum_7  = product_6 + 14'(w0_6);
  assign half_7 = sum_7[13:1];

  always_ff @(posedge clk) begin
    if (advance && stage_valid[6]) begin
      interpolant <= half_7[9:0];
    end
  end

  a_interpolant_range: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    advance && stage_valid[6] |-> half_7 >= -13'sd512 && half_7 <= 13'sd511);

  assign empty = !(window_valid || second_pass || (|stage_valid) || interpolant_valid);

endmodule
