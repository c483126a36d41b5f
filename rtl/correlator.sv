// Correlator: search sequencer, reference store, sample prefetch and the lane array.
module correlator #(
  parameter int LANES = 16
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          clear,
  input  logic                          test_enable,
  input  logic                          test_mode,

  // configuration
  input  logic                          set_request,      // CONTROL[1]
  input  logic                          pattern_hold,     // MBIST requested or running

  // next capture to search
  input  logic                          next_present,
  input  logic                          next_half,
  input  logic                          next_ended,
  input  logic                          preload_ok,
  input  logic                          start_ok,
  input  logic                          result_free,
  input  logic                          store_half,
  input  logic                   [11:0] store_words,

  // search read port
  output logic                          search_valid,
  output logic                          search_half,
  output logic                          search_tag,       // 1 for a shadow preload word
  output logic                    [8:0] search_addr,
  input  logic                          search_grant,
  input  logic                          search_rvalid,
  input  logic                          search_rtag,
  input  logic                   [31:0] search_rdata,

  // search state
  output logic                          search_start,
  output logic                          search_running,
  output logic                          active_set,
  output logic                          busy,

  // pass results, lanes in position order
  output logic                          pass_valid,
  output logic                          pass_first,
  output logic                          pass_last,
  output logic                          pass_half,
  output logic                    [1:0] pass_hypothesis,
  output logic                    [9:0] pass_base,
  output logic [LANES-1:0]       [19:0] acc_i,
  output logic [LANES-1:0]       [19:0] acc_q,

  // pattern store port
  input  logic                          pattern_request,
  input  logic                          pattern_write,
  input  logic                    [7:0] pattern_index,
  input  logic                   [31:0] pattern_wdata,
  output logic                          pattern_done,
  output logic                          pattern_refused,
  output logic                   [31:0] pattern_rdata,

  // reference store BIST
  input  logic                          bist_en,
  input  logic                          bist_men,
  input  logic                          bist_wen,
  input  logic                          bist_ren,
  input  logic                    [7:0] bist_addr,
  input  logic                   [31:0] bist_din,
  output logic                   [31:0] bist_rdata
);

  localparam int GROUPS = (512 + LANES - 1) / LANES;
  localparam int REPEATERS = LANES / 4;
  localparam int PRELOAD_WORDS = LANES / 2;
  localparam int FIFO_DEPTH = 8;
  localparam logic [9:0] LAST_BASE = 10'((GROUPS - 1) * LANES);
  localparam logic [8:0] FIRST_WORD = 9'(LANES / 2);
  localparam logic [8:0] END_WORD = 9'(GROUPS * LANES / 2);
  localparam logic [6:0] COPY_CYCLE = 7'(LANES);

  // SEQUENCER
  logic       sequencer_active_q;
  logic       prologue_q;
  logic [6:0] cycle_q;
  logic [1:0] hypothesis_q;
  logic [9:0] base_q;
  logic       half_q;
  logic       set_q;

  logic       in_pass;
  logic       last_group;
  logic       final_cycle;
  logic       start_ready;
  logic       start_now;
  logic       final_outstanding_q;
  logic       preload_done_q;
  logic       primed;

  assign in_pass = sequencer_active_q & ~prologue_q;
  assign last_group = base_q == LAST_BASE;
  assign final_cycle = in_pass & last_group & (hypothesis_q == 2'd3) & (cycle_q == 7'd127);

  // The next search may begin only when its result is sure to be taken at its last accumulation.
  assign start_ready = next_present & start_ok & preload_done_q & primed
                     & (result_free | ~(sequencer_active_q | final_outstanding_q));
  assign start_now = start_ready & (~sequencer_active_q | final_cycle);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequencer_active_q <= 1'b0;
      prologue_q <= 1'b0;
      cycle_q <= '0;
      hypothesis_q <= '0;
      base_q <= '0;
      half_q <= 1'b0;
      set_q <= 1'b0;
    end else if (clear) begin
      sequencer_active_q <= 1'b0;
      prologue_q <= 1'b0;
      cycle_q <= '0;
      hypothesis_q <= '0;
      base_q <= '0;
      half_q <= 1'b0;
    end else if (start_now) begin
      sequencer_active_q <= 1'b1;
      prologue_q <= ~sequencer_active_q;
      cycle_q <= sequencer_active_q ? 7'd0 : 7'd127;
      hypothesis_q <= '0;
      base_q <= '0;
      half_q <= next_half;
      set_q <= set_request;
    end else if (sequencer_active_q) begin
      if (prologue_q) begin
        prologue_q <= 1'b0;
        cycle_q <= '0;
      end else if (cycle_q != 7'd127) begin
        cycle_q <= cycle_q + 7'd1;
      end else if (hypothesis_q != 2'd3) begin
        hypothesis_q <= hypothesis_q + 2'd1;
        cycle_q <= '0;
      end else if (!last_group) begin
        hypothesis_q <= '0;
        cycle_q <= '0;
        base_q <= base_q + 10'(LANES);
      end else begin
        sequencer_active_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      search_start <= 1'b0;
    else
      search_start <= start_now & ~clear;
  end

  assign active_set = set_q;

  // OPERATION PIPELINE
  // One stage per cycle from the sequencer to the repeaters, matching the reference read latency.
  typedef struct packed {
    logic       shift;
    logic       restore;
    logic       copy;
    logic       product;
    logic       first;
    logic       pass_end;
    logic       pop;
    logic       high;
    logic [1:0] select;
    logic       read;
  } operation_t;

  operation_t operation;
  operation_t stage_q [1:5];

  always_comb begin
    operation.shift = in_pass & (cycle_q != 7'd127);
    operation.restore = sequencer_active_q & (cycle_q == 7'd127);
    operation.copy = in_pass & (hypothesis_q == 2'd3) & (cycle_q == COPY_CYCLE) & ~last_group;
    operation.product = in_pass;
    operation.first = in_pass & (cycle_q == 7'd0);
    operation.pass_end = in_pass & (cycle_q == 7'd127);
    operation.pop = in_pass & (cycle_q[0] | (cycle_q == 7'd126));
    operation.high = cycle_q[0];
    operation.select = cycle_q[1:0];
    operation.read = in_pass & (cycle_q[1:0] == 2'd0);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s <= 5; s++)
        stage_q[s] <= '0;
    end else if (clear) begin
      for (int s = 1; s <= 5; s++)
        stage_q[s] <= '0;
    end else begin
      stage_q[1] <= operation;
      for (int s = 2; s <= 5; s++)
        stage_q[s] <= stage_q[s-1];
    end
  end

  // PASS TRACKING
  logic       pass_first_q;
  logic       pass_last_q;
  logic       pass_half_q;
  logic [1:0] pass_hypothesis_q;
  logic [9:0] pass_base_q;
  logic [1:0] pass_end_q;
  logic       pass_valid_q;
  logic       final_pending_q;
  logic       pass_clk;

  clock_gate u_pass_clock_gate (
    .clk         (clk),
    .enable      (operation.pass_end),
    .test_enable (test_enable),
    .gclk        (pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    pass_first_q <= (base_q == 10'd0) & (hypothesis_q == 2'd0);
    pass_last_q <= last_group & (hypothesis_q == 2'd3);
    pass_half_q <= half_q;
    pass_hypothesis_q <= hypothesis_q;
    pass_base_q <= base_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_end_q <= '0;
      pass_valid_q <= 1'b0;
      final_pending_q <= 1'b0;
      final_outstanding_q <= 1'b0;
    end else if (clear) begin
      pass_end_q <= '0;
      pass_valid_q <= 1'b0;
      final_pending_q <= 1'b0;
      final_outstanding_q <= 1'b0;
    end else begin
      pass_end_q <= {pass_end_q[0], stage_q[5].pass_end};
      pass_valid_q <= (pass_end_q[1] & (~pass_last_q | result_free)) | (final_pending_q & result_free);
      if (pass_end_q[1] && pass_last_q && !result_free)
        final_pending_q <= 1'b1;
      else if (result_free)
        final_pending_q <= 1'b0;
      if (final_cycle)
        final_outstanding_q <= 1'b1;
      else if (pass_valid_q && pass_last_q)
        final_outstanding_q <= 1'b0;
    end
  end

  assign pass_valid = pass_valid_q;
  assign pass_first = pass_first_q;
  assign pass_last = pass_last_q;
  assign pass_half = pass_half_q;
  assign pass_hypothesis = pass_hypothesis_q;
  assign pass_base = pass_base_q;
  assign search_running = sequencer_active_q | final_outstanding_q;

  // PATTERN STORE PORT
  logic        store_men_q;
  logic        store_wen_q;
  logic        store_ren_q;
  logic  [7:0] store_addr_q;
  logic [31:0] store_din_q;
  logic [31:0] store_rdata;

  logic        hold_q;
  logic        search_read;
  logic        pattern_serve;
  logic        pattern_refuse;
  logic  [2:0] pattern_wait_q;    // read in flight, one bit per cycle
  logic        pattern_busy_q;
  logic        pattern_done_q;

  assign search_read = operation.read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      hold_q <= 1'b0;
    else
      hold_q <= pattern_hold | bist_en;
  end

  // A request arriving with a search start waits a cycle, so a write to the new set is refused.
  assign pattern_serve = pattern_request & ~pattern_busy_q & ~hold_q & ~search_read & ~start_now;
  assign pattern_refuse = pattern_write & search_running & (pattern_index[7] == set_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_men_q <= 1'b0;
      store_wen_q <= 1'b0;
      store_ren_q <= 1'b0;
    end else begin
      store_men_q <= search_read | (pattern_serve & ~pattern_refuse);
      store_wen_q <= ~search_read & pattern_serve & pattern_write & ~pattern_refuse;
      store_ren_q <= search_read | (pattern_serve & ~pattern_write);
    end
  end

  always_ff @(posedge clk) begin
    if (search_read)
      store_addr_q <= {set_q, hypothesis_q, cycle_q[6:2]};
    else if (pattern_serve)
      store_addr_q <= pattern_index;
  end

  logic store_din_clk;

  clock_gate u_store_din_clock_gate (
    .clk         (clk),
    .enable      (pattern_serve & pattern_write),
    .test_enable (test_enable),
    .gclk        (store_din_clk)
  );

  always_ff @(posedge store_din_clk) begin
    store_din_q <= pattern_wdata;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pattern_wait_q <= '0;
      pattern_busy_q <= 1'b0;
      pattern_done_q <= 1'b0;
      pattern_done <= 1'b0;
      pattern_refused <= 1'b0;
    end else begin
      pattern_wait_q <= {pattern_wait_q[1:0], pattern_serve & ~pattern_write};
      pattern_done <= (pattern_serve & pattern_write) | pattern_wait_q[2];
      pattern_refused <= pattern_serve & pattern_refuse;
      pattern_done_q <= pattern_done;
      if (pattern_serve)
        pattern_busy_q <= 1'b1;
      else if (pattern_done_q)
        pattern_busy_q <= 1'b0;
    end
  end

  logic pattern_rdata_clk;

  clock_gate u_pattern_rdata_clock_gate (
    .clk         (clk),
    .enable      (pattern_wait_q[2]),
    .test_enable (test_enable),
    .gclk        (pattern_rdata_clk)
  );

  always_ff @(posedge pattern_rdata_clk) begin
    pattern_rdata <= store_rdata;
  end

  sram_256x32 u_reference (
    .clk       (clk),
    .test_mode (test_mode),
    .men       (store_men_q),
    .wen       (store_wen_q),
    .ren       (store_ren_q),
    .addr      (store_addr_q),
    .din       (store_din_q),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .rdata     (store_rdata)
  );

  assign bist_rdata = store_rdata;

  // REFERENCE WORD AND SAMPLE
  logic [31:0] reference_word_q;
  logic  [7:0] reference_sample_q;
  logic        reference_clk;

  clock_gate u_reference_clock_gate (
    .clk         (clk),
    .enable      (stage_q[3].read),
    .test_enable (test_enable),
    .gclk        (reference_clk)
  );

  always_ff @(posedge reference_clk) begin
    reference_word_q <= store_rdata;
  end

  always_ff @(posedge clk) begin
    reference_sample_q <= reference_word_q[8*stage_q[4].select +: 8];
  end

  // PREFETCH FIFO
  logic [FIFO_DEPTH-1:0] [31:0] fifo_q;   // packed to keep the entries out of memory inference
  logic  [2:0] fifo_write_q;
  logic  [2:0] fifo_read_q;
  logic  [3:0] fifo_count_q;
  logic  [3:0] credit_q;        // words requested and not yet used
  logic [31:0] fifo_head;
  logic        fifo_push;
  logic        fifo_pop;
  logic        fetch_load;
  logic        preload_load;

  assign fifo_push = search_rvalid & ~search_rtag;
  assign fifo_pop = stage_q[5].shift & stage_q[5].pop;
  assign fifo_head = fifo_q[fifo_read_q];

  // One gate per entry, enabled by the write that targets it
  for (genvar k = 0; k < FIFO_DEPTH; k++) begin : g_fifo
    logic entry_clk;

    clock_gate u_entry_clock_gate (
      .clk         (clk),
      .enable      (fifo_push & (fifo_write_q == 3'(k))),
      .test_enable (test_enable),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      fifo_q[k] <= search_rdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write_q <= '0;
      fifo_read_q <= '0;
      fifo_count_q <= '0;
      credit_q <= '0;
    end else if (clear) begin
      fifo_write_q <= '0;
      fifo_read_q <= '0;
      fifo_count_q <= '0;
      credit_q <= '0;
    end else begin
      if (fifo_push)
        fifo_write_q <= fifo_write_q + 3'd1;
      if (fifo_pop)
        fifo_read_q <= fifo_read_q + 3'd1;
      fifo_count_q <= fifo_count_q + 4'(fifo_push) - 4'(fifo_pop);
      credit_q <= credit_q + 4'(fetch_load) - 4'(fifo_pop);
    end
  end

  // SAMPLE FETCH
  // Runs ahead of the sequencer through the prefetch credits, into the next search once the
  // current one is fully requested.
  logic       fetch_valid_q;
  logic       fetch_ahead_q;
  logic       fetch_half_q;
  logic [8:0] fetch_base_q;         // first word of the group's passes
  logic [1:0] fetch_hypothesis_q;
  logic [5:0] fetch_word_q;
  logic [1:0] fetch_issued_q;       // words requested for a search not yet started
  logic [8:0] fetch_address;
  logic       fetch_written;
  logic       fetch_end;
  logic       fetch_ready;
  logic       preload_ready;
  logic       request_free;

  logic [3:0] preload_issued_q;
  logic [3:0] preload_returned_q;
  logic       preload_window;

  assign fetch_address = fetch_base_q + 9'(fetch_word_q);
  assign fetch_written = (fetch_half_q != store_half) | next_ended
                       | ({3'b000, fetch_address} < store_words);
  assign fetch_end = (fetch_word_q == 6'd63) & (fetch_hypothesis_q == 2'd3) & (fetch_base_q == END_WORD);
  assign fetch_ready = fetch_valid_q & (credit_q != 4'(FIFO_DEPTH)) & (~fetch_ahead_q | fetch_written);

  // The shadow is free for the next search once the last pass of the last group has started.
  assign preload_window = ~sequencer_active_q
                        | (in_pass & last_group & (hypothesis_q == 2'd3) & (cycle_q >= 7'd8));
  assign preload_ready = preload_window & preload_ok & (preload_issued_q != 4'(PRELOAD_WORDS));

  assign request_free = ~search_valid | search_grant;
  assign fetch_load = request_free & fetch_ready;
  assign preload_load = request_free & ~fetch_ready & preload_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_valid <= 1'b0;
    end else if (clear) begin
      search_valid <= 1'b0;
    end else if (request_free) begin
      search_valid <= fetch_ready | preload_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_load) begin
      search_half <= fetch_half_q;
      search_tag <= 1'b0;
      search_addr <= fetch_address;
    end else if (preload_load) begin
      search_half <= next_half;
      search_tag <= 1'b1;
      search_addr <= 9'(preload_issued_q);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid_q <= 1'b0;
      fetch_ahead_q <= 1'b0;
      fetch_half_q <= 1'b0;
      fetch_base_q <= FIRST_WORD;
      fetch_hypothesis_q <= '0;
      fetch_word_q <= '0;
      fetch_issued_q <= '0;
    end else if (clear) begin
      fetch_valid_q <= 1'b0;
      fetch_ahead_q <= 1'b0;
      fetch_half_q <= 1'b0;
      fetch_base_q <= FIRST_WORD;
      fetch_hypothesis_q <= '0;
      fetch_word_q <= '0;
      fetch_issued_q <= '0;
    end else begin
      if (!fetch_valid_q && next_present && !search_start) begin
        fetch_valid_q <= 1'b1;
        fetch_ahead_q <= 1'b1;
        fetch_half_q <= next_half;
        fetch_base_q <= FIRST_WORD;
        fetch_hypothesis_q <= '0;
        fetch_word_q <= '0;
        fetch_issued_q <= '0;
      end else if (fetch_load) begin
        fetch_word_q <= fetch_word_q + 6'd1;
        if (fetch_word_q == 6'd63) begin
          fetch_hypothesis_q <= fetch_hypothesis_q + 2'd1;
          if (fetch_hypothesis_q == 2'd3)
            fetch_base_q <= fetch_base_q + 9'(LANES / 2);
        end
        if (fetch_end)
          fetch_valid_q <= 1'b0;
        if (fetch_ahead_q && fetch_issued_q != 2'd2)
          fetch_issued_q <= fetch_issued_q + 2'd1;
      end
      if (start_now)
        fetch_ahead_q <= 1'b0;
    end
  end

  assign primed = fetch_valid_q & fetch_ahead_q & (fetch_issued_q == 2'd2);

  // SHADOW PRELOAD
  logic        preload_valid_q;
  logic [31:0] preload_word_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      preload_issued_q <= '0;
      preload_returned_q <= '0;
      preload_valid_q <= 1'b0;
      preload_done_q <= 1'b0;
    end else if (clear || start_now) begin
      preload_issued_q <= '0;
      preload_returned_q <= '0;
      preload_valid_q <= 1'b0;
      preload_done_q <= 1'b0;
    end else begin
      if (preload_load)
        preload_issued_q <= preload_issued_q + 4'd1;
      preload_valid_q <= search_rvalid & search_rtag;
      if (preload_valid_q) begin
        preload_returned_q <= preload_returned_q + 4'd1;
        if (preload_returned_q == 4'(PRELOAD_WORDS - 1))
          preload_done_q <= 1'b1;
      end
    end
  end

  logic preload_word_clk;

  clock_gate u_preload_word_clock_gate (
    .clk         (clk),
    .enable      (search_rvalid & search_rtag),
    .test_enable (test_enable),
    .gclk        (preload_word_clk)
  );

  always_ff @(posedge preload_word_clk) begin
    preload_word_q <= search_rdata;
  end

  // REPEATERS
  // Each group of four lanes takes the broadcast from its own register. The delay-line input
  // and the preload word pass through group 0's register, so every lane sees one timing.
  logic [REPEATERS-1:0]       broadcast_shift_q;
  logic [REPEATERS-1:0]       broadcast_restore_q;
  logic [REPEATERS-1:0]       broadcast_copy_q;
  logic [REPEATERS-1:0]       broadcast_product_q;
  logic [REPEATERS-1:0]       broadcast_first_q;
  logic [REPEATERS-1:0] [7:0] broadcast_reference_q;
  logic                [15:0] broadcast_sample_q;
  logic                [31:0] broadcast_preload_word_q;
  logic                [15:0] fifo_sample;

  assign fifo_sample = stage_q[5].high ? fifo_head[31:16] : fifo_head[15:0];

  for (genvar k = 0; k < REPEATERS; k++) begin : g_repeater
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        broadcast_shift_q[k] <= 1'b0;
        broadcast_restore_q[k] <= 1'b0;
        broadcast_copy_q[k] <= 1'b0;
        broadcast_product_q[k] <= 1'b0;
        broadcast_first_q[k] <= 1'b0;
      end else if (clear) begin
        broadcast_shift_q[k] <= 1'b0;
        broadcast_restore_q[k] <= 1'b0;
        broadcast_copy_q[k] <= 1'b0;
        broadcast_product_q[k] <= 1'b0;
        broadcast_first_q[k] <= 1'b0;
      end else begin
        broadcast_shift_q[k] <= stage_q[5].shift;
        broadcast_restore_q[k] <= stage_q[5].restore;
        broadcast_copy_q[k] <= stage_q[5].copy & ~preload_valid_q;   // a preload wins
        broadcast_product_q[k] <= stage_q[5].product;
        broadcast_first_q[k] <= stage_q[5].first;
      end
    end

    always_ff @(posedge clk) begin
      broadcast_reference_q[k] <= reference_sample_q;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_q[5].shift)
      broadcast_sample_q <= fifo_sample;
  end

  logic broadcast_preload_clk;

  clock_gate u_broadcast_preload_clock_gate (
    .clk         (clk),
    .enable      (preload_valid_q),
    .test_enable (test_enable),
    .gclk        (broadcast_preload_clk)
  );

  always_ff @(posedge broadcast_preload_clk) begin
    broadcast_preload_word_q <= preload_word_q;
  end

  // LANE CLOCK
  logic lane_enable_q;
  logic lane_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      lane_enable_q <= 1'b0;
    else
      lane_enable_q <= stage_q[5].shift | stage_q[5].restore | stage_q[5].copy | stage_q[5].product
                     | preload_valid_q | broadcast_product_q[0];
  end

  clock_gate u_lane_clock_gate (
    .clk         (clk),
    .enable      (lane_enable_q),
    .test_enable (test_enable),
    .gclk        (lane_clk)
  );

  // SHADOW CLOCK
  // Enabled for a preload or a copy in the repeaters' cycle, registered a cycle early
  logic shadow_enable_q;
  logic shadow_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      shadow_enable_q <= 1'b0;
    else if (clear)
      shadow_enable_q <= 1'b0;
    else
      shadow_enable_q <= stage_q[5].copy | preload_valid_q;
  end

  clock_gate u_shadow_clock_gate (
    .clk         (clk),
    .enable      (shadow_enable_q),
    .test_enable (test_enable),
    .gclk        (shadow_clk)
  );

  // LANES
  // New samples enter at lane 0, next to the search bus, and move up the array, so lane i
  // holds position base + LANES - 1 - i.
  logic [LANES-1:0] [15:0] delay_out;
  logic [LANES-1:0] [15:0] shadow_out;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic [15:0] delay_in;
    logic [15:0] shadow_in;

    if (i == 0) begin : g_head
      assign delay_in = broadcast_sample_q;
      assign shadow_in = broadcast_preload_word_q[31:16];
    end else if (i == 1) begin : g_second
      assign delay_in = delay_out[0];
      assign shadow_in = broadcast_preload_word_q[15:0];
    end else begin : g_body
      assign delay_in = delay_out[i-1];
      assign shadow_in = shadow_out[i-2];
    end

    corr_lane u_lane (
      .clk           (lane_clk),
      .shadow_clk    (shadow_clk),
      .delay_in      (delay_in),
      .shadow_in     (shadow_in),
      .reference     (broadcast_reference_q[i/4]),
      .shift         (broadcast_shift_q[i/4]),
      .restore       (broadcast_restore_q[i/4]),
      .copy          (broadcast_copy_q[i/4]),
      .product_valid (broadcast_product_q[i/4]),
      .first         (broadcast_first_q[i/4]),
      .delay_out     (delay_out[i]),
      .shadow_out    (shadow_out[i]),
      .acc_i         (acc_i[LANES-1-i]),
      .acc_q         (acc_q[LANES-1-i])
    );
  end

  // BUSY
  assign busy = search_running | search_valid | (credit_q != 4'd0) | (fifo_count_q != 4'd0)
              | (preload_issued_q != preload_returned_q) | preload_valid_q | lane_enable_q
              | (pass_end_q != 2'd0) | pass_valid_q | pattern_busy_q;

  // CHECKS
  a_fifo_not_empty: assert property (
    @(posedge clk) disable iff (!rst_n || test_mode) fifo_pop |-> fifo_count_q != 4'd0
  );

  a_fifo_not_full: assert property (
    @(posedge clk) disable iff (!rst_n || test_mode) fifo_push |-> fifo_count_q != 4'(FIFO_DEPTH)
  );

endmodule
