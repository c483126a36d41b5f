// Burst control: capture records, search order, result release, headers and status counts.
module burst_control #(
  parameter int LANES = 16
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,

  // configuration
  input  logic         [7:0] threshold,
  input  logic         [3:0] loop_kp,
  input  logic         [3:0] loop_ki,

  // input stage
  input  logic               capture_start,
  input  logic               capture_end,
  input  logic               capture_overflow,
  input  logic        [11:0] capture_last,
  input  logic               store_half,
  input  logic        [11:0] store_words,
  input  logic               input_idle,
  output logic         [1:0] half_free,

  // correlator
  input  logic               search_start,
  input  logic               pass_valid,
  input  logic               pass_last,
  input  logic               pass_half,
  input  logic               correlator_busy,
  output logic               next_present,
  output logic               next_half,
  output logic               next_ended,
  output logic               preload_ok,
  output logic               start_ok,
  output logic               result_free,

  // search
  output logic         [7:0] search_threshold,
  output logic         [9:0] search_count,
  input  logic         [8:0] best_position,
  input  logic         [1:0] best_hypothesis,
  input  logic               decision_valid,
  input  logic               detected,
  input  logic signed [19:0] peak_i,
  input  logic signed [19:0] peak_q,
  input  logic               search_busy,

  // refinement feed
  output logic               feed_half,
  output logic               feed_go,
  output logic               feed_cancel,
  output logic               feed_ended,
  output logic        [11:0] feed_last,
  input  logic               feed_busy,

  // refinement
  output logic               refine_start,
  output logic         [1:0] refine_hypothesis,
  output logic signed [19:0] refine_peak_i,
  output logic signed [19:0] refine_peak_q,
  output logic         [3:0] refine_kp,
  output logic         [3:0] refine_ki,
  input  logic               refine_busy,
  input  logic               refine_done,

  // output queue
  input  logic               slot_free,
  input  logic               queue_idle,
  output logic               open_packet,
  output logic               header_valid,
  output logic        [31:0] header_data,
  output logic               header_last,
  output logic               trailer_overflow,

  // status
  output logic         [7:0] next_sequence,
  output logic         [7:0] overflow_count,
  output logic         [7:0] detection_count,
  output logic               datapath_idle
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] DECIDE = 3'd1;
  localparam logic [2:0] REFINE = 3'd2;
  localparam logic [2:0] HEADER = 3'd3;

  // CAPTURE RECORDS, ONE PER HALF
  logic [1:0]        in_use_q;
  logic [1:0]        searched_q;
  logic [1:0]        ended_q;
  logic [1:0]        overflow_q;
  logic [1:0] [11:0] last_q;
  logic [1:0]  [7:0] sequence_q;
  logic [1:0]  [7:0] threshold_q;
  logic [1:0]  [9:0] count_q;
  logic [1:0]  [3:0] kp_q;
  logic [1:0]  [3:0] ki_q;
  logic              next_half_q;
  logic        [7:0] next_sequence_q;
  logic              result_half_q;
  logic        [2:0] result_state_q;
  logic              release_final;
  logic              decided_free;
  logic              refined_free;
  logic        [9:0] count_at_start;
  logic       [12:0] length;

  assign release_final = pass_valid & pass_last;
  assign decided_free = (result_state_q == DECIDE) & decision_valid & ~detected;
  assign refined_free = (result_state_q == REFINE) & refine_done;

  // Count of valid positions p <= L - 128, at most 512. A capture still open when its search
  // starts has more than 639 samples.
  assign length = {1'b0, last_q[next_half_q]} + 13'd1;

  always_comb begin
    if (!ended_q[next_half_q])
      count_at_start = 10'd512;
    else if (length < 13'd128)
      count_at_start = 10'd0;
    else if (length > 13'd639)
      count_at_start = 10'd512;
    else
      count_at_start = 10'(length - 13'd127);
  end

  for (genvar h = 0; h < 2; h++) begin : g_record
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        in_use_q[h] <= 1'b0;
        searched_q[h] <= 1'b0;
        ended_q[h] <= 1'b0;
        overflow_q[h] <= 1'b0;
      end else if (clear) begin
        in_use_q[h] <= 1'b0;
        searched_q[h] <= 1'b0;
        ended_q[h] <= 1'b0;
        overflow_q[h] <= 1'b0;
      end else begin
        if (capture_start && store_half == 1'(h)) begin
          in_use_q[h] <= 1'b1;
          searched_q[h] <= 1'b0;
          ended_q[h] <= 1'b0;
          overflow_q[h] <= 1'b0;
        end else if (result_half_q == 1'(h) && (decided_free || refined_free)) begin
          in_use_q[h] <= 1'b0;
        end
        if (capture_end && store_half == 1'(h)) begin
          ended_q[h] <= 1'b1;
          overflow_q[h] <= capture_overflow;
        end
        if (search_start && next_half_q == 1'(h))
          searched_q[h] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (capture_start && store_half == 1'(h))
        sequence_q[h] <= next_sequence_q;
      if (capture_end && store_half == 1'(h))
        last_q[h] <= capture_last;
      if (search_start && next_half_q == 1'(h)) begin
        threshold_q[h] <= threshold;
        count_q[h] <= count_at_start;
        kp_q[h] <= loop_kp;
        ki_q[h] <= loop_ki;
      end
    end
  end

  // SEARCH ORDER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_half_q <= 1'b0;
      next_sequence_q <= '0;
    end else if (clear) begin
      next_half_q <= 1'b0;
      next_sequence_q <= '0;
    end else begin
      if (search_start)
        next_half_q <= ~next_half_q;
      if (capture_start)
        next_sequence_q <= next_sequence_q + 8'd1;
    end
  end

  assign half_free = ~in_use_q;
  assign next_half = next_half_q;
  assign next_present = in_use_q[next_half_q] & ~searched_q[next_half_q];
  assign next_ended = ended_q[next_half_q];
  assign preload_ok = next_present
                    & (ended_q[next_half_q] | (store_words >= 12'(LANES / 2)));
  assign start_ok = next_present & (ended_q[next_half_q] | (store_words >= 12'd320));
  assign search_threshold = threshold_q[pass_half];
  assign search_count = count_q[pass_half];
  assign next_sequence = next_sequence_q;

  // RESULT
  logic [8:0] position_q;
  logic [1:0] hypothesis_q;
  logic       result_free_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_state_q <= IDLE;
      result_half_q <= 1'b0;
      result_free_q <= 1'b0;
      open_packet <= 1'b0;
      refine_start <= 1'b0;
      feed_go <= 1'b0;
      feed_cancel <= 1'b0;
      header_valid <= 1'b0;
      header_last <= 1'b0;
    end else if (clear) begin
      result_state_q <= IDLE;
      result_half_q <= 1'b0;
      result_free_q <= 1'b0;
      open_packet <= 1'b0;
      refine_start <= 1'b0;
      feed_go <= 1'b0;
      feed_cancel <= 1'b0;
      header_valid <= 1'b0;
      header_last <= 1'b0;
    end else begin
      open_packet <= release_final;
      refine_start <= 1'b0;
      feed_go <= 1'b0;
      feed_cancel <= 1'b0;
      header_valid <= 1'b0;
      header_last <= 1'b0;
      result_free_q <= (result_state_q == IDLE) & ~release_final & ~open_packet & slot_free
                     & ~refine_busy & ~feed_busy;
      case (result_state_q)
        IDLE: begin
          if (release_final) begin
            result_state_q <= DECIDE;
            result_half_q <= pass_half;
          end
        end
        DECIDE: begin
          if (decision_valid) begin
            if (detected) begin
              result_state_q <= REFINE;
              refine_start <= 1'b1;
              feed_go <= 1'b1;
              header_valid <= 1'b1;
            end else begin
              result_state_q <= HEADER;
              feed_cancel <= 1'b1;
            end
          end
        end
        REFINE: begin
          if (refine_done)
            result_state_q <= IDLE;
        end
        HEADER: begin
          if (ended_q[result_half_q]) begin
            result_state_q <= IDLE;
            header_valid <= 1'b1;
            header_last <= 1'b1;
          end
        end
        default: result_state_q <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (result_state_q == DECIDE && decision_valid) begin
      position_q <= best_position;
      hypothesis_q <= best_hypothesis;
      refine_peak_i <= peak_i;
      refine_peak_q <= peak_q;
    end
  end

  assign result_free = result_free_q;
  assign refine_hypothesis = hypothesis_q;
  assign refine_kp = kp_q[result_half_q];
  assign refine_ki = ki_q[result_half_q];
  assign feed_half = result_half_q;
  assign feed_ended = ended_q[result_half_q];
  assign feed_last = last_q[result_half_q];
  assign trailer_overflow = overflow_q[result_half_q];

  // HEADER
  logic header_detected;
  logic header_overflow;

  assign header_detected = result_state_q == REFINE;
  assign header_overflow = ~header_detected & overflow_q[result_half_q];
  assign header_data = {8'h00, sequence_q[result_half_q], 3'b000, position_q, hypothesis_q,
                        header_overflow, header_detected};

  // STATUS COUNTS
  // The clear after a memory test leaves these, as it leaves the other registers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_count <= '0;
      detection_count <= '0;
    end else begin
      if (capture_end && capture_overflow && overflow_count != 8'hFF)
        overflow_count <= overflow_count + 8'd1;
      if (result_state_q == DECIDE && decision_valid && detected)
        detection_count <= detection_count + 8'd1;
    end
  end

  // IDLE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      datapath_idle <= 1'b0;
    else
      datapath_idle <= (in_use_q == 2'b00) & (result_state_q == IDLE) & input_idle & ~correlator_busy
                     & ~search_busy & ~feed_busy & ~refine_busy & queue_idle & ~open_packet
                     & ~header_valid;
  end

endmodule
