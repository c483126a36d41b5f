// Timing refinement of a detected burst: interpolation, derotation, trellis and timing loop.
module refinement (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               test_enable,
  input  logic               start,
  input  logic [1:0]         hypothesis,         // bit 0 sample phase, bit 1 index phase
  input  logic signed [19:0] peak_i,
  input  logic signed [19:0] peak_q,
  input  logic [3:0]         loop_kp,
  input  logic [3:0]         loop_ki,
  input  logic               sample_valid,
  input  logic [15:0]        sample_data,        // {Q, I}
  input  logic               sample_last,
  output logic               sample_ready,
  output logic               symbol_valid,
  output logic [1:0]         symbol_code,
  output logic               done,
  output logic [7:0]         timing_offset,
  output logic [10:0]        symbol_count,
  output logic               busy
);

  localparam int SURVIVOR_LENGTH = 32;

  // CLOCK GATE
  typedef enum logic [1:0] {
    IDLE  = 2'd0,
    RUN   = 2'd1,
    DRAIN = 2'd2
  } state_t;

  state_t state;
  logic   gated_clk;
  logic   clock_enable;

  assign clock_enable = start || clear || (state != IDLE);

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_enable),
    .gclk        (gated_clk)
  );

  // CONTROL
  // The pipeline moves with each accepted sample, so the loop latency counts in samples whatever
  // the input rate. After the last sample it moves every cycle until the survivors are flushed.
  logic       begin_burst;
  logic       advance;
  logic       flush;
  logic [4:0] flush_steps;
  logic [4:0] flush_symbols;
  logic       finished;
  logic       sample_phase;

  logic       restart;
  logic       interpolator_empty;
  logic       derotation_empty;
  logic       trellis_empty;
  logic       trellis_symbol_flush;
  logic       symbol_event;

  assign begin_burst  = start && (state == IDLE);
  assign restart      = begin_burst || clear;
  assign sample_ready = (state == RUN);
  assign advance      = (state == RUN) ? sample_valid : (state == DRAIN);
  assign flush        = (state == DRAIN) && interpolator_empty && derotation_empty && trellis_empty
                     && (flush_steps != 5'(SURVIVOR_LENGTH - 1));
  assign busy         = (state != IDLE);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      flush_steps <= '0;
      finished    <= 1'b0;
      done        <= 1'b0;
    end else if (clear) begin
      state       <= IDLE;
      flush_steps <= '0;
      finished    <= 1'b0;
      done        <= 1'b0;
    end else begin
      finished <= 1'b0;
      done     <= finished;
      case (state)
        IDLE: begin
          if (start) begin
            state       <= RUN;
            flush_steps <= '0;
          end
        end
        RUN: begin
          if (sample_valid && sample_last) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (advance && flush) begin
            flush_steps <= flush_steps + 5'd1;
          end
          if (done) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
      if (symbol_event && trellis_symbol_flush && flush_symbols == 5'(SURVIVOR_LENGTH - 2)) begin
        finished <= 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (begin_burst) begin
      sample_phase <= hypothesis[0];
    end
  end

  // INTERPOLATOR
  logic              interpolant_valid;
  logic              interpolant_part;
  logic signed [9:0] interpolant;
  logic signed [7:0] offset;
  logic signed [7:0] last_offset;

  interpolator u_interpolator (
    .clk               (gated_clk),
    .rst_n             (rst_n),
    .start             (restart),
    .sample_phase      (sample_phase),
    .advance           (advance),
    .sample_valid      ((state == RUN) && sample_valid),
    .sample_data       (sample_data),
    .offset            (offset),
    .empty             (interpolator_empty),
    .interpolant_valid (interpolant_valid),
    .interpolant_part  (interpolant_part),
    .interpolant       (interpolant),
    .last_offset       (last_offset)
  );

  // DEROTATION SCALE
  // c' = c >> e with the smallest e that brings both parts into -63 to 63.
  logic signed [6:0] scale_i;
  logic signed [6:0] scale_q;

  function automatic logic fits(input logic signed [19:0] value);
    fits = (value <= 20'sd63) && (value >= -20'sd63);
  endfunction

  always_ff @(posedge gated_clk) begin
    if (begin_burst) begin
      for (int shift = 14; shift >= 0; shift--) begin
        if (fits(peak_i >>> shift) && fits(peak_q >>> shift)) begin
          scale_i <= 7'(peak_i >>> shift);
          scale_q <= 7'(peak_q >>> shift);
        end
      end
    end
  end

  // DEROTATION
  // zi arrives a sample before zq. Its products wait, and both sums are formed with zq's.
  logic signed [15:0] product_i;                 // z c'i
  logic signed [15:0] product_q;                 // z c'q
  logic signed [15:0] held_ii;                   // zi c'i
  logic signed [15:0] held_iq;                   // zi c'q
  logic signed [9:0]  observation_i;
  logic signed [9:0]  observation_q;
  logic               observation_valid;

  function automatic logic signed [9:0] clamp_observation(input logic signed [16:0] value);
    logic signed [10:0] scaled;
    scaled = value[16:6];
    if (scaled > 11'sd511) begin
      clamp_observation = 10'sd511;
    end else if (scaled < -11'sd512) begin
      clamp_observation = -10'sd512;
    end else begin
      clamp_observation = scaled[9:0];
    end
  endfunction

  assign product_i = 16'(interpolant) * 16'(scale_i);
  assign product_q = 16'(interpolant) * 16'(scale_q);

  always_ff @(posedge gated_clk) begin
    if (advance && interpolant_valid && !interpolant_part) begin
      held_ii <= product_i;
      held_iq <= product_q;
    end
    if (advance && interpolant_valid && interpolant_part) begin
      observation_i <= clamp_observation(17'(held_ii) + 17'(product_q));
      observation_q <= clamp_observation(17'(product_i) - 17'(held_iq));
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      observation_valid <= 1'b0;
    end else if (restart) begin
      observation_valid <= 1'b0;
    end else if (advance) begin
      observation_valid <= interpolant_valid && interpolant_part;
    end
  end

  assign derotation_empty = !observation_valid;

  // TRELLIS
  logic       decision_valid;
  logic [1:0] decision_code;
  logic [1:0] decision_previous;
  logic [4:0] decision_phase;
  logic       trellis_symbol_valid;
  logic [1:0] trellis_symbol_code;

  trellis u_trellis (
    .clk               (gated_clk),
    .rst_n             (rst_n),
    .start             (restart),
    .index_phase       (hypothesis[1]),
    .advance           (advance),
    .observation_valid (observation_valid),
    .observation_i     (observation_i),
    .observation_q     (observation_q),
    .flush             (flush),
    .empty             (trellis_empty),
    .decision_valid    (decision_valid),
    .decision_code     (decision_code),
    .decision_previous (decision_previous),
    .decision_phase    (decision_phase),
    .symbol_valid      (trellis_symbol_valid),
    .symbol_flush      (trellis_symbol_flush),
    .symbol_code       (trellis_symbol_code)
  );

  // TIMING LOOP
  timing_detector u_timing_detector (
    .clk               (gated_clk),
    .rst_n             (rst_n),
    .start             (restart),
    .advance           (advance),
    .loop_kp           (loop_kp),
    .loop_ki           (loop_ki),
    .observation_valid (observation_valid),
    .observation_i     (observation_i),
    .observation_q     (observation_q),
    .decision_valid    (decision_valid),
    .decision_code     (decision_code),
    .decision_previous (decision_previous),
    .decision_phase    (decision_phase),
    .offset            (offset)
  );

  // OUTPUT
  // The oldest symbol of step k is symbol k - 31, so the index starts at -31. Symbols 0 to 63 are
  // the sync pattern and are not sent.
  logic signed [11:0] symbol_index;

  assign symbol_event = advance && trellis_symbol_valid;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_valid  <= 1'b0;
      symbol_code   <= '0;
      symbol_index  <= '0;
      symbol_count  <= '0;
      flush_symbols <= '0;
      timing_offset <= '0;
    end else if (clear) begin
      symbol_valid  <= 1'b0;
      symbol_index  <= '0;
      symbol_count  <= '0;
      flush_symbols <= '0;
    end else if (begin_burst) begin
      symbol_valid  <= 1'b0;
      symbol_index  <= -12'(SURVIVOR_LENGTH - 1);
      symbol_count  <= '0;
      flush_symbols <= '0;
    end else begin
      symbol_valid <= 1'b0;
      if (symbol_event) begin
        symbol_index <= symbol_index + 12'sd1;
        if (trellis_symbol_flush) begin
          flush_symbols <= flush_symbols + 5'd1;
        end
        if (symbol_index >= 12'sd64) begin
          symbol_valid <= 1'b1;
          symbol_code  <= trellis_symbol_code;
          symbol_count <= symbol_count + 11'd1;
        end
      end
      if (finished) begin
        timing_offset <= last_offset;
      end
    end
  end

  // CALLER
  a_start_idle: assert property (@(posedge clk) disable iff (!rst_n) start |-> state == IDLE);

endmodule
