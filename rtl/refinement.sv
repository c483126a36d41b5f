// Timing refinement of a detected burst: interpolation, derotation, trellis and timing loop.
module refinement (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               test_mode,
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
  logic   unit_start;                            // restart of the units, a cycle after the burst's start

  assign clock_enable = start || clear || unit_start || (state != IDLE);

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_enable),
    .gclk        (gated_clk)
  );

  // The bank gates below and in the units take the clock ahead of this gate, so their latches close
  // before a register of the gated clock can change their enables. Each bank enable needs the
  // advance, a start, a clear or the end of a burst, which come only while this gate is open.

  // CONTROL
  // The pipeline moves with each accepted sample, so the loop latency counts in samples whatever
  // the input rate. After the last sample it moves every cycle until the survivors are flushed.
  // The flush starts a cycle after the pipeline runs empty, from a register, because its enable
  // reaches every survivor bit. Only the last sample enters the pipeline in the drain, in its first
  // cycle, so once empty it stays empty.
  logic       begin_burst;
  logic       accept;
  logic       advance;
  logic [3:0] advance_copy;                      // control and derotation, interpolator, trellis, loop
  logic       entry_valid;                       // the advance carries the registered sample
  logic       flush;
  logic       drained;                           // the pipeline was empty in the cycle before, in the drain
  logic [4:0] flush_steps;
  logic [4:0] flush_symbols;
  logic       finished;
  logic       sample_phase;
  logic       index_phase;

  logic       restart;
  logic       interpolator_empty;
  logic       derotation_empty;
  logic       trellis_empty;
  logic       trellis_symbol_flush;
  logic       symbol_event;

  assign begin_burst  = start && (state == IDLE);
  assign restart      = begin_burst || clear;
  assign sample_ready = (state == RUN);
  assign accept       = (state == RUN) && sample_valid;
  assign flush        = (state == DRAIN) && drained && (flush_steps != 5'(SURVIVOR_LENGTH - 1));
  assign busy         = (state != IDLE);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      drained     <= 1'b0;
      flush_steps <= '0;
      finished    <= 1'b0;
      done        <= 1'b0;
    end else if (clear) begin
      state       <= IDLE;
      drained     <= 1'b0;
      flush_steps <= '0;
      finished    <= 1'b0;
      done        <= 1'b0;
    end else begin
      drained  <= (state == DRAIN) && !entry_valid && interpolator_empty && derotation_empty
               && trellis_empty;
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
          if (accept && sample_last) begin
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

  // ENTRY
  // An accepted sample is registered before it enters the pipeline, so that the advance, which
  // enables nearly every register of the refinement, comes from registers. Each unit has its own
  // copy of it. The units' start is registered for the same reason, and still comes before the
  // first advance, which follows the first sample by a cycle.
  logic [15:0] entry_data;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_start   <= 1'b0;
      advance_copy <= '0;
      entry_valid  <= 1'b0;
    end else if (clear) begin
      unit_start   <= 1'b1;
      advance_copy <= '0;
      entry_valid  <= 1'b0;
    end else begin
      unit_start   <= begin_burst;
      advance_copy <= {4{accept || ((state == DRAIN) && !done)}};
      entry_valid  <= accept;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (accept) begin
      entry_data <= sample_data;
    end
  end

  assign advance = advance_copy[0];

  // BURST SETTINGS
  logic burst_clk;

  clock_gate u_burst_gate (
    .clk         (clk),
    .enable      (begin_burst),
    .test_enable (test_enable),
    .gclk        (burst_clk)
  );

  always_ff @(posedge burst_clk) begin
    sample_phase <= hypothesis[0];
    index_phase  <= hypothesis[1];
  end

  // INTERPOLATOR
  logic              interpolant_valid;
  logic              interpolant_part;
  logic signed [9:0] interpolant;
  logic signed [7:0] offset;
  logic signed [7:0] last_offset;

  interpolator u_interpolator (
    .clk               (gated_clk),
    .ungated_clk       (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .test_enable       (test_enable),
    .start             (unit_start),
    .sample_phase      (sample_phase),
    .advance           (advance_copy[1]),
    .sample_valid      (entry_valid),
    .sample_data       (entry_data),
    .offset            (offset),
    .empty             (interpolator_empty),
    .interpolant_valid (interpolant_valid),
    .interpolant_part  (interpolant_part),
    .interpolant       (interpolant),
    .last_offset       (last_offset)
  );

  // DEROTATION SCALE
  // c' = c >> e with the smallest e that brings both parts into -63 to 63. A part that fits at one
  // shift fits at every larger one, and both always fit at 14, so the fifteen tests run side by
  // side and the first shift that passes is picked one-hot.
  logic signed [6:0] scale_i;
  logic signed [6:0] scale_q;
  logic [14:0]       fitting;
  logic [14:0]       first_fit;
  logic signed [6:0] shifted_i;
  logic signed [6:0] shifted_q;

  function automatic logic fits(input logic signed [19:0] value);
    fits = (value <= 20'sd63) && (value >= -20'sd63);
  endfunction

  always_comb begin
    for (int shift = 0; shift < 15; shift++) begin
      fitting[shift] = fits(peak_i >>> shift) && fits(peak_q >>> shift);
    end
    first_fit = fitting & ~{fitting[13:0], 1'b0};
    shifted_i = '0;
    shifted_q = '0;
    for (int shift = 0; shift < 15; shift++) begin
      shifted_i = shifted_i | (7'(peak_i >>> shift) & {7{first_fit[shift]}});
      shifted_q = shifted_q | (7'(peak_q >>> shift) & {7{first_fit[shift]}});
    end
  end

  always_ff @(posedge burst_clk) begin
    scale_i <= shifted_i;
    scale_q <= shifted_q;
  end

  // DEROTATION
  // zi arrives a sample before zq. Both sets of products are held, and the sums are formed in the
  // stage after zq's products.
  logic signed [15:0] product_i;                 // z c'i
  logic signed [15:0] product_q;                 // z c'q
  logic signed [15:0] held_ii;                   // zi c'i
  logic signed [15:0] held_iq;                   // zi c'q
  logic signed [15:0] held_qi;                   // zq c'i
  logic signed [15:0] held_qq;                   // zq c'q
  logic               held_valid;
  logic signed [9:0]  observation_i;
  logic signed [9:0]  observation_q;
  logic               observation_valid;
  logic               in_phase_clk;
  logic               quadrature_clk;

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

  // The parts alternate, so each has a clock gate of its own. An observation is formed in the
  // advance that brings the next zi, and shares its gate.
  clock_gate u_in_phase_gate (
    .clk         (clk),
    .enable      (advance && ((interpolant_valid && !interpolant_part) || held_valid)),
    .test_enable (test_enable),
    .gclk        (in_phase_clk)
  );

  clock_gate u_quadrature_gate (
    .clk         (clk),
    .enable      (advance && interpolant_valid && interpolant_part),
    .test_enable (test_enable),
    .gclk        (quadrature_clk)
  );

  always_ff @(posedge in_phase_clk) begin
    if (interpolant_valid && !interpolant_part) begin
      held_ii <= product_i;
      held_iq <= product_q;
    end
    if (held_valid) begin
      observation_i <= clamp_observation(17'(held_ii) + 17'(held_qq));
      observation_q <= clamp_observation(17'(held_qi) - 17'(held_iq));
    end
  end

  always_ff @(posedge quadrature_clk) begin
    held_qi <= product_i;
    held_qq <= product_q;
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid        <= 1'b0;
      observation_valid <= 1'b0;
    end else if (restart) begin
      held_valid        <= 1'b0;
      observation_valid <= 1'b0;
    end else if (advance) begin
      held_valid        <= interpolant_valid && interpolant_part;
      observation_valid <= held_valid;
    end
  end

  assign derotation_empty = !(held_valid || observation_valid);

  // TRELLIS
  logic       decision_valid;
  logic [1:0] decision_code;
  logic [1:0] decision_previous;
  logic [4:0] decision_phase;
  logic       trellis_symbol_valid;
  logic [1:0] trellis_symbol_code;

  trellis u_trellis (
    .clk               (gated_clk),
    .ungated_clk       (clk),
    .rst_n             (rst_n),
    .test_enable       (test_enable),
    .start             (unit_start),
    .index_phase       (index_phase),
    .advance           (advance_copy[2]),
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
    .ungated_clk       (clk),
    .rst_n             (rst_n),
    .test_enable       (test_enable),
    .start             (unit_start),
    .advance           (advance_copy[3]),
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
  logic               symbol_clk;
  logic               offset_clk;

  assign symbol_event = advance && trellis_symbol_valid;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_valid <= 1'b0;
    end else if (clear || begin_burst) begin
      symbol_valid <= 1'b0;
    end else begin
      symbol_valid <= symbol_event && (symbol_index >= 12'sd64);
    end
  end

  clock_gate u_symbol_gate (
    .clk         (clk),
    .enable      (clear || begin_burst || symbol_event),
    .test_enable (test_enable),
    .gclk        (symbol_clk)
  );

  always_ff @(posedge symbol_clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_code   <= '0;
      symbol_index  <= '0;
      symbol_count  <= '0;
      flush_symbols <= '0;
    end else if (clear) begin
      symbol_index  <= '0;
      symbol_count  <= '0;
      flush_symbols <= '0;
    end else if (begin_burst) begin
      symbol_index  <= -12'(SURVIVOR_LENGTH - 1);
      symbol_count  <= '0;
      flush_symbols <= '0;
    end else begin
      symbol_index <= symbol_index + 12'sd1;
      if (trellis_symbol_flush) begin
        flush_symbols <= flush_symbols + 5'd1;
      end
      if (symbol_index >= 12'sd64) begin
        symbol_code  <= trellis_symbol_code;
        symbol_count <= symbol_count + 11'd1;
      end
    end
  end

  clock_gate u_offset_gate (
    .clk         (clk),
    .enable      (finished && !clear && !begin_burst),
    .test_enable (test_enable),
    .gclk        (offset_clk)
  );

  always_ff @(posedge offset_clk or negedge rst_n) begin
    if (!rst_n) begin
      timing_offset <= '0;
    end else begin
      timing_offset <= last_offset;
    end
  end

  // CALLER
  a_start_idle: assert property (@(posedge clk) disable iff (!rst_n || test_mode) start |-> state == IDLE);

endmodule
