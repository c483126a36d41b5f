// Sample buffer: eight bank macros, their port registers, read returns and the refinement feed.
module sample_buffer (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 clear,
  input  logic                 test_mode,
  input  logic                 test_enable,

  // input writes
  input  logic                 write_valid,
  input  logic           [2:0] write_bank,
  input  logic           [8:0] write_addr,
  input  logic          [31:0] write_data,
  input  logic                 store_half,     // half of the latest capture
  input  logic          [11:0] store_words,    // its words written so far

  // search reads, first bank of a half
  input  logic                 search_valid,
  input  logic                 search_half,
  input  logic                 search_tag,
  input  logic           [8:0] search_addr,
  output logic                 search_grant,
  output logic                 search_rvalid,
  output logic                 search_rtag,
  output logic          [31:0] search_rdata,

  // refinement feed
  input  logic                 feed_start,
  input  logic                 feed_half,
  input  logic           [8:0] feed_position,
  input  logic                 feed_go,
  input  logic                 feed_cancel,
  input  logic                 feed_ended,
  input  logic          [11:0] feed_last,      // last sample of the capture, once ended
  output logic                 feed_busy,
  output logic                 sample_valid,
  output logic          [15:0] sample_data,
  output logic                 sample_last,
  input  logic                 sample_ready,

  // BIST
  input  logic                 bist_en,
  input  logic           [7:0] bist_men,
  input  logic           [7:0] bist_wen,
  input  logic           [7:0] bist_ren,
  input  logic           [8:0] bist_addr,
  input  logic          [31:0] bist_din,
  output logic [7:0]    [31:0] bist_rdata
);

  localparam int FEED_DEPTH = 4;

  // FEED REQUESTS
  logic        feed_active_q;
  logic        feed_go_q;
  logic        feed_half_q;
  logic        request_valid_q;
  logic [10:0] request_word_q;
  logic [11:0] next_word_q;
  logic  [2:0] credit_q;
  logic        request_grant;
  logic        next_written;
  logic        next_in_capture;
  logic        issue;
  logic  [2:0] request_bank;
  logic        feed_pop;
  logic        feed_done;

  assign request_bank = {feed_half_q, request_word_q[10:9]};
  assign next_written = (feed_half_q != store_half) | feed_ended | (next_word_q < store_words);
  assign next_in_capture = ~feed_ended | (next_word_q <= {1'b0, feed_last[11:1]});
  assign issue = feed_active_q & (credit_q != 3'(FEED_DEPTH)) & next_written & next_in_capture
               & (next_word_q != 12'd2048);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feed_active_q <= 1'b0;
      feed_go_q <= 1'b0;
      request_valid_q <= 1'b0;
      credit_q <= '0;
    end else if (clear || feed_cancel || feed_done) begin
      feed_active_q <= 1'b0;
      feed_go_q <= 1'b0;
      request_valid_q <= 1'b0;
      credit_q <= '0;
    end else if (feed_start) begin
      feed_active_q <= 1'b1;
      request_valid_q <= 1'b1;
      credit_q <= 3'd1;
    end else begin
      if (feed_go)
        feed_go_q <= 1'b1;
      if (!request_valid_q || request_grant)
        request_valid_q <= issue;
      credit_q <= credit_q + 3'(issue && (!request_valid_q || request_grant)) - 3'(feed_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (feed_start) begin
      feed_half_q <= feed_half;
      request_word_q <= {3'b000, feed_position[8:1]};
      next_word_q <= {4'b0000, feed_position[8:1]} + 12'd1;
    end else if (issue && (!request_valid_q || request_grant)) begin
      request_word_q <= next_word_q[10:0];
      next_word_q <= next_word_q + 12'd1;
    end
  end

  // BANK PORTS
  // The input write takes the bank first, and a read on the same bank waits a cycle.
  logic [7:0]        write_hit;
  logic [7:0]        search_hit;
  logic [7:0]        refine_hit;
  logic [7:0]        port_hit;
  logic [7:0]        port_clk;
  logic [7:0]        men_q;
  logic [7:0]        wen_q;
  logic [7:0]        ren_q;
  logic [7:0] [8:0]  addr_q;
  logic [7:0] [31:0] din_q;
  logic [7:0] [31:0] rdata;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    assign write_hit[b] = write_valid & (write_bank == 3'(b));
    assign search_hit[b] = search_valid & ({search_half, 2'b00} == 3'(b));
    assign refine_hit[b] = request_valid_q & (request_bank == 3'(b));
    assign port_hit[b] = write_hit[b] | search_hit[b] | refine_hit[b];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        men_q[b] <= 1'b0;
        wen_q[b] <= 1'b0;
        ren_q[b] <= 1'b0;
      end else if (clear) begin
        men_q[b] <= 1'b0;
        wen_q[b] <= 1'b0;
        ren_q[b] <= 1'b0;
      end else begin
        men_q[b] <= port_hit[b];
        wen_q[b] <= write_hit[b];
        ren_q[b] <= ~write_hit[b] & (search_hit[b] | refine_hit[b]);
      end
    end

    // One gate for the address and write data, since the address alone is too few registers
    // for a clock tree branch of its own.
    clock_gate u_port_gate (
      .clk         (clk),
      .enable      (port_hit[b]),
      .test_enable (test_enable),
      .gclk        (port_clk[b])
    );

    always_ff @(posedge port_clk[b]) begin
      if (write_hit[b])
        addr_q[b] <= write_addr;
      else if (search_hit[b])
        addr_q[b] <= search_addr;
      else
        addr_q[b] <= request_word_q[8:0];
      if (write_hit[b])
        din_q[b] <= write_data;
    end

    sram_512x32 u_sram (
      .clk         (clk),
      .test_mode   (test_mode),
      .test_enable (test_enable),
      .men         (men_q[b]),
      .wen         (wen_q[b]),
      .ren         (ren_q[b]),
      .addr        (addr_q[b]),
      .din         (din_q[b]),
      .bist_en     (bist_en),
      .bist_men    (bist_men[b]),
      .bist_wen    (bist_wen[b]),
      .bist_ren    (bist_ren[b]),
      .bist_addr   (bist_addr),
      .bist_din    (bist_din),
      .rdata       (rdata[b])
    );

    assign bist_rdata[b] = rdata[b];
  end

  assign search_grant = search_valid & ~write_hit[{search_half, 2'b00}];
  assign request_grant = request_valid_q & ~write_hit[request_bank] & ~search_hit[request_bank];

  // READ RETURNS
  // Data reaches the capture registers two cycles after the port registers are loaded.
  logic [3:1]       search_wait_q;
  logic [3:1]       search_wait_tag_q;
  logic [3:1]       search_wait_half_q;
  logic [3:1]       refine_wait_q;
  logic [3:1] [2:0] refine_wait_bank_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_wait_q <= '0;
      refine_wait_q <= '0;
      search_rvalid <= 1'b0;
    end else if (clear) begin
      search_wait_q <= '0;
      refine_wait_q <= '0;
      search_rvalid <= 1'b0;
    end else begin
      search_wait_q <= {search_wait_q[2:1], search_grant};
      search_rvalid <= search_wait_q[3];
      if (feed_cancel)
        refine_wait_q <= '0;
      else
        refine_wait_q <= {refine_wait_q[2:1], request_grant & feed_active_q};
    end
  end

  always_ff @(posedge clk) begin
    search_wait_tag_q <= {search_wait_tag_q[2:1], search_tag};
    search_wait_half_q <= {search_wait_half_q[2:1], search_half};
    refine_wait_bank_q <= {refine_wait_bank_q[2:1], request_bank};
  end

  logic search_return_clk;

  clock_gate u_search_return_gate (
    .clk         (clk),
    .enable      (search_wait_q[3]),
    .test_enable (test_enable),
    .gclk        (search_return_clk)
  );

  always_ff @(posedge search_return_clk) begin
    search_rtag <= search_wait_tag_q[3];
    search_rdata <= search_wait_half_q[3] ? rdata[4] : rdata[0];
  end

  // FEED QUEUE
  logic [FEED_DEPTH-1:0] [31:0] queue_q;
  logic  [1:0] queue_write_q;
  logic  [1:0] queue_read_q;
  logic  [2:0] queue_count_q;
  logic        queue_push;
  logic [31:0] queue_head;
  logic [11:0] index_q;          // sample of the capture sent next
  logic        emit;
  logic        emit_last;

  assign queue_push = refine_wait_q[3] & ~feed_cancel;
  assign queue_head = queue_q[queue_read_q];
  assign emit = feed_go_q & (queue_count_q != 3'd0) & (~sample_valid | sample_ready);
  assign emit_last = feed_ended & (index_q == feed_last);
  assign feed_pop = emit & (index_q[0] | emit_last);
  assign feed_done = emit & emit_last;

  // One gate per entry
  for (genvar k = 0; k < FEED_DEPTH; k++) begin : g_entry
    logic entry_load;
    logic entry_clk;

    assign entry_load = queue_push & (queue_write_q == 2'(k));

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (test_enable),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      queue_q[k] <= rdata[refine_wait_bank_q[3]];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write_q <= '0;
      queue_read_q <= '0;
      queue_count_q <= '0;
    end else if (clear || feed_cancel || feed_start) begin
      queue_write_q <= '0;
      queue_read_q <= '0;
      queue_count_q <= '0;
    end else begin
      if (queue_push)
        queue_write_q <= queue_write_q + 2'd1;
      if (feed_pop)
        queue_read_q <= queue_read_q + 2'd1;
      queue_count_q <= queue_count_q + 3'(queue_push) - 3'(feed_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (feed_start)
      index_q <= {3'b000, feed_position};
    else if (emit)
      index_q <= index_q + 12'd1;
  end

  // SAMPLE OUTPUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sample_valid <= 1'b0;
    else if (clear || feed_cancel)
      sample_valid <= 1'b0;
    else if (emit)
      sample_valid <= 1'b1;
    else if (sample_ready)
      sample_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      sample_data <= index_q[0] ? queue_head[31:16] : queue_head[15:0];
      sample_last <= emit_last;
    end
  end

  assign feed_busy = feed_active_q | request_valid_q | (refine_wait_q != 3'd0) | sample_valid
                   | (queue_count_q != 3'd0);

  // CHECKS
  a_one_reader: assert property (
    @(posedge clk) disable iff (!rst_n || test_mode) (search_hit & refine_hit) == 8'd0
  );

  a_queue_not_full: assert property (
    @(posedge clk) disable iff (!rst_n || test_mode) queue_push |-> queue_count_q != 3'(FEED_DEPTH)
  );

endmodule
