// Burst synchronizer of one diversity channel.
module bsync #(
  parameter int LANES = 16
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic [15:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  output logic        m_axis_tuser,
  input  logic        m_axis_tready,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic  [7:0] ring_in_data,
  input  logic        ring_in_valid,
  output logic  [7:0] ring_out_data,
  output logic        ring_out_valid,

  input  logic        test_clk,
  input  logic        tap_trst_n,
  input  logic        tap_tms,
  input  logic        tap_tdi,
  output logic        tap_tdo,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic  [7:0] scan_in,
  output logic  [7:0] scan_out
);

  // CLOCKS AND RESETS
  logic core_tree_clk;
  logic ring_tree_clk;
  logic core_rst_sync_n;
  logic ring_rst_sync_n;
  logic tap_rst_sync_n;
  logic ring_ready_core;
  logic ring_core_ready;

  clock_mux u_core_clock_mux (
    .clk0   (core_clk),
    .clk1   (test_clk),
    .select (test_mode & scan_en),
    .clk    (core_tree_clk)
  );

  clock_mux u_ring_clock_mux (
    .clk0   (ring_clk),
    .clk1   (test_clk),
    .select (test_mode),
    .clk    (ring_tree_clk)
  );

  reset_sync u_core_reset (
    .clk       (core_tree_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_sync_n)
  );

  reset_sync u_ring_reset (
    .clk       (ring_tree_clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ring_rst_sync_n)
  );

  reset_sync u_tap_reset (
    .clk       (test_clk),
    .rst_in_n  (tap_trst_n),
    .test_mode (test_mode),
    .rst_out_n (tap_rst_sync_n)
  );

  sync_cell u_ring_ready (
    .clk   (core_tree_clk),
    .rst_n (core_rst_sync_n),
    .d     (ring_core_ready),
    .q     (ring_ready_core)
  );

  // Scan chains are stitched after placement.
  assign scan_out = 8'h00;

  // CONFIGURATION AND STATUS
  logic        capture_enable;
  logic        set_request;
  logic  [7:0] threshold;
  logic  [3:0] loop_kp;
  logic  [3:0] loop_ki;
  logic        active_set;
  logic        search_running;
  logic        refinement_running;
  logic  [7:0] next_sequence;
  logic  [7:0] overflow_count;
  logic  [7:0] detection_count;
  logic        pattern_request;
  logic        pattern_write;
  logic  [7:0] pattern_index;
  logic [31:0] pattern_wdata;
  logic        pattern_done;
  logic        pattern_refused;
  logic [31:0] pattern_rdata;

  // MBIST
  logic               datapath_idle;
  logic               hold_input;
  logic               datapath_clear;
  logic               mbist_active;
  logic               bist_en;
  logic        [10:0] bist_men;
  logic        [10:0] bist_wen;
  logic        [10:0] bist_ren;
  logic         [8:0] bist_addr;
  logic        [31:0] bist_din;
  logic [10:0] [31:0] bist_rdata;
  logic               run_request;
  logic               mbist_done;
  logic        [10:0] mbist_fail;

  // INPUT AND BUFFER
  logic        write_valid;
  logic  [2:0] write_bank;
  logic  [8:0] write_addr;
  logic [31:0] write_data;
  logic        capture_start;
  logic        capture_end;
  logic        capture_overflow;
  logic [11:0] capture_last;
  logic        store_half;
  logic [11:0] store_words;
  logic        input_idle;
  logic  [1:0] half_free;

  logic        search_valid;
  logic        search_half;
  logic        search_tag;
  logic  [8:0] search_addr;
  logic        search_grant;
  logic        search_rvalid;
  logic        search_rtag;
  logic [31:0] search_rdata;

  // SEARCH
  logic                    search_start;
  logic                    correlator_busy;
  logic                    next_present;
  logic                    next_half;
  logic                    next_ended;
  logic                    preload_ok;
  logic                    start_ok;
  logic                    result_free;
  logic                    pass_valid;
  logic                    pass_first;
  logic                    pass_last;
  logic                    pass_half;
  logic              [1:0] pass_hypothesis;
  logic              [9:0] pass_base;
  logic [LANES-1:0] [19:0] acc_i;
  logic [LANES-1:0] [19:0] acc_q;
  logic              [7:0] search_threshold;
  logic              [9:0] search_count;
  logic                    best_valid;
  logic              [8:0] best_position;
  logic              [1:0] best_hypothesis;
  logic                    decision_valid;
  logic                    detected;
  logic signed      [19:0] peak_i;
  logic signed      [19:0] peak_q;
  logic                    search_busy;

  // REFINEMENT AND OUTPUT
  logic               feed_half;
  logic               feed_go;
  logic               feed_cancel;
  logic               feed_ended;
  logic        [11:0] feed_last;
  logic               feed_busy;
  logic               sample_valid;
  logic        [15:0] sample_data;
  logic               sample_last;
  logic               sample_ready;
  logic               refine_start;
  logic         [1:0] refine_hypothesis;
  logic signed [19:0] refine_peak_i;
  logic signed [19:0] refine_peak_q;
  logic         [3:0] refine_kp;
  logic         [3:0] refine_ki;
  logic               refine_done;
  logic               symbol_valid;
  logic         [1:0] symbol_code;
  logic         [7:0] timing_offset;
  logic        [10:0] symbol_count;
  logic               slot_free;
  logic               queue_idle;
  logic               open_packet;
  logic               header_valid;
  logic        [31:0] header_data;
  logic               header_last;
  logic               trailer_overflow;

  // SAMPLE INPUT
  input_stage u_input (
    .clk              (core_tree_clk),
    .rst_n            (core_rst_sync_n),
    .clear            (datapath_clear),
    .test_enable      (scan_en),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tready    (s_axis_tready),
    .capture_enable   (capture_enable),
    .hold_input       (hold_input),
    .half_free        (half_free),
    .write_valid      (write_valid),
    .write_bank       (write_bank),
    .write_addr       (write_addr),
    .write_data       (write_data),
    .capture_start    (capture_start),
    .capture_end      (capture_end),
    .capture_overflow (capture_overflow),
    .capture_last     (capture_last),
    .store_half       (store_half),
    .store_words      (store_words),
    .idle             (input_idle)
  );

  sample_buffer u_buffer (
    .clk           (core_tree_clk),
    .rst_n         (core_rst_sync_n),
    .clear         (datapath_clear),
    .test_mode     (test_mode),
    .test_enable   (scan_en),
    .write_valid   (write_valid),
    .write_bank    (write_bank),
    .write_addr    (write_addr),
    .write_data    (write_data),
    .store_half    (store_half),
    .store_words   (store_words),
    .search_valid  (search_valid),
    .search_half   (search_half),
    .search_tag    (search_tag),
    .search_addr   (search_addr),
    .search_grant  (search_grant),
    .search_rvalid (search_rvalid),
    .search_rtag   (search_rtag),
    .search_rdata  (search_rdata),
    .feed_start    (best_valid),
    .feed_half     (feed_half),
    .feed_position (best_position),
    .feed_go       (feed_go),
    .feed_cancel   (feed_cancel),
    .feed_ended    (feed_ended),
    .feed_last     (feed_last),
    .feed_busy     (feed_busy),
    .sample_valid  (sample_valid),
    .sample_data   (sample_data),
    .sample_last   (sample_last),
    .sample_ready  (sample_ready),
    .bist_en       (bist_en),
    .bist_men      (bist_men[7:0]),
    .bist_wen      (bist_wen[7:0]),
    .bist_ren      (bist_ren[7:0]),
    .bist_addr     (bist_addr),
    .bist_din      (bist_din),
    .bist_rdata    (bist_rdata[7:0])
  );

  // SEARCH
  correlator #(
    .LANES (LANES)
  ) u_correlator (
    .clk             (core_tree_clk),
    .rst_n           (core_rst_sync_n),
    .clear           (datapath_clear),
    .test_enable     (scan_en),
    .test_mode       (test_mode),
    .set_request     (set_request),
    .pattern_hold    (hold_input | mbist_active),
    .next_present    (next_present),
    .next_half       (next_half),
    .next_ended      (next_ended),
    .preload_ok      (preload_ok),
    .start_ok        (start_ok),
    .result_free     (result_free),
    .store_half      (store_half),
    .store_words     (store_words),
    .search_valid    (search_valid),
    .search_half     (search_half),
    .search_tag      (search_tag),
    .search_addr     (search_addr),
    .search_grant    (search_grant),
    .search_rvalid   (search_rvalid),
    .search_rtag     (search_rtag),
    .search_rdata    (search_rdata),
    .search_start    (search_start),
    .search_running  (search_running),
    .active_set      (active_set),
    .busy            (correlator_busy),
    .pass_valid      (pass_valid),
    .pass_first      (pass_first),
    .pass_last       (pass_last),
    .pass_half       (pass_half),
    .pass_hypothesis (pass_hypothesis),
    .pass_base       (pass_base),
    .acc_i           (acc_i),
    .acc_q           (acc_q),
    .pattern_request (pattern_request),
    .pattern_write   (pattern_write),
    .pattern_index   (pattern_index),
    .pattern_wdata   (pattern_wdata),
    .pattern_done    (pattern_done),
    .pattern_refused (pattern_refused),
    .pattern_rdata   (pattern_rdata),
    .bist_en         (bist_en),
    .bist_men        (bist_men[8]),
    .bist_wen        (bist_wen[8]),
    .bist_ren        (bist_ren[8]),
    .bist_addr       (bist_addr[7:0]),
    .bist_din        (bist_din),
    .bist_rdata      (bist_rdata[8])
  );

  ml_search #(
    .LANES (LANES)
  ) u_search (
    .clk              (core_tree_clk),
    .rst_n            (core_rst_sync_n),
    .clear            (datapath_clear),
    .test_enable      (scan_en),
    .pass_valid       (pass_valid),
    .pass_first       (pass_first),
    .pass_last        (pass_last),
    .pass_hypothesis  (pass_hypothesis),
    .pass_base        (pass_base),
    .acc_i            (acc_i),
    .acc_q            (acc_q),
    .search_threshold (search_threshold),
    .search_count     (search_count),
    .best_valid       (best_valid),
    .best_position    (best_position),
    .best_hypothesis  (best_hypothesis),
    .decision_valid   (decision_valid),
    .detected         (detected),
    .peak_i           (peak_i),
    .peak_q           (peak_q),
    .busy             (search_busy)
  );

  burst_control #(
    .LANES (LANES)
  ) u_control (
    .clk               (core_tree_clk),
    .rst_n             (core_rst_sync_n),
    .clear             (datapath_clear),
    .threshold         (threshold),
    .loop_kp           (loop_kp),
    .loop_ki           (loop_ki),
    .capture_start     (capture_start),
    .capture_end       (capture_end),
    .capture_overflow  (capture_overflow),
    .capture_last      (capture_last),
    .store_half        (store_half),
    .store_words       (store_words),
    .input_idle        (input_idle),
    .half_free         (half_free),
    .search_start      (search_start),
    .pass_valid        (pass_valid),
    .pass_last         (pass_last),
    .pass_half         (pass_half),
    .correlator_busy   (correlator_busy),
    .next_present      (next_present),
    .next_half         (next_half),
    .next_ended        (next_ended),
    .preload_ok        (preload_ok),
    .start_ok          (start_ok),
    .result_free       (result_free),
    .search_threshold  (search_threshold),
    .search_count      (search_count),
    .best_position     (best_position),
    .best_hypothesis   (best_hypothesis),
    .decision_valid    (decision_valid),
    .detected          (detected),
    .peak_i            (peak_i),
    .peak_q            (peak_q),
    .search_busy       (search_busy),
    .feed_half         (feed_half),
    .feed_go           (feed_go),
    .feed_cancel       (feed_cancel),
    .feed_ended        (feed_ended),
    .feed_last         (feed_last),
    .feed_busy         (feed_busy),
    .refine_start      (refine_start),
    .refine_hypothesis (refine_hypothesis),
    .refine_peak_i     (refine_peak_i),
    .refine_peak_q     (refine_peak_q),
    .refine_kp         (refine_kp),
    .refine_ki         (refine_ki),
    .refine_busy       (refinement_running),
    .refine_done       (refine_done),
    .slot_free         (slot_free),
    .queue_idle        (queue_idle),
    .open_packet       (open_packet),
    .header_valid      (header_valid),
    .header_data       (header_data),
    .header_last       (header_last),
    .trailer_overflow  (trailer_overflow),
    .next_sequence     (next_sequence),
    .overflow_count    (overflow_count),
    .detection_count   (detection_count),
    .datapath_idle     (datapath_idle)
  );

  // REFINEMENT
  refinement u_refinement (
    .clk           (core_tree_clk),
    .rst_n         (core_rst_sync_n),
    .clear         (datapath_clear),
    .test_mode     (test_mode),
    .test_enable   (scan_en),
    .start         (refine_start),
    .hypothesis    (refine_hypothesis),
    .peak_i        (refine_peak_i),
    .peak_q        (refine_peak_q),
    .loop_kp       (refine_kp),
    .loop_ki       (refine_ki),
    .sample_valid  (sample_valid),
    .sample_data   (sample_data),
    .sample_last   (sample_last),
    .sample_ready  (sample_ready),
    .symbol_valid  (symbol_valid),
    .symbol_code   (symbol_code),
    .done          (refine_done),
    .timing_offset (timing_offset),
    .symbol_count  (symbol_count),
    .busy          (refinement_running)
  );

  // OUTPUT
  output_queue u_output (
    .clk           (core_tree_clk),
    .rst_n         (core_rst_sync_n),
    .clear         (datapath_clear),
    .test_mode     (test_mode),
    .test_enable   (scan_en),
    .slot_free     (slot_free),
    .open_packet   (open_packet),
    .header_valid  (header_valid),
    .header_data   (header_data),
    .header_last   (header_last),
    .symbol_valid  (symbol_valid),
    .symbol_code   (symbol_code),
    .trailer_valid (refine_done),
    .timing_offset (timing_offset),
    .symbol_count  (symbol_count),
    .overflow      (trailer_overflow),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tready (m_axis_tready),
    .idle          (queue_idle),
    .bist_en       (bist_en),
    .bist_men      (bist_men[10:9]),
    .bist_wen      (bist_wen[10:9]),
    .bist_ren      (bist_ren[10:9]),
    .bist_addr     (bist_addr),
    .bist_din      (bist_din),
    .bist_rdata    (bist_rdata[10:9])
  );

  // REGISTER RING
  logic        ring_request;
  logic        ring_request_write;
  logic  [7:0] ring_request_address;
  logic [31:0] ring_request_data;
  logic        ring_acknowledge;
  logic [31:0] ring_response_data;
  logic  [1:0] ring_response_status;

  ring_node u_ring (
    .clk             (ring_tree_clk),
    .rst_n           (ring_rst_sync_n),
    .in_data         (ring_in_data),
    .in_valid        (ring_in_valid),
    .out_data        (ring_out_data),
    .out_valid       (ring_out_valid),
    .core_rst_n      (core_rst_sync_n),
    .core_ready      (ring_core_ready),
    .request         (ring_request),
    .request_write   (ring_request_write),
    .request_address (ring_request_address),
    .request_data    (ring_request_data),
    .acknowledge     (ring_acknowledge),
    .response_data   (ring_response_data),
    .response_status (ring_response_status)
  );

  register_file u_registers (
    .clk                (core_tree_clk),
    .rst_n              (core_rst_sync_n),
    .test_enable        (scan_en),
    .ring_ready         (ring_ready_core),
    .request            (ring_request),
    .request_write      (ring_request_write),
    .request_address    (ring_request_address),
    .request_data       (ring_request_data),
    .acknowledge        (ring_acknowledge),
    .response_data      (ring_response_data),
    .response_status    (ring_response_status),
    .capture_enable     (capture_enable),
    .set_request        (set_request),
    .threshold          (threshold),
    .loop_kp            (loop_kp),
    .loop_ki            (loop_ki),
    .active_set         (active_set),
    .search_running     (search_running),
    .refinement_running (refinement_running),
    .mbist_active       (mbist_active),
    .next_sequence      (next_sequence),
    .overflow_count     (overflow_count),
    .detection_count    (detection_count),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tready      (s_axis_tready),
    .pattern_request    (pattern_request),
    .pattern_write      (pattern_write),
    .pattern_index      (pattern_index),
    .pattern_wdata      (pattern_wdata),
    .pattern_done       (pattern_done),
    .pattern_refused    (pattern_refused),
    .pattern_rdata      (pattern_rdata)
  );

  // TEST
  tap u_tap (
    .tck         (test_clk),
    .rst_n       (tap_rst_sync_n),
    .core_rst_n  (core_rst_sync_n),
    .tms         (tap_tms),
    .tdi         (tap_tdi),
    .tdo         (tap_tdo),
    .run_request (run_request),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail)
  );

  mbist u_mbist (
    .clk            (core_tree_clk),
    .rst_n          (core_rst_sync_n),
    .test_enable    (scan_en),
    .run_request    (run_request),
    .datapath_idle  (datapath_idle),
    .hold_input     (hold_input),
    .datapath_clear (datapath_clear),
    .active         (mbist_active),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_din       (bist_din),
    .rdata          (bist_rdata),
    .done           (mbist_done),
    .fail           (mbist_fail)
  );

  // CHECKS
  // Search to refinement latency, from the edge that releases a search's last accumulation to
  // the edge at which a bank samples the first refinement read, numbered as in the
  // specification's table. Eight stages are allowed, and a ninth cycle only where the first read
  // waits because an input write or the search has its bank. A name inside the buffer would cost
  // it its own hierarchy in synthesis, so the count follows the read at the buffer's ports, and
  // a_latency_read holds that to the bank's port registers. Only the checks read these registers.
  localparam int LATENCY_STAGES = 8;
  localparam int LATENCY_LIMIT = 9;

  logic       latency_open_q;
  logic [7:0] latency_edge_q;      // edge at the end of this cycle
  logic [7:0] latency_waits_q;     // cycles the first read waited so far
  logic       latency_request_q;   // first read waits for its bank
  logic       latency_read_q;      // first read in the bank's port registers
  logic       latency_grant;
  logic       latency_wait;
  int         latency_worst = 0;
  int         latency_worst_stages = 0;
  int         latency_wait_total = 0;
  int         latency_searches = 0;

  assign latency_grant = latency_request_q & ~(write_valid & (write_bank == {feed_half, 2'b00}))
                       & ~(search_valid & (search_half == feed_half));
  assign latency_wait = latency_request_q & ~latency_grant;

  always_ff @(posedge core_tree_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      latency_open_q <= 1'b0;
      latency_edge_q <= '0;
      latency_waits_q <= '0;
      latency_request_q <= 1'b0;
      latency_read_q <= 1'b0;
    end else if (pass_valid && pass_last) begin
      latency_open_q <= 1'b1;
      latency_edge_q <= 8'd2;
      latency_waits_q <= '0;
    end else if (latency_open_q) begin
      latency_open_q <= ~latency_read_q;
      latency_edge_q <= latency_edge_q + 8'd1;
      latency_waits_q <= latency_waits_q + 8'(latency_wait);
      latency_request_q <= latency_wait | best_valid;
      latency_read_q <= latency_grant;
    end
  end

  // A search that ends in test mode is not counted.
  always_ff @(posedge core_tree_clk) begin
    if (latency_open_q && latency_read_q && !test_mode) begin
      latency_searches <= latency_searches + 1;
      latency_wait_total <= latency_wait_total + int'(latency_waits_q);
      if (int'(latency_edge_q) > latency_worst)
        latency_worst <= int'(latency_edge_q);
      if (int'(latency_edge_q - latency_waits_q) > latency_worst_stages)
        latency_worst_stages <= int'(latency_edge_q - latency_waits_q);
    end
  end

  a_latency_read: assert property (
    @(posedge core_tree_clk) disable iff (!core_rst_sync_n || test_mode)
      latency_open_q |-> latency_read_q == u_buffer.refine_wait_q[1]
  );

  a_latency_stages: assert property (
    @(posedge core_tree_clk) disable iff (!core_rst_sync_n || test_mode)
      latency_open_q |-> latency_edge_q - latency_waits_q <= 8'(LATENCY_STAGES)
  );

  a_latency_limit: assert property (
    @(posedge core_tree_clk) disable iff (!core_rst_sync_n || test_mode)
      latency_open_q |-> latency_edge_q <= 8'(LATENCY_LIMIT)
  );

  final begin
    a_latency_worst: assert (latency_worst <= LATENCY_LIMIT && latency_worst_stages <= LATENCY_STAGES)
      $display("search to refinement: %0d searches, worst %0d cycles, worst %0d less waits, %0d waits",
               latency_searches, latency_worst, latency_worst_stages, latency_wait_total);
    else
      $error("search to refinement: %0d searches, worst %0d cycles, worst %0d less waits, %0d waits",
             latency_searches, latency_worst, latency_worst_stages, latency_wait_total);
  end

endmodule
