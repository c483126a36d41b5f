`timescale 1ns/1ps

module bsync_tb;

  // LIMITS AND CODES

  localparam int MAX_SAMPLES = 32768;
  localparam int MAX_WORDS = 4096;
  localparam int MAX_CAPTURES = 16;
  localparam int MAX_ORDINALS = 64;
  localparam int CAPTURE_SAMPLES = 4096;
  localparam int SEARCH_LAST_SAMPLE = 639;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  // With the block idle, a sample taken this many cycles after sample 639, plus
  // the search, is written in the cycle in which the first refinement read asks
  // for its bank. +first_read_lead=N replaces it.
  localparam int FIRST_READ_WRITE_LEAD = 15;

  // Odd, so it completes a word, and in bank 0 beyond sample 639
  localparam int FIRST_READ_WAIT_SAMPLE = 1001;

  // LANES cannot be seen at the ports, so the lower bounds on search time use
  // the shortest search that any allowed lane count gives (24 lanes).
  localparam int SEARCH_MIN_CYCLES = 11264;

  // The first header of a run with a detection leaves at most this many cycles
  // after sample 639 is taken, or one cycle more after the last sample of a
  // capture of fewer than 639 samples. The limit is the one at 16 lanes, the
  // largest of 16, 20 and 24 lanes, and +header_limit=N replaces it.
  localparam int HEADER_LATENCY_LIMIT = 16455;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_THRESHOLD = 8'h03;
  localparam logic [7:0] REG_LOOP = 8'h04;
  localparam logic [7:0] REG_PATTERN_INDEX = 8'h05;
  localparam logic [7:0] REG_PATTERN_DATA = 8'h06;

  localparam logic [31:0] ID_VALUE = 32'h4253_5902;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_0001;
  localparam logic [31:0] THRESHOLD_RESET = 32'h0000_0028;
  localparam logic [31:0] LOOP_RESET = 32'h0000_0801;
  localparam logic [31:0] IDCODE_VALUE = 32'h1B5C_1001;
  localparam logic [31:0] STATUS_HELD = 32'h0000_0010;

  localparam int STATUS_DONE = 0;
  localparam int STATUS_REFUSED = 1;
  localparam int STATUS_NO_REGISTER = 2;
  localparam int STATUS_NOT_READY = 3;
  localparam int STATUS_ANY = -1;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST = 4'b1000;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [3:0] IR_UNUSED = 4'b0110;
  localparam int MBIST_BITS = 13;

  localparam int RING_TIMEOUT = 200;           // ring_clk cycles for a response
  localparam int MBIST_POLL_CYCLES = 1200;     // core_clk cycles between status scans
  localparam int MBIST_TIMEOUT_CYCLES = 120000;

  // PORTS

  logic core_clk;
  logic core_rst_n;
  logic [15:0] s_axis_tdata;
  logic s_axis_tvalid;
  logic s_axis_tlast;
  wire s_axis_tready;
  wire [31:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire m_axis_tuser;
  logic m_axis_tready;
  logic ring_clk;
  logic ring_rst_n;
  logic [7:0] ring_in_data;
  logic ring_in_valid;
  wire [7:0] ring_out_data;
  wire ring_out_valid;
  logic test_clk;
  logic tap_trst_n;
  logic tap_tms;
  logic tap_tdi;
  wire tap_tdo;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  bsync dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tready(m_axis_tready),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .test_clk(test_clk),
    .tap_trst_n(tap_trst_n),
    .tap_tms(tap_tms),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CLOCKS

  real core_period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 8.51;
    core_clk = 1'b0;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  // The slow clocks start off the core grid so that no edges of two
  // asynchronous domains coincide at the start.
  initial begin
    ring_clk = 1'b0;
    #7.0;
    forever #20.0 ring_clk = ~ring_clk;
  end

  initial begin
    test_clk = 1'b0;
    #11.0;
    forever #25.0 test_clk = ~test_clk;
  end

  // CASE DATA

  logic [19:0] sample_words [MAX_SAMPLES];     // {tlast, tdata}
  logic [35:0] expected_words [MAX_WORDS];     // {tuser, tlast, tdata}
  logic [31:0] count_words [MAX_CAPTURES + 3];
  logic [31:0] pattern_set0 [128];
  logic [31:0] pattern_set1 [128];
  logic [7:0] capture_threshold [MAX_CAPTURES];
  logic [15:0] capture_loop [MAX_CAPTURES];

  string test_name;
  int sample_total;
  int word_total;
  int capture_total;
  int capture_length [MAX_CAPTURES];
  int capture_offset [MAX_CAPTURES];
  int packet_offset [MAX_CAPTURES];
  int packet_length [MAX_CAPTURES];

  // RESULT STATE

  int errors;
  int max_errors;
  bit trace;
  bit lockstep;                                // leave out the steps that release 2.0 fails
  bit finished;
  longint cycle;
  int cycle_limit;

  function automatic void flag(string message);
    if (finished)
      return;
    errors++;
    if (errors <= max_errors)
      $display("ERROR %0.1f ns, core cycle %0d: %s", $realtime, cycle, message);
  endfunction

  task automatic fatal(string message);
    flag(message);
    end_run();
  endtask

  // INPUT DRIVER STATE

  typedef struct {
    int capture;
    int interval;
  } send_t;

  send_t send_queue [$];
  int input_capture;           // capture being sent, -1 when idle
  int input_sample;            // next sample of that capture
  int input_interval;
  int input_gap;               // core cycles since the last accepted sample
  bit input_taken;
  bit input_flush;
  bit input_hold_check;        // no new capture may be accepted
  int input_pause_sample;      // sample held back until the run lets it go, -1 for none
  longint input_pause_until;   // or until this edge, at which it is taken
  bit clear_at_capture;        // a datapath clear comes before the next capture

  // CAPTURE AND PACKET STATE

  // Every packet is compared word by word with the capture's expected words,
  // the header's sequence number taken from the count kept here. A core reset
  // or the end of an MBIST restarts that count at 0 and drops the captures
  // still outstanding. A packet cut by a core reset is compared as far as it
  // came out, and the next word must be a header.

  typedef struct {
    int capture;
    int seq;
    int ordinal;
  } packet_t;

  packet_t packet_queue [$];
  packet_t current_packet;
  bit packet_open;
  int word_index;
  logic [31:0] last_decision;  // decision word of the open packet that arrived last
  int seq_next;
  int ordinal_next;
  int current_ordinal;
  bit capture_open;

  // Per capture since the last datapath clear, in arrival order. The bounds
  // follow the search start rule and one refinement read per cycle at most.
  longint ready_cycle [MAX_ORDINALS];
  longint stored_end_cycle [MAX_ORDINALS];
  longint search_end_bound [MAX_ORDINALS];
  longint free_bound [MAX_ORDINALS];

  // STATISTICS

  int starts_total;
  int samples_in_capture;
  int headers_total;
  int packets_done;
  int words_checked;
  longint accepted_total;
  longint first_accept_cycle;
  longint last_accept_cycle;
  longint last_header_cycle;
  longint longest_header_interval;
  longint first_sample_wait;
  longint longest_first_sample_wait;
  longint first_header_latency;
  int first_header_sample;     // sample that starts the count
  int header_limit;
  int lanes;                   // LANES of the design under test, from +lanes=N
  int search_cycles;
  int first_read_lead;
  real overlap_start_ns;
  real overlap_end_ns;

  // OUTPUT READY DRIVER

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALL = 2;

  int ready_mode;
  logic [31:0] random_state;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  always @(negedge core_clk) begin
    case (ready_mode)
      READY_RANDOM: m_axis_tready = next_random() % 8 < 5;
      READY_STALL: m_axis_tready = 1'b0;
      default: m_axis_tready = 1'b1;
    endcase
  end

  // SAMPLE DRIVER

  always @(negedge core_clk) begin
    send_t entry;
    logic [19:0] word;
    if (input_flush && !core_rst_n) begin
      send_queue.delete();
      input_capture = -1;
      input_gap = CAPTURE_SAMPLES;
      input_taken = 1'b0;
      input_flush = 1'b0;
      s_axis_tvalid = 1'b0;
      s_axis_tdata = '0;
      s_axis_tlast = 1'b0;
    end else if (!s_axis_tvalid || input_taken) begin
      input_taken = 1'b0;
      s_axis_tvalid = 1'b0;
      s_axis_tdata = '0;
      s_axis_tlast = 1'b0;
      if (input_capture < 0 && send_queue.size() > 0) begin
        entry = send_queue.pop_front();
        input_capture = entry.capture;
        input_interval = entry.interval;
        input_sample = 0;
      end
      if (input_capture >= 0 && input_gap + 1 >= input_interval
          && (input_sample != input_pause_sample || cycle + 1 >= input_pause_until)) begin
        word = sample_words[capture_offset[input_capture] + input_sample];
        s_axis_tvalid = 1'b1;
        s_axis_tdata = word[15:0];
        s_axis_tlast = word[16];
      end
    end
  end

  // CORE MONITOR

  bit core_reset_cleared;
  bit after_core_release;
  bit in_pending;
  logic [16:0] in_held;
  bit out_pending;
  logic [33:0] out_held;

  // INPUT HELD FLAG
  // STATUS[4] as the ports show it. The flag takes holds from the third core edge after
  // core_rst_n rises, the first after the reset synchronizer has let the core go. A read's
  // bit is known when the first hold since the last clear came before the read was sent, or
  // when every hold came before the last clear was sent.
  int core_edges;              // core edges since core_rst_n rose, up to 3
  longint held_first;          // first hold after the last clear's response, -1 for none
  longint held_last;           // last hold since the core reset, -1 for none
  longint clear_sent;          // cycle at which the last clearing write was sent
  int held_reads;
  int held_known;

  function automatic void clear_datapath();
    packet_queue.delete();
    packet_open = 1'b0;
    capture_open = 1'b0;
    seq_next = 0;
    ordinal_next = 0;
  endfunction

  function automatic int stored_length(int capture);
    return capture_length[capture] < CAPTURE_SAMPLES ? capture_length[capture] : CAPTURE_SAMPLES;
  endfunction

  function automatic bit expected_detected(int capture);
    return expected_words[packet_offset[capture]][0];
  endfunction

  function automatic int expected_position(int capture);
    return int'(expected_words[packet_offset[capture]][12:4]);
  endfunction

  function automatic void accept_sample();
    int ordinal;
    int stored;
    longint start;
    if (accepted_total == 0)
      first_accept_cycle = cycle;
    last_accept_cycle = cycle;
    accepted_total++;
    input_taken = 1'b1;

    // first sample of a capture
    if (input_sample == 0) begin
      if (clear_at_capture)
        clear_datapath();
      clear_at_capture = 1'b0;
      if (input_hold_check)
        flag($sformatf("capture %0d accepted while new captures must be held", input_capture));
      if (first_sample_wait > longest_first_sample_wait)
        longest_first_sample_wait = first_sample_wait;
      ordinal = ordinal_next;
      ordinal_next++;
      // the half of the capture two earlier must be free by now
      if (ordinal >= 2 && cycle < free_bound[ordinal - 2])
        flag($sformatf("capture %0d entered its half at cycle %0d, before the capture two earlier could have freed it (cycle %0d)",
                       input_capture, cycle, free_bound[ordinal - 2]));
      packet_queue.push_back('{capture: input_capture, seq: seq_next, ordinal: ordinal});
      seq_next = (seq_next + 1) % 256;
      ready_cycle[ordinal] = -1;
      stored_end_cycle[ordinal] = -1;
      current_ordinal = ordinal;
      capture_open = 1'b1;
      starts_total++;
      if (trace)
        $display("%0d: capture %0d starts, sequence %0d", cycle, input_capture, packet_queue[$].seq);
    end

    // search start bound
    stored = stored_length(input_capture);
    if (input_sample == (stored - 1 < SEARCH_LAST_SAMPLE ? stored - 1 : SEARCH_LAST_SAMPLE)) begin
      ready_cycle[current_ordinal] = cycle;
      start = cycle;
      if (current_ordinal > 0 && search_end_bound[current_ordinal - 1] > start)
        start = search_end_bound[current_ordinal - 1];
      search_end_bound[current_ordinal] = start + SEARCH_MIN_CYCLES;
      free_bound[current_ordinal] = search_end_bound[current_ordinal];
      if (expected_detected(input_capture))
        free_bound[current_ordinal] += stored - expected_position(input_capture);
    end

    // An overlong capture ends at its last stored sample.
    if (input_sample == stored - 1)
      stored_end_cycle[current_ordinal] = cycle;

    input_sample++;
    samples_in_capture = input_sample;
    if (s_axis_tlast) begin
      if (trace)
        $display("%0d: capture %0d ends after %0d samples", cycle, input_capture, input_sample);
      capture_open = 1'b0;
      input_capture = -1;
    end
  endfunction

  function automatic void receive_word();
    logic [33:0] got;
    logic [33:0] expected;
    int capture;
    int limit;
    got = {m_axis_tuser, m_axis_tlast, m_axis_tdata};

    // header opens a packet
    if (m_axis_tuser) begin
      if (packet_open)
        flag($sformatf("header %09h arrived before the trailer of capture %0d", got, current_packet.capture));
      packet_open = 1'b0;
      if (packet_queue.size() == 0) begin
        flag($sformatf("header %09h with no capture outstanding", got));
        return;
      end
      current_packet = packet_queue.pop_front();
      packet_open = 1'b1;
      word_index = 0;
      headers_total++;
      if (trace)
        $display("%0d: header %08h of capture %0d", cycle, m_axis_tdata, current_packet.capture);
      if (headers_total > 1 && cycle - last_header_cycle > longest_header_interval)
        longest_header_interval = cycle - last_header_cycle;
      last_header_cycle = cycle;
      if (headers_total == 1 && ready_cycle[current_packet.ordinal] >= 0) begin
        first_header_latency = cycle - ready_cycle[current_packet.ordinal];
        first_header_sample = SEARCH_LAST_SAMPLE;
        limit = header_limit;

        // A capture of fewer than 639 samples starts its search a cycle after its last write.
        if (stored_length(current_packet.capture) - 1 < SEARCH_LAST_SAMPLE) begin
          first_header_sample = stored_length(current_packet.capture) - 1;
          if (stored_length(current_packet.capture) < SEARCH_LAST_SAMPLE)
            limit++;
        end
        if (got[0] && first_header_latency > limit)
          flag($sformatf("header of capture %0d %0d cycles after sample %0d, limit %0d",
                         current_packet.capture, first_header_latency, first_header_sample, limit));
      end
      if (headers_total == 3)
        overlap_start_ns = $realtime;
      if (ready_cycle[current_packet.ordinal] < 0 || cycle < search_end_bound[current_packet.ordinal])
        flag($sformatf("header of capture %0d at cycle %0d, before its search can have ended",
                       current_packet.capture, cycle));
      if (!got[0] && stored_end_cycle[current_packet.ordinal] < 0)
        flag($sformatf("header without detection for capture %0d before its last stored sample", current_packet.capture));
    end else if (!packet_open) begin
      flag($sformatf("word %09h outside a packet", got));
      return;
    end

    // compare
    capture = current_packet.capture;
    if (word_index >= packet_length[capture]) begin
      flag($sformatf("capture %0d: word %0d (%09h) past the expected %0d words",
                     capture, word_index, got, packet_length[capture]));
    end else begin
      expected = expected_words[packet_offset[capture] + word_index][33:0];
      if (word_index == 0)
        expected[23:16] = current_packet.seq[7:0];
      if (got !== expected)
        flag($sformatf("capture %0d word %0d: expected %09h got %09h", capture, word_index, expected, got));
    end
    word_index++;
    words_checked++;
    if (!m_axis_tuser && !m_axis_tlast)
      last_decision = m_axis_tdata;

    // trailer closes it
    if (m_axis_tlast) begin
      if (trace)
        $display("%0d: trailer %08h of capture %0d", cycle, m_axis_tdata, capture);
      if (!m_axis_tuser && word_index > 2 && m_axis_tdata[12:9] != 4'd0
          && last_decision >> (2 * int'(m_axis_tdata[12:9])) !== 32'h0)
        flag($sformatf("capture %0d: last decision word %08h is not 0 past its %0d symbols",
                       capture, last_decision, m_axis_tdata[12:9]));
      if (word_index != packet_length[capture])
        flag($sformatf("capture %0d: packet of %0d words, expected %0d", capture, word_index, packet_length[capture]));
      packet_open = 1'b0;
      packets_done++;
      if (headers_total == 3)
        overlap_end_ns = $realtime;
    end
  endfunction

  always @(posedge core_clk) begin
    cycle++;
    if (!finished && cycle_limit > 0 && cycle > cycle_limit)
      fatal($sformatf("watchdog: run %s exceeded %0d core cycles", test_name, cycle_limit));

    if (input_capture >= 0 && !(s_axis_tvalid && s_axis_tready) && input_gap < 1000000)
      input_gap++;

    // Outputs are judged from the third edge on, after the reset has acted
    // on a netlist that starts from a random state.
    if (!core_rst_n) begin
      if (cycle > 2 && s_axis_tready)
        flag("s_axis_tready high during core reset");
      if (cycle > 2 && s_axis_tvalid && s_axis_tready)
        flag("sample accepted during core reset");
      if (cycle > 2 && m_axis_tvalid)
        flag("m_axis_tvalid high during core reset");
      if (!core_reset_cleared)
        clear_datapath();
      core_reset_cleared = 1'b1;
      after_core_release = 1'b1;
      core_edges = 0;
      held_first = -1;
      held_last = -1;
      in_pending = 1'b0;
      out_pending = 1'b0;
    end else begin
      core_reset_cleared = 1'b0;
      if (after_core_release && s_axis_tready)
        flag("s_axis_tready high in the first cycle after core reset");
      after_core_release = 1'b0;

      // AXI4-Stream rules, input and output
      if (in_pending && (!s_axis_tvalid || {s_axis_tlast, s_axis_tdata} !== in_held))
        flag("sample input changed while waiting for s_axis_tready");
      if (out_pending && !m_axis_tvalid)
        flag("m_axis_tvalid fell without a transfer");
      else if (out_pending && {m_axis_tuser, m_axis_tlast, m_axis_tdata} !== out_held)
        flag("output word changed while waiting for m_axis_tready");
      if (m_axis_tvalid && !out_pending && $isunknown({m_axis_tuser, m_axis_tlast, m_axis_tdata}))
        flag($sformatf("output word %09h with unknown bits", {m_axis_tuser, m_axis_tlast, m_axis_tdata}));
      in_pending = s_axis_tvalid && !s_axis_tready;
      in_held = {s_axis_tlast, s_axis_tdata};
      out_pending = m_axis_tvalid && !m_axis_tready;
      out_held = {m_axis_tuser, m_axis_tlast, m_axis_tdata};

      // sample input
      if (core_edges < 3)
        core_edges++;
      if (core_edges == 3 && s_axis_tvalid && !s_axis_tready) begin
        if (held_first < 0)
          held_first = cycle;
        held_last = cycle;
      end
      if (s_axis_tvalid && !s_axis_tready) begin
        if (capture_open)
          flag($sformatf("open capture %0d stalled at sample %0d", input_capture, input_sample));
        if (input_sample == 0)
          first_sample_wait++;
      end
      if (s_axis_tvalid && s_axis_tready) begin
        accept_sample();
        input_gap = 0;
        first_sample_wait = 0;
      end

      // output stream
      if (m_axis_tvalid && m_axis_tready)
        receive_word();
    end

    if (!finished && errors >= max_errors)
      end_run();
  end

  // RING MONITOR

  typedef struct {
    int length;
    logic [127:0] data;
  } ring_packet_t;

  ring_packet_t ring_rx_queue [$];
  int ring_rx_length;
  logic [127:0] ring_rx_data;
  int ring_edges;

  always @(posedge ring_clk) begin
    if (ring_edges < 3)
      ring_edges++;
    if (!ring_rst_n) begin
      if (ring_edges > 2 && ring_out_valid)
        flag("ring_out_valid high during ring reset");
      ring_rx_length = 0;
      ring_rx_data = '0;
    end else if (ring_out_valid) begin
      if (ring_rx_length < 16)
        ring_rx_data[8 * ring_rx_length +: 8] = ring_out_data;
      ring_rx_length++;
    end else if (ring_rx_length > 0) begin
      ring_rx_queue.push_back('{length: ring_rx_length, data: ring_rx_data});
      ring_rx_length = 0;
      ring_rx_data = '0;
    end
  end

  // RING HOST

  function automatic logic [55:0] request_bytes(logic [7:0] hop, bit write, logic [7:0] address, logic [31:0] data);
    return {data, address, 7'b0, write, hop};
  endfunction

  // The first byte goes out at once when aligned is set, so a caller that is
  // already at a falling edge can place a packet in a given cycle.
  task automatic ring_send(logic [55:0] bytes, int length, bit aligned);
    for (int i = 0; i < length; i++) begin
      if (i > 0 || !aligned)
        @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = bytes[8 * i +: 8];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  task automatic ring_receive(int timeout, output bit got, output ring_packet_t packet);
    got = 1'b0;
    for (int i = 0; i < timeout && ring_rx_queue.size() == 0; i++)
      @(posedge ring_clk);
    if (ring_rx_queue.size() > 0) begin
      packet = ring_rx_queue.pop_front();
      got = 1'b1;
    end
  endtask

  // Waits until the ring has been quiet for the given number of cycles and
  // leaves what arrived in the queue.
  task automatic ring_collect(int quiet);
    int idle;
    idle = 0;
    while (idle < quiet) begin
      @(posedge ring_clk);
      idle = ring_out_valid || ring_rx_length > 0 ? 0 : idle + 1;
    end
  endtask

  function automatic void check_response(ring_packet_t packet, bit write, logic [7:0] address,
                                         output int status, output logic [31:0] data);
    logic [7:0] control;
    control = packet.data[15:8];
    status = int'(control[5:4]);
    data = packet.data[55:24];
    if (packet.length != 7 || packet.data[7:0] != 8'h00 || !control[7] || control[6] || control[3:1] != 3'b000
        || control[0] != write || packet.data[23:16] != address)
      flag($sformatf("malformed ring response %0d bytes %014h to %s of register %02h",
                     packet.length, packet.data[55:0], write ? "write" : "read", address));
    if ((write || status != STATUS_DONE) && data != 32'h0)
      flag($sformatf("ring response to register %02h carries data %08h with status %0d", address, data, status));
  endfunction

  // Judges bit 4 of a STATUS read, or takes note of a clearing write, sent at cycle sent.
  function automatic void held_access(bit write, logic [31:0] write_data, logic [31:0] read_data,
                                      longint sent);
    bit expected;
    if (write) begin
      if (write_data[4]) begin
        clear_sent = sent;
        held_first = -1;
      end
      return;
    end
    held_reads++;
    if (held_first >= 0 && held_first <= sent)
      expected = 1'b1;
    else if (held_last <= clear_sent)
      expected = 1'b0;
    else
      return;
    held_known++;
    if (read_data[4] !== expected)
      flag($sformatf("STATUS bit 4 reads %0d, expected %0d from the holds at the ports", read_data[4], expected));
  endfunction

  task automatic ring_access(bit write, logic [7:0] address, logic [31:0] write_data,
                             output int status, output logic [31:0] read_data);
    bit got;
    ring_packet_t packet;
    longint sent;
    if (ring_rx_queue.size() != 0) begin
      packet = ring_rx_queue.pop_front();
      flag($sformatf("unexpected ring packet %0d bytes %014h", packet.length, packet.data[55:0]));
      ring_rx_queue.delete();
    end
    ring_send(request_bytes(8'h00, write, address, write_data), 7, 1'b0);
    sent = cycle;
    ring_receive(RING_TIMEOUT, got, packet);
    status = STATUS_ANY;
    read_data = '0;
    if (!got) begin
      fatal($sformatf("no ring response to %s of register %02h", write ? "write" : "read", address));
    end else begin
      check_response(packet, write, address, status, read_data);
      if (address == REG_STATUS && status == STATUS_DONE)
        held_access(write, write_data, read_data, sent);
    end
  endtask

  task automatic ring_write(logic [7:0] address, logic [31:0] data, int expected_status);
    int status;
    logic [31:0] read_data;
    ring_access(1'b1, address, data, status, read_data);
    if (expected_status != STATUS_ANY && status != expected_status)
      flag($sformatf("write of %08h to register %02h: status %0d, expected %0d", data, address, status, expected_status));
  endtask

  task automatic ring_read(logic [7:0] address, output logic [31:0] data, input int expected_status);
    int status;
    ring_access(1'b0, address, 32'h0, status, data);
    if (status != expected_status)
      flag($sformatf("read of register %02h: status %0d, expected %0d", address, status, expected_status));
  endtask

  task automatic ring_expect(logic [7:0] address, logic [31:0] expected, logic [31:0] mask);
    logic [31:0] data;
    ring_read(address, data, STATUS_DONE);
    if ((data & mask) != (expected & mask))
      flag($sformatf("register %02h reads %08h, expected %08h under mask %08h", address, data, expected, mask));
  endtask

  task automatic expect_held(bit value, string when);
    logic [31:0] data;
    ring_read(REG_STATUS, data, STATUS_DONE);
    if (data[4] !== value)
      flag($sformatf("STATUS bit 4 reads %0d %s, expected %0d", data[4], when, value));
  endtask

  task automatic load_set(int set, bit decoy);
    ring_write(REG_PATTERN_INDEX, set == 0 ? 32'h00 : 32'h80, STATUS_DONE);
    for (int w = 0; w < 128; w++)
      ring_write(REG_PATTERN_DATA, set == 0 || decoy ? pattern_set0[w] : pattern_set1[w], STATUS_DONE);
  endtask

  // TAP HOST

  task automatic tap_step(bit tms, bit tdi, output bit tdo);
    @(negedge test_clk);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge test_clk);
    tdo = tap_tdo;
  endtask

  task automatic tap_shift_ir(logic [3:0] instruction, output logic [3:0] captured);
    bit tdo;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, instruction[i], tdo);
      captured[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_shift_dr(int length, logic [63:0] data_in, output logic [63:0] data_out);
    bit tdo;
    data_out = '0;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_instruction(logic [3:0] instruction);
    logic [3:0] captured;
    tap_shift_ir(instruction, captured);
    if (captured != 4'b0001)
      flag($sformatf("Capture-IR shifted out %04b, expected 0001", captured));
  endtask

  task automatic tap_check_idcode();
    logic [63:0] data;
    tap_shift_dr(32, 64'h0, data);
    if (data[31:0] != IDCODE_VALUE)
      flag($sformatf("IDCODE reads %08h, expected %08h", data[31:0], IDCODE_VALUE));
  endtask

  task automatic tap_check_bypass();
    logic [63:0] data;
    logic [8:0] pattern;
    pattern = 9'b1_0110_1001;
    tap_shift_dr(9, {55'h0, pattern}, data);
    if (data[8:0] != {pattern[7:0], 1'b0})
      flag($sformatf("BYPASS shifted out %09b for %09b, expected %09b", data[8:0], pattern, {pattern[7:0], 1'b0}));
  endtask

  // Release with tap_tms high for two edges, then go to Run-Test/Idle.
  task automatic tap_reset_release();
    bit tdo;
    @(negedge test_clk);
    tap_tms = 1'b1;
    tap_trst_n = 1'b1;
    repeat (2) @(posedge test_clk);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_reset();
    @(negedge test_clk);
    tap_tms = 1'b1;
    tap_trst_n = 1'b0;
    repeat (3) @(negedge test_clk);
    tap_reset_release();
  endtask

  task automatic mbist_scan(bit request, output logic [MBIST_BITS-1:0] status);
    logic [63:0] data;
    tap_shift_dr(MBIST_BITS, {63'h0, request}, data);
    status = data[MBIST_BITS-1:0];
  endtask

  // FLOW HELPERS

  task automatic send(int capture, int interval);
    send_queue.push_back('{capture: capture, interval: interval});
  endtask

  task automatic send_all(int interval);
    for (int c = 0; c < capture_total; c++)
      send(c, interval);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Waits until the given sample of the run's capture number start (from 0)
  // has been accepted.
  task automatic wait_sample(int start, int sample);
    while (starts_total < start + 1 || (starts_total == start + 1 && samples_in_capture <= sample))
      @(posedge core_clk);
  endtask

  task automatic wait_idle();
    while (send_queue.size() != 0 || input_capture >= 0 || packet_queue.size() != 0 || packet_open)
      @(posedge core_clk);
    wait_cycles(200);
  endtask

  task automatic wait_status_bit(int bit_index, bit value, int tries);
    logic [31:0] data;
    for (int i = 0; i < tries; i++) begin
      ring_read(REG_STATUS, data, STATUS_DONE);
      if (data[bit_index] == value)
        return;
      wait_cycles(200);
    end
    flag($sformatf("STATUS bit %0d did not become %0d", bit_index, value));
  endtask

  // Asserts the core reset with a capture flushed, checks that the ring node
  // answers not-ready, and releases with the next capture already offered, if
  // one is given.
  task automatic core_reset_pulse(int next_capture);
    logic [31:0] data;
    @(posedge core_clk);
    input_flush = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    ring_read(REG_ID, data, STATUS_NOT_READY);
    if (next_capture >= 0)
      send(next_capture, 4);
    wait_cycles(3);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic check_register_resets();
    ring_expect(REG_CONTROL, CONTROL_RESET, 32'hFFFF_FFFF);
    ring_expect(REG_THRESHOLD, THRESHOLD_RESET, 32'hFFFF_FFFF);
    ring_expect(REG_LOOP, LOOP_RESET, 32'hFFFF_FFFF);
    ring_expect(REG_PATTERN_INDEX, 32'h0, 32'hFFFF_FFFF);
  endtask

  // RUNS

  // Bit 1 is read while the search of capture 0 runs and bit 2 once its header is out, which
  // leaves the whole refinement of about 4,000 cycles before the trailer.
  task automatic check_running_flags();
    wait_sample(0, SEARCH_LAST_SAMPLE + 60);
    ring_expect(REG_STATUS, 32'h0000_0002, 32'h0000_0006);
    while (headers_total < 1)
      @(posedge core_clk);
    ring_expect(REG_STATUS, 32'h0000_0004, 32'h0000_0004);
    if (!packet_open || current_packet.capture != 0)
      flag("the packet of capture 0 closed before STATUS was read during its refinement");
  endtask

  function automatic bit reset_settings(int capture);
    return capture_threshold[capture] == THRESHOLD_RESET[7:0] && capture_loop[capture] == LOOP_RESET[15:0];
  endfunction

  task automatic run_single();
    int next;
    longint load_start;
    int writes_in_search;
    next = 0;

    // captures at the reset settings
    while (next < capture_total && reset_settings(next)) begin
      send(next, 4);
      next++;
    end
    if (expected_detected(0))
      check_running_flags();

    // captures with settings of their own, written while the block is idle
    for (; next < capture_total; next++) begin
      wait_idle();
      ring_write(REG_THRESHOLD, 32'(capture_threshold[next]), STATUS_DONE);
      ring_write(REG_LOOP, 32'(capture_loop[next]), STATUS_DONE);
      send(next, 4);

      // Set 1 is rewritten with its own words while set 0 is searched. All 128 writes fall
      // in the search only where it outlasts them, which depends on the lane count.
      wait_sample(next, SEARCH_LAST_SAMPLE);
      load_start = cycle;
      writes_in_search = 0;
      ring_write(REG_PATTERN_INDEX, 32'h80, STATUS_DONE);
      for (int w = 0; w < 128; w++) begin
        ring_write(REG_PATTERN_DATA, pattern_set1[w], STATUS_DONE);
        if (headers_total == next)
          writes_in_search++;
      end
      $display("%0d of 128 writes to set 1 during the search of capture %0d", writes_in_search, next);
      if (writes_in_search == 0 || (cycle - load_start < search_cycles && writes_in_search != 128))
        flag($sformatf("the search of capture %0d ended after %0d of the writes to set 1, in %0d cycles",
                       next, writes_in_search, cycle - load_start));
    end
    wait_idle();
    ring_expect(REG_STATUS, 32'h0, 32'h0000_0006);
  endtask

  task automatic run_sustained();
    send_all(4);
    wait_idle();
    $display("FIGURE cycles_per_symbol %0.3f",
             2.0 * real'(last_accept_cycle - first_accept_cycle) / real'(accepted_total - 1));
    $display("FIGURE burst_interval_cycles %0d", longest_header_interval);
    $display("FIGURE overlap_start_ns %0.3f", overlap_start_ns);
    $display("FIGURE overlap_end_ns %0.3f", overlap_end_ns);
  endtask

  // The input holds sample 1001 of capture 0 and lets it go so that its write
  // takes bank 0 from the first refinement read, which then waits a cycle.
  task automatic run_slow_input();
    longint release_cycle;
    input_pause_sample = FIRST_READ_WAIT_SAMPLE;
    send(0, 8);
    send(1, 5);
    wait_sample(0, SEARCH_LAST_SAMPLE);
    release_cycle = ready_cycle[current_ordinal] + search_cycles + first_read_lead;
    input_pause_until = release_cycle;
    wait_sample(0, FIRST_READ_WAIT_SAMPLE);
    if (last_accept_cycle != release_cycle)
      flag($sformatf("sample %0d of capture 0 taken at cycle %0d, not at %0d with the first refinement read",
                     FIRST_READ_WAIT_SAMPLE, last_accept_cycle, release_cycle));
    input_pause_sample = -1;
    input_pause_until = NEVER;
    wait_idle();
  endtask

  // A fifth capture (capture 0 again) is needed for the input to stall: with
  // four, the two halves and the two output queue macros hold every burst.
  task automatic run_backpressure();
    ready_mode = READY_RANDOM;
    send_all(4);
    send(0, 4);
    while (headers_total < 1)
      @(posedge core_clk);
    wait_cycles(500);
    ready_mode = READY_STALL;
    wait_cycles(60000);
    ready_mode = READY_RANDOM;
    wait_idle();
    $display("longest wait of a first sample %0d cycles", longest_first_sample_wait);
    if (longest_first_sample_wait == 0)
      flag("the input never stalled during the output stall");
  endtask

  task automatic run_ring();
    logic [31:0] data;
    bit got;
    ring_packet_t packet;
    int early_writes;
    int status;
    logic [55:0] forwarded;

    // registers at rest
    ring_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
    ring_write(REG_ID, 32'h0, STATUS_ANY);
    ring_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
    ring_expect(REG_CONTROL, CONTROL_RESET, 32'hFFFF_FFFF);
    ring_expect(REG_THRESHOLD, THRESHOLD_RESET, 32'hFFFF_FFFF);
    ring_write(REG_THRESHOLD, 32'hFFFF_FFFF, STATUS_DONE);
    ring_expect(REG_THRESHOLD, 32'h0000_00FF, 32'hFFFF_FFFF);
    ring_write(REG_THRESHOLD, THRESHOLD_RESET, STATUS_DONE);
    ring_expect(REG_LOOP, LOOP_RESET, 32'hFFFF_FFFF);
    ring_write(REG_LOOP, 32'hFFFF_FFFF, STATUS_DONE);
    ring_expect(REG_LOOP, 32'h0000_0F0F, 32'hFFFF_FFFF);
    ring_write(REG_LOOP, LOOP_RESET, STATUS_DONE);
    ring_expect(REG_STATUS, 32'h0, 32'hFFFF_FFFF);
    ring_write(REG_STATUS, 32'hFFFF_FFFF, STATUS_DONE);
    ring_expect(REG_STATUS, 32'h0, 32'hFFFF_FFFF);
    ring_expect(REG_PATTERN_INDEX, 32'h0, 32'hFFFF_FFFF);
    ring_write(REG_PATTERN_INDEX, 32'h0000_01FF, STATUS_DONE);
    ring_expect(REG_PATTERN_INDEX, 32'h0000_00FF, 32'hFFFF_FFFF);
    ring_expect(REG_PATTERN_DATA, pattern_set0[127], 32'hFFFF_FFFF);
    ring_expect(REG_PATTERN_INDEX, 32'h0, 32'hFFFF_FFFF);

    // set 0 read back
    for (int w = 0; w < 128; w++)
      ring_expect(REG_PATTERN_DATA, pattern_set0[w], 32'hFFFF_FFFF);
    ring_expect(REG_PATTERN_INDEX, 32'h80, 32'hFFFF_FFFF);
    ring_write(REG_PATTERN_INDEX, 32'h0, STATUS_DONE);

    // unknown addresses
    ring_read(8'h07, data, STATUS_NO_REGISTER);
    ring_write(8'h40, 32'h1234_5678, STATUS_NO_REGISTER);
    ring_read(8'hFF, data, STATUS_NO_REGISTER);

    // forwarding
    ring_send(request_bytes(8'h02, 1'b1, REG_THRESHOLD, 32'hA5C3_0001), 7, 1'b0);
    ring_receive(RING_TIMEOUT, got, packet);
    if (!got || packet.length != 7 || packet.data[55:0] != request_bytes(8'h01, 1'b1, REG_THRESHOLD, 32'hA5C3_0001))
      flag($sformatf("request with hop count 2 forwarded as %0d bytes %014h", packet.length, packet.data[55:0]));
    ring_send({32'h0, REG_THRESHOLD, 8'h90, 8'h00}, 7, 1'b0);
    ring_receive(RING_TIMEOUT, got, packet);
    if (!got || packet.length != 7 || packet.data[55:0] != {32'h0, REG_THRESHOLD, 8'h90, 8'h00})
      flag($sformatf("response forwarded as %0d bytes %014h", packet.length, packet.data[55:0]));
    ring_send(request_bytes(8'h00, 1'b1, REG_THRESHOLD, 32'h0), 3, 1'b0);
    ring_receive(RING_TIMEOUT, got, packet);
    if (got)
      flag($sformatf("short packet answered with %0d bytes %014h", packet.length, packet.data[55:0]));
    ring_expect(REG_THRESHOLD, THRESHOLD_RESET, 32'hFFFF_FFFF);

    // second request for this node while the first is open
    ring_send(request_bytes(8'h00, 1'b1, REG_THRESHOLD, 32'h0000_0033), 7, 1'b0);
    ring_send(request_bytes(8'h00, 1'b1, REG_THRESHOLD, 32'h0000_0044), 7, 1'b0);
    ring_collect(RING_TIMEOUT);
    if (ring_rx_queue.size() != 1) begin
      flag($sformatf("%0d ring packets for two requests a cycle apart, expected one", ring_rx_queue.size()));
    end else begin
      packet = ring_rx_queue.pop_front();
      check_response(packet, 1'b1, REG_THRESHOLD, status, data);
      if (status != STATUS_DONE)
        flag($sformatf("first of two requests a cycle apart answered with status %0d", status));
    end
    ring_rx_queue.delete();
    ring_expect(REG_THRESHOLD, 32'h0000_0033, 32'hFFFF_FFFF);

    // packet for another node while an access is open
    forwarded = request_bytes(8'h03, 1'b1, REG_LOOP, 32'h0000_0505);
    ring_send(request_bytes(8'h00, 1'b0, REG_THRESHOLD, 32'h0), 7, 1'b0);
    ring_send(forwarded, 7, 1'b0);
    ring_collect(RING_TIMEOUT);
    if (ring_rx_queue.size() != 2)
      flag($sformatf("%0d ring packets for a read followed by a packet to pass on, expected two", ring_rx_queue.size()));
    while (ring_rx_queue.size() > 0) begin
      packet = ring_rx_queue.pop_front();
      if (packet.data[7:0] == 8'h02) begin
        if (packet.length != 7 || packet.data[55:0] != request_bytes(8'h02, 1'b1, REG_LOOP, 32'h0000_0505))
          flag($sformatf("request with hop count 3 forwarded as %0d bytes %014h", packet.length, packet.data[55:0]));
      end else begin
        check_response(packet, 1'b0, REG_THRESHOLD, status, data);
        if (status != STATUS_DONE || data != 32'h0000_0033)
          flag($sformatf("read beside a passing packet answered with status %0d data %08h", status, data));
      end
    end
    ring_write(REG_THRESHOLD, THRESHOLD_RESET, STATUS_DONE);
    ring_expect(REG_LOOP, LOOP_RESET, 32'hFFFF_FFFF);

    // Capture 0 is held at its first sample with capture disabled, and the
    // clearing write meets the hold.
    ring_write(REG_CONTROL, 32'h0, STATUS_DONE);
    send(0, 4);
    wait_cycles(50);
    expect_held(1'b1, "while capture 0 is held");
    ring_write(REG_STATUS, STATUS_HELD, STATUS_DONE);
    expect_held(1'b1, "after a clear during the hold");
    ring_write(REG_CONTROL, CONTROL_RESET, STATUS_DONE);
    wait_sample(0, 0);

    // only a STATUS write with bit 4 clears
    ring_access(1'b0, REG_STATUS, 32'hFFFF_FFFF, status, data);
    if (status != STATUS_DONE || !data[4])
      flag($sformatf("STATUS read with bit 4 in its ignored data answered with status %0d data %08h", status, data));
    ring_write(REG_ID, STATUS_HELD, STATUS_DONE);
    ring_write(8'h12, STATUS_HELD, STATUS_NO_REGISTER);
    ring_write(REG_STATUS, ~STATUS_HELD, STATUS_DONE);
    expect_held(1'b1, "after accesses that do not clear it");
    ring_write(REG_STATUS, STATUS_HELD, STATUS_DONE);
    expect_held(1'b0, "after the clear");

    // capture 0 searched with set 0
    wait_sample(0, SEARCH_LAST_SAMPLE + 60);
    ring_expect(REG_STATUS, 32'h0000_0102, 32'h0000_FF03);
    ring_write(REG_PATTERN_INDEX, 32'h05, STATUS_DONE);
    ring_write(REG_PATTERN_DATA, ~pattern_set0[5], STATUS_REFUSED);
    ring_expect(REG_PATTERN_INDEX, 32'h05, 32'hFFFF_FFFF);

    // set 1 loaded while that search runs
    ring_write(REG_PATTERN_INDEX, 32'h80, STATUS_DONE);
    early_writes = 0;
    for (int w = 0; w < 128; w++) begin
      ring_write(REG_PATTERN_DATA, pattern_set1[w], STATUS_DONE);
      if (headers_total == 0)
        early_writes++;
    end
    $display("%0d of 128 writes of set 1 ended before the header of capture 0", early_writes);
    if (early_writes < 64)
      flag("most of set 1 was loaded after the search of capture 0 had ended");
    ring_write(REG_CONTROL, 32'h2, STATUS_DONE);
    ring_expect(REG_CONTROL, 32'h2, 32'hFFFF_FFFF);

    // captures 1 and 2 searched with set 1, capture 1 held first
    send(1, 4);
    send(2, 4);
    while (input_capture != 1)
      @(posedge core_clk);
    wait_cycles(50);
    expect_held(1'b1, "while capture 1 is held");
    ring_write(REG_CONTROL, 32'h3, STATUS_DONE);
    ring_expect(REG_CONTROL, 32'h3, 32'hFFFF_FFFF);
    wait_sample(1, SEARCH_LAST_SAMPLE + 60);
    while (headers_total < 1)
      @(posedge core_clk);
    wait_cycles(50);
    ring_expect(REG_STATUS, 32'h0000_0203, 32'h0000_FF03);
    ring_write(REG_PATTERN_INDEX, 32'h87, STATUS_DONE);
    ring_write(REG_PATTERN_DATA, ~pattern_set1[7], STATUS_REFUSED);
    ring_expect(REG_PATTERN_INDEX, 32'h87, 32'hFFFF_FFFF);
    ring_write(REG_PATTERN_INDEX, 32'h07, STATUS_DONE);
    ring_write(REG_PATTERN_DATA, pattern_set0[7], STATUS_DONE);
    ring_expect(REG_PATTERN_INDEX, 32'h08, 32'hFFFF_FFFF);
    wait_idle();
    ring_expect(REG_STATUS, 32'h0300_0311, 32'hFFFF_FFFF);
    ring_write(REG_STATUS, STATUS_HELD, STATUS_DONE);
    ring_expect(REG_STATUS, 32'h0300_0301, 32'hFFFF_FFFF);
  endtask

  // The reset falls as the last byte of a THRESHOLD write goes out, so it
  // reaches the node after the node has taken the request for the core.
  task automatic core_reset_during_write();
    logic [55:0] request;
    bit got;
    ring_packet_t packet;
    int status;
    logic [31:0] data;
    request = request_bytes(8'h00, 1'b1, REG_THRESHOLD, 32'h0000_0033);
    for (int i = 0; i < 7; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = request[8 * i +: 8];
    end
    core_rst_n = 1'b0;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    ring_receive(RING_TIMEOUT, got, packet);
    if (!got) begin
      flag("no ring response to a write cut by a core reset");
    end else begin
      check_response(packet, 1'b1, REG_THRESHOLD, status, data);
      if (status != STATUS_NOT_READY)
        flag($sformatf("write cut by a core reset answered with status %0d", status));
    end
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_cycles(20);
    ring_expect(REG_THRESHOLD, THRESHOLD_RESET, 32'hFFFF_FFFF);
  endtask

  task automatic run_core_reset();
    // reset while a register write waits for the core
    core_reset_during_write();

    // a LOOP value that the reset must restore
    ring_write(REG_LOOP, 32'h0000_0302, STATUS_DONE);

    // Reset in mid-capture with the input held flag set and no sample offered
    // at the release. The STATUS read goes out in the first ring cycle after it.
    ring_write(REG_CONTROL, 32'h0, STATUS_DONE);
    send(0, 4);
    wait_cycles(50);
    ring_write(REG_CONTROL, CONTROL_RESET, STATUS_DONE);
    wait_sample(0, 2000);
    expect_held(1'b1, "before the core reset");
    core_reset_pulse(-1);
    expect_held(1'b0, "right after the core reset");
    send(1, 4);
    wait_cycles(100);
    check_register_resets();
    send(2, 4);

    // reset in mid-output of capture 2
    while (headers_total < 2)
      @(posedge core_clk);
    wait_cycles(1000);
    if (!packet_open)
      flag("the second core reset did not fall inside an output packet");
    core_reset_pulse(2);
    expect_held(1'b1, "after a sample was offered across the core reset's release");
    wait_idle();
  endtask

  // Lets a read start in the first ring cycle after a ring reset. The node
  // may serve it whole or drop it whole. Its trailing bytes would form a
  // write to the same register if the node lost the first three, of 0 to
  // THRESHOLD or of bit 4 to STATUS.
  task automatic ring_reset_release_with_packet(logic [7:0] address);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_send({address == REG_STATUS ? STATUS_HELD[7:0] : 8'h00, address, 8'h01, 8'h00, address, 8'h00, 8'h00}, 7, 1'b1);
  endtask

  // A served read of THRESHOLD must give its reset value, and one of STATUS
  // a set input held flag.
  task automatic check_ring_reset_responses(bit allow_data_write, output bit data_written);
    ring_packet_t packet;
    int status;
    logic [31:0] data;
    data_written = 1'b0;
    repeat (RING_TIMEOUT) @(posedge ring_clk);
    while (ring_rx_queue.size() > 0) begin
      packet = ring_rx_queue.pop_front();
      if (allow_data_write && packet.data[23:16] == REG_PATTERN_DATA && packet.data[8]) begin
        check_response(packet, 1'b1, REG_PATTERN_DATA, status, data);
        data_written = status == STATUS_DONE;
        if (trace)
          $display("%0d: write cut by the ring reset acknowledged", cycle);
      end else if (packet.data[23:16] == REG_THRESHOLD && !packet.data[8]) begin
        check_response(packet, 1'b0, REG_THRESHOLD, status, data);
        if (trace)
          $display("%0d: packet after the ring reset served", cycle);
        if (status != STATUS_DONE || data != THRESHOLD_RESET)
          flag($sformatf("packet after the ring reset answered with status %0d data %08h", status, data));
      end else if (packet.data[23:16] == REG_STATUS && !packet.data[8]) begin
        check_response(packet, 1'b0, REG_STATUS, status, data);
        $display("STATUS read in the first ring cycle after the ring reset served, bit 4 %0d", data[4]);
        if (status != STATUS_DONE || !data[4])
          flag($sformatf("STATUS read after the ring reset answered with status %0d data %08h", status, data));
      end else begin
        flag($sformatf("unexpected ring packet after the ring reset: %0d bytes %014h", packet.length, packet.data[55:0]));
      end
    end
  endtask

  task automatic run_ring_reset();
    logic [31:0] index;
    logic [31:0] word;
    logic [55:0] request;
    bit acknowledged;
    bit unused;

    // input held flag set by capture 0 before the traffic
    ring_write(REG_CONTROL, 32'h0, STATUS_DONE);
    send_all(4);
    wait_cycles(50);
    ring_write(REG_CONTROL, CONTROL_RESET, STATUS_DONE);
    wait_sample(0, SEARCH_LAST_SAMPLE + 60);

    // reset while a write of set 1 word 0 crosses to the core
    ring_write(REG_PATTERN_INDEX, 32'h80, STATUS_DONE);
    ring_send(request_bytes(8'h00, 1'b1, REG_PATTERN_DATA, ~pattern_set1[0]), 7, 1'b0);
    repeat (2) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    ring_reset_release_with_packet(REG_STATUS);
    check_ring_reset_responses(1'b1, acknowledged);
    expect_held(1'b1, "after the ring reset");

    // the write landed whole or not at all
    ring_read(REG_PATTERN_INDEX, index, STATUS_DONE);
    ring_write(REG_PATTERN_INDEX, 32'h80, STATUS_DONE);
    ring_read(REG_PATTERN_DATA, word, STATUS_DONE);
    if (!(index == 32'h81 && word == ~pattern_set1[0]) && !(index == 32'h80 && word == pattern_set1[0] && !acknowledged))
      flag($sformatf("write cut by the ring reset left index %02h and word %08h (acknowledged %0d)", index, word, acknowledged));
    ring_write(REG_PATTERN_INDEX, 32'h80, STATUS_DONE);
    ring_write(REG_PATTERN_DATA, pattern_set1[0], STATUS_DONE);

    // reset in the middle of a request's bytes
    wait_sample(1, 1000);
    request = request_bytes(8'h00, 1'b1, REG_PATTERN_INDEX, 32'h33);
    for (int i = 0; i < 3; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = request[8 * i +: 8];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    ring_rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    ring_reset_release_with_packet(REG_THRESHOLD);
    check_ring_reset_responses(1'b0, unused);
    ring_expect(REG_PATTERN_INDEX, 32'h81, 32'hFFFF_FFFF);
    ring_expect(REG_THRESHOLD, THRESHOLD_RESET, 32'hFFFF_FFFF);

    wait_idle();
    ring_expect(REG_STATUS, 32'h0300_0310, 32'hFFFF_FF1E);
  endtask

  // Test mode bypasses the reset synchronizers, so the TAP leaves
  // Test-Logic-Reset at the first edge after tap_trst_n rises. The ring is
  // held in reset while test_mode moves its clock to test_clk.
  task automatic tap_test_mode_reset();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    @(negedge test_clk);
    test_mode = 1'b1;
    tap_tms = 1'b1;
    tap_trst_n = 1'b0;
    repeat (3) @(negedge test_clk);
    tap_tms = 1'b0;
    tap_trst_n = 1'b1;
    @(posedge test_clk);
    tap_check_idcode();
    tap_instruction(IR_BYPASS);
    tap_check_bypass();
    @(negedge test_clk);
    test_mode = 1'b0;
    repeat (2) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (2) @(negedge ring_clk);
  endtask

  // Shifts an instruction with a pause after its third bit. TDO must be low
  // outside Shift-IR.
  task automatic tap_paused_instruction(logic [3:0] instruction);
    logic [3:0] captured;
    bit tdo;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < 3; i++) begin
      tap_step(i == 2, instruction[i], tdo);
      captured[i] = tdo;
    end
    tap_pause(1'b0);
    tap_step(1'b1, instruction[3], tdo);
    captured[3] = tdo;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    if (captured != 4'b0001)
      flag($sformatf("Capture-IR shifted out %04b around a pause, expected 0001", captured));
  endtask

  // From Exit1: Pause for two cycles, Exit2, then back to Shift, or on to
  // Update when update is set. TDO must stay low throughout.
  task automatic tap_pause(bit update);
    bit tdo;
    bit high;
    tap_step(1'b0, 1'b0, tdo);
    high = tdo;
    tap_step(1'b0, 1'b0, tdo);
    high |= tdo;
    tap_step(1'b1, 1'b0, tdo);
    high |= tdo;
    tap_step(update, 1'b0, tdo);
    high |= tdo;
    if (high)
      flag("TDO high in Exit1, Pause or Exit2");
  endtask

  // IDCODE with a pause after its 16th bit
  task automatic tap_paused_idcode();
    logic [31:0] data;
    bit tdo;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < 16; i++) begin
      tap_step(i == 15, 1'b0, tdo);
      data[i] = tdo;
    end
    tap_pause(1'b0);
    for (int i = 16; i < 32; i++) begin
      tap_step(i == 31, 1'b0, tdo);
      data[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    if (data != IDCODE_VALUE)
      flag($sformatf("IDCODE reads %08h around a pause, expected %08h", data, IDCODE_VALUE));
  endtask

  // Capture, then Exit1, Pause and Exit2 to Update with no shift. An
  // instruction scan of that kind loads the captured 0001, which is IDCODE.
  task automatic tap_scan_without_shift(bit instruction);
    bit tdo;
    tap_step(1'b1, 1'b0, tdo);
    if (instruction)
      tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_pause(1'b1);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic run_tap();
    bit tdo;
    tap_test_mode_reset();
    send_all(4);

    // instructions before the reset
    tap_instruction(IR_IDCODE);
    tap_check_idcode();
    tap_instruction(IR_BYPASS);
    tap_check_bypass();
    tap_instruction(IR_UNUSED);
    tap_check_bypass();

    // pauses in both scans
    tap_paused_instruction(IR_BYPASS);
    tap_check_bypass();
    tap_scan_without_shift(1'b1);
    tap_check_idcode();
    tap_scan_without_shift(1'b0);
    tap_paused_idcode();
    tap_instruction(IR_UNUSED);

    // TAP reset in Shift-DR while bursts go on
    wait_sample(1, 1000);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b1, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_reset();

    // IDCODE is the instruction after Test-Logic-Reset
    tap_check_idcode();
    tap_instruction(IR_BYPASS);
    tap_check_bypass();
    wait_idle();
  endtask

  task automatic mbist_wait_done();
    logic [MBIST_BITS-1:0] status;
    longint start;
    start = cycle;
    status = '0;
    while (!status[1] && cycle - start < MBIST_TIMEOUT_CYCLES) begin
      wait_cycles(MBIST_POLL_CYCLES);
      mbist_scan(1'b1, status);
    end
    $display("MBIST done after about %0d cycles, status %04h", cycle - start, status);
    if (!status[1])
      fatal("MBIST did not finish");
    if (status[12:2] != 11'h0)
      flag($sformatf("MBIST fail flags %011b (bank 0 first)", status[12:2]));
    if (!status[0])
      flag("MBIST run request does not read back as held");
  endtask

  task automatic run_mbist();
    logic [MBIST_BITS-1:0] status;
    int starts;
    int headers;
    int packets;
    longint search_end;

    // from an idle block
    ring_expect(REG_STATUS, 32'h0, 32'h0000_0008);
    tap_instruction(IR_MBIST);
    mbist_scan(1'b1, status);
    wait_cycles(200);
    ring_expect(REG_STATUS, 32'h8, 32'h0000_0008);

    // Capture 2 is offered while the test runs, so its first sample is taken in
    // the first cycle that the input is ready after the clear. The test leaves
    // the reference store cleared, so the capture waits at sample 64 until
    // both sets are loaded again.
    clear_at_capture = 1'b1;
    input_pause_sample = 64;
    send(2, 4);
    mbist_wait_done();
    if (starts_total != 1)
      flag("capture 2 was not taken when the first MBIST ended");
    mbist_scan(1'b0, status);
    mbist_scan(1'b0, status);
    if (status[1:0] != 2'b00)
      flag($sformatf("MBIST request and done read %02b after the request was cleared", status[1:0]));
    wait_status_bit(3, 1'b0, 20);
    load_set(0, 1'b0);
    load_set(1, 1'b0);
    input_pause_sample = -1;
    wait_idle();

    // start in mid-capture, with capture 1 offered behind it
    starts = starts_total;
    packets = packets_done;
    send(0, 4);
    send(1, 4);
    wait_sample(starts, 1500);
    mbist_scan(1'b1, status);
    if (status[12:2] != 11'h0)
      flag("MBIST fail flags did not hold until the next start");
    input_hold_check = 1'b1;
    while (starts_total < starts + 1 || capture_open)
      @(posedge core_clk);

    // hold capture 1 through the abort and the reload
    ring_write(REG_CONTROL, 32'h0, STATUS_DONE);
    while (packets_done < packets + 1)
      @(posedge core_clk);
    wait_status_bit(3, 1'b1, 40);

    // TAP reset during the test
    wait_cycles(3000);
    tap_reset();
    wait_status_bit(3, 1'b0, 40);
    clear_datapath();
    tap_instruction(IR_MBIST);
    mbist_scan(1'b0, status);
    if (status[0])
      flag("MBIST run request still set after the TAP reset");

    // bursts resume
    load_set(0, 1'b0);
    load_set(1, 1'b0);
    input_hold_check = 1'b0;
    ring_write(REG_CONTROL, CONTROL_RESET, STATUS_DONE);
    send(2, 4);
    wait_idle();

    // Abort while a start waits for capture 0 to leave the datapath. Capture 1 is
    // held until then, and nothing is cleared. The search of capture 0 still runs at
    // the abort only where it lasts longer than the rest of the capture.
    starts = starts_total;
    headers = headers_total;
    packets = packets_done;
    send(0, 4);
    send(1, 4);
    wait_sample(starts, 1500);
    search_end = ready_cycle[current_ordinal] + search_cycles;
    mbist_scan(1'b1, status);
    while (capture_open)
      @(posedge core_clk);
    input_hold_check = 1'b1;
    wait_cycles(100);
    ring_expect(REG_STATUS, {16'h0, 8'(seq_next), 8'h08}, 32'h0000_FF08);
    if (cycle < search_end && headers_total != headers)
      flag("the search of capture 0 ended before the abort of the waiting MBIST start");
    if (packets_done != packets)
      flag("capture 0 left the datapath before the abort of the waiting MBIST start");
    input_hold_check = 1'b0;
    mbist_scan(1'b0, status);
    if (status[1:0] != 2'b01)
      flag($sformatf("MBIST request and done read %02b before the abort, expected 01", status[1:0]));
    wait_idle();
    ring_expect(REG_STATUS, {16'h0, 8'(seq_next), 8'h00}, 32'h0000_FF08);
  endtask

  // CORE RESET AT THE CROSSINGS
  // Each ring trial pulls core_rst_n low 0.5 ns after a core edge, for 1 to 12 core periods,
  // while one access crosses to the core. The node can raise a request no earlier than the ring
  // edge after the one that takes the last request byte, so a reset that has risen before that
  // edge (early) may be followed by the whole access: status 0 with the access executed once
  // after the reset, or status 3 with nothing executed. A later reset must leave nothing executed
  // after it. Status 0 then means the access was done before the reset, which the reset undoes
  // for a register and not for the pattern store, and status 3 that it was dropped, or done with
  // its response lost, so the store word may hold the new value. A refused write keeps status 1
  // unless the reset was early, since the reset ends the search that refused it. A served ID read
  // carries the ID. Status 3 is allowed in every trial with a reset.

  localparam int ACCESS_READ = 0;              // ID read
  localparam int ACCESS_WRITE = 1;             // write of PATTERN_INDEX, THRESHOLD, LOOP or CONTROL
  localparam int ACCESS_PATTERN = 2;           // PATTERN_DATA write at index 37
  localparam int ACCESS_REFUSED = 3;           // the same while set 0 is searched
  localparam int CROSSING_INDEX = 37;
  localparam int SEARCH_CAPTURE = 2;           // 100 samples in the case of the single run
  localparam real RING_PERIOD_NS = 40.0;
  localparam real TEST_PERIOD_NS = 50.0;

  bit macro_fault;                             // a macro fault model acts while set
  logic [10:0] fault_flags;                    // fail flags of a finished test
  int crossing_trials;
  int crossing_counts [4][5];                  // per access: status 0 to 3, executed after the reset
  logic [31:0] crossing_word0;                 // pattern word 0 as last written over the ring

  function automatic logic [31:0] register_reset(logic [7:0] address);
    case (address)
      REG_CONTROL: return CONTROL_RESET;
      REG_THRESHOLD: return THRESHOLD_RESET;
      REG_LOOP: return LOOP_RESET;
      default: return 32'h0;
    endcase
  endfunction

  function automatic string access_name(int access);
    case (access)
      ACCESS_READ: return "ID read";
      ACCESS_WRITE: return "register write";
      ACCESS_PATTERN: return "PATTERN_DATA write";
      default: return "refused PATTERN_DATA write";
    endcase
  endfunction

  // A width of 0 leaves the reset alone.
  task automatic crossing_reset(int core_edges, int width, output realtime fall, output realtime rise);
    fall = 0.0;
    rise = 0.0;
    if (width == 0)
      return;
    repeat (core_edges) @(posedge core_clk);
    #0.5;
    core_rst_n = 1'b0;
    fall = $realtime;
    #(width * core_period_ns);
    core_rst_n = 1'b1;
    rise = $realtime;
  endtask

  // A capture shorter than 640 samples is searched from its end.
  task automatic start_search();
    send(SEARCH_CAPTURE, 4);
    while (send_queue.size() != 0 || input_capture >= 0)
      @(posedge core_clk);
    wait_cycles(20);
  endtask

  task automatic read_pattern_word(logic [7:0] index, output logic [31:0] data);
    ring_write(REG_PATTERN_INDEX, 32'(index), STATUS_DONE);
    ring_read(REG_PATTERN_DATA, data, STATUS_DONE);
  endtask

  // One access with the reset at the given core edge after its first byte. Gives the ring cycles
  // from the first byte to the end of the response.
  task automatic crossing_trial(int access, int core_edges, int width, output int cycles);
    logic [7:0] address;
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] index;
    bit write;
    bit got;
    bit early;
    bit executed;
    bit allowed;
    int status;
    string trial;
    ring_packet_t packet;
    realtime first_byte;
    realtime request_edge;
    realtime fall;
    realtime rise;

    // access and its setup
    write = access != ACCESS_READ;
    address = REG_PATTERN_DATA;
    value = {16'hC0DE, 16'(crossing_trials)};
    case (access)
      ACCESS_READ: address = REG_ID;
      ACCESS_WRITE:
        case (crossing_trials % 4)
          0: {address, value} = {REG_PATTERN_INDEX, 32'(CROSSING_INDEX)};
          1: {address, value} = {REG_THRESHOLD, 32'h0000_0077};
          2: {address, value} = {REG_LOOP, 32'h0000_0305};
          default: {address, value} = {REG_CONTROL, 32'h0000_0002};
        endcase
      default: begin
        if (access == ACCESS_REFUSED)
          start_search();
        ring_write(REG_PATTERN_INDEX, CROSSING_INDEX, STATUS_DONE);
      end
    endcase
    crossing_trials++;

    // request with the reset
    if (ring_rx_queue.size() != 0) begin
      flag("unexpected ring packet before a reset trial");
      ring_rx_queue.delete();
    end
    @(negedge ring_clk);
    first_byte = $realtime;
    fork
      ring_send(request_bytes(8'h00, write, address, value), 7, 1'b1);
      crossing_reset(core_edges, width, fall, rise);
      begin
        repeat (8) @(posedge ring_clk);
        request_edge = $realtime;
      end
    join
    ring_receive(RING_TIMEOUT, got, packet);
    cycles = int'(($realtime - first_byte) / RING_PERIOD_NS);
    if (width == 0)
      trial = $sformatf("%s of %02h with no reset", access_name(access), address);
    else
      trial = $sformatf("%s of %02h with core_rst_n low %0.1f ns after its first byte for %0d core periods",
                        access_name(access), address, fall - first_byte, width);
    if (!got) begin
      flag($sformatf("no response to the %s", trial));
      return;
    end
    check_response(packet, write, address, status, data);
    early = width > 0 && rise < request_edge;
    executed = status == STATUS_DONE && (width == 0 || early);
    crossing_counts[access][status]++;
    if (width > 0 && executed)
      crossing_counts[access][4]++;
    if (trace)
      $display("%0d: %s: status %0d data %08h", cycle, trial, status, data);

    // status
    if (width == 0)
      allowed = status == (access == ACCESS_REFUSED ? STATUS_REFUSED : STATUS_DONE);
    else if (access == ACCESS_REFUSED)
      allowed = status == STATUS_NOT_READY || status == (early ? STATUS_DONE : STATUS_REFUSED);
    else
      allowed = status == STATUS_NOT_READY || status == STATUS_DONE;
    if (access == ACCESS_READ && status == STATUS_DONE && data != ID_VALUE)
      allowed = 1'b0;
    if (!allowed)
      flag($sformatf("%s answered with status %0d data %08h", trial, status, data));
    if (width > 0)
      repeat (4) @(posedge ring_clk);

    // what was executed
    case (access)
      ACCESS_WRITE: begin
        expected = executed ? value : register_reset(address);
        ring_read(address, data, STATUS_DONE);
        if (data != expected)
          flag($sformatf("%s, status %0d: register %02h reads %08h, expected %08h",
                         trial, status, address, data, expected));
      end
      ACCESS_PATTERN, ACCESS_REFUSED: begin
        if (width == 0)
          expected = access == ACCESS_PATTERN ? CROSSING_INDEX + 1 : CROSSING_INDEX;
        else
          expected = executed ? 1 : 0;
        ring_read(REG_PATTERN_INDEX, index, STATUS_DONE);
        if (index != expected)
          flag($sformatf("%s, status %0d: PATTERN_INDEX reads %0d, expected %0d", trial, status, index, expected));
        if (access == ACCESS_PATTERN && status == STATUS_DONE && !early) begin
          read_pattern_word(CROSSING_INDEX, data);
          if (data != value)
            flag($sformatf("%s, status %0d: pattern word %0d reads %08h, expected %08h",
                           trial, status, CROSSING_INDEX, data, value));
        end
        if (width > 0 && (executed || index != expected || crossing_trials % 4 == 0)) begin
          expected = executed ? value : crossing_word0;
          read_pattern_word(8'd0, data);
          if (data != expected)
            flag($sformatf("%s, status %0d: pattern word 0 reads %08h, expected %08h", trial, status, data, expected));
          crossing_word0 = data;
        end
      end
      default: ;
    endcase
  endtask

  // Every core edge from the first request byte to the end of the response, or every step-th.
  // Each pass gives the edges of a ring cycle other widths, so that three passes give each ring
  // cycle all twelve.
  task automatic crossing_sweep(int access, int passes, int step);
    int cycles;
    int edges;
    int unused;
    crossing_trial(access, 0, 0, cycles);
    edges = int'(real'(cycles) * RING_PERIOD_NS / core_period_ns) + 1;
    for (int pass = 0; pass < passes; pass++)
      for (int point = 1; point <= edges; point += step)
        crossing_trial(access, point, 1 + ((point / step + pass * 12 / passes) * 5) % 12, unused);
    $display("%s: %0d ring cycles, %0d core edges, %0d passes: status 0 in %0d, 1 in %0d, 3 in %0d trials, executed after the reset in %0d",
             access_name(access), cycles, edges, passes, crossing_counts[access][0], crossing_counts[access][1],
             crossing_counts[access][3], crossing_counts[access][4]);
  endtask

  task automatic run_core_reset_ring();
    crossing_trials = 0;
    for (int access = 0; access < 4; access++)
      for (int count = 0; count < 5; count++)
        crossing_counts[access][count] = 0;
    crossing_word0 = pattern_set0[0];
    crossing_sweep(ACCESS_READ, 3, 1);
    crossing_sweep(ACCESS_WRITE, 2, 1);
    crossing_sweep(ACCESS_PATTERN, 1, 1);
    ring_write(REG_CONTROL, CONTROL_RESET, STATUS_DONE);
    crossing_sweep(ACCESS_REFUSED, 1, 3);
    ring_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
  endtask

  // A done poll must carry the flags of the finished test. A poll with done 0 may show them or 0.
  function automatic void check_poll(logic [MBIST_BITS-1:0] status, string when);
    if (!status[0])
      flag($sformatf("MBIST run request reads 0 %s", when));
    if (status[1] && status[12:2] != fault_flags)
      flag($sformatf("MBIST reads done 1 with fail flags %011b %s, expected %011b", status[12:2], when, fault_flags));
    else if (!status[1] && status[12:2] != fault_flags && status[12:2] != 11'h0)
      flag($sformatf("MBIST reads done 0 with fail flags %011b %s", status[12:2], when));
  endfunction

  // The first test of a run gives the fail flags that later polls are held to.
  task automatic crossing_mbist_wait(bit first, output logic [MBIST_BITS-1:0] status, output longint cycles);
    longint start;
    start = cycle;
    status = '0;
    while (!status[1] && cycle - start < MBIST_TIMEOUT_CYCLES) begin
      wait_cycles(MBIST_POLL_CYCLES);
      mbist_scan(1'b1, status);
      if (!first)
        check_poll(status, "while polling");
    end
    cycles = cycle - start;
    if (!status[1])
      fatal("MBIST did not finish");
    if (first)
      fault_flags = status[12:2];
  endtask

  // A poll with core_rst_n falling lead ns before its Capture-DR edge, the third rising edge of
  // the scan.
  task automatic tap_reset_trial(real lead, int width);
    logic [MBIST_BITS-1:0] status;
    fork
      mbist_scan(1'b1, status);
      begin
        @(posedge test_clk);
        #(2.0 * TEST_PERIOD_NS - lead);
        core_rst_n = 1'b0;
        #(width * core_period_ns);
        core_rst_n = 1'b1;
      end
    join
    $display("MBIST poll with core_rst_n low from %0.1f ns before Capture-DR for %0d core periods: done %0b, fail flags %011b",
             lead, width, status[1], status[12:2]);
    check_poll(status, $sformatf("with core_rst_n low from %0.1f ns before Capture-DR for %0d core periods", lead, width));
  endtask

  // The run needs failing macros, which only a fault model bound into the macro model gives
  // (tb/bank_stuck_cell.sv). The sign-off bench may not reach inside the design, so the run is
  // not among its runs.
  task automatic run_core_reset_tap();
    logic [MBIST_BITS-1:0] status;
    longint first_test;
    longint next_test;
    real leads [4];
    int widths [4];

    // At 60 ns and one core period the test starts again before the poll's Capture-DR edge.
    leads = '{21.0, 46.0, 71.0, 60.0};
    widths = '{1, 12, 6, 1};

    // a finished test with failing macros
    macro_fault = 1'b1;
    tap_instruction(IR_MBIST);
    mbist_scan(1'b1, status);
    crossing_mbist_wait(1'b1, status, first_test);
    $display("MBIST done after about %0d cycles with fail flags %011b", first_test, fault_flags);
    if (fault_flags == 11'h0)
      fatal("MBIST found no failing macro, so no fault model is bound");

    // The request stays high through each reset, so the test starts again from the beginning.
    for (int i = 0; i < 4; i++) begin
      tap_reset_trial(leads[i], widths[i]);
      wait_cycles(300);
      ring_expect(REG_STATUS, 32'h0000_0008, 32'h0000_0008);
      crossing_mbist_wait(1'b0, status, next_test);
      if (next_test < first_test - 3 * MBIST_POLL_CYCLES)
        flag($sformatf("MBIST done %0d cycles after a core reset, the whole test takes about %0d", next_test, first_test));
    end

    mbist_scan(1'b0, status);
    mbist_scan(1'b0, status);
    if (status[1:0] != 2'b00)
      flag($sformatf("MBIST request and done read %02b after the request was cleared", status[1:0]));
    wait_status_bit(3, 1'b0, 20);
    macro_fault = 1'b0;
  endtask

  // PARTIAL DECISION WORDS
  // The core reset run goes on with the partial word case, whose set 0 is that of every case.
  // Its capture 0 is a burst sent slowly enough that its decision words leave while it arrives. A
  // reset cuts its packet with about half a word of symbols packed, and a short capture follows
  // whose payload of fewer than 16 symbols ends in a partial word. Set 1 holds a single reference
  // sample, which detects each short capture at its spike. The first cut is by the core reset
  // alone, the second by every reset, released in the power-up order of the integration notes.

  localparam int PARTIAL_INTERVAL = 12;        // core cycles per sample of capture 0
  localparam int PARTIAL_SETTLE = 2500;        // core cycles from its header to a refinement paced by the input
  localparam int PARTIAL_RESET_CYCLES = 10;

  // Core, ring, then TAP with tap_tms high for two test_clk edges after tap_trst_n rises
  task automatic release_resets();
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    tap_reset_release();
  endtask

  task automatic send_short(int capture);
    ring_write(REG_THRESHOLD, 32'(capture_threshold[capture]), STATUS_DONE);
    ring_write(REG_CONTROL, 32'h3, STATUS_DONE);
    send(capture, 4);
    wait_idle();
  endtask

  // The core reset alone, or every reset when every is set
  task automatic cut_burst(bit every);
    int headers;
    int words;
    longint header_cycle;
    string reset_name;
    reset_name = "core reset";
    if (every)
      reset_name = "every reset";
    ring_write(REG_THRESHOLD, THRESHOLD_RESET, STATUS_DONE);
    ring_write(REG_CONTROL, CONTROL_RESET, STATUS_DONE);
    headers = headers_total;
    send(0, PARTIAL_INTERVAL);
    while (headers_total == headers)
      @(posedge core_clk);
    header_cycle = cycle;

    // half a word after a decision word
    wait_cycles(PARTIAL_SETTLE);
    words = words_checked;
    while (words_checked == words)
      @(posedge core_clk);
    wait_cycles(8 * 2 * PARTIAL_INTERVAL);
    if (!packet_open || !capture_open)
      flag("the packet or the input of capture 0 ended before the reset");
    $display("%s %0d cycles after the header of capture 0, %0d decision words out",
             reset_name, cycle - header_cycle, word_index - 1);

    @(posedge core_clk);
    input_flush = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    if (every) begin
      ring_rst_n = 1'b0;
      tap_tms = 1'b1;
      tap_trst_n = 1'b0;
      repeat (3) @(negedge test_clk);
      release_resets();
    end else begin
      wait_cycles(PARTIAL_RESET_CYCLES);
      @(negedge core_clk);
      core_rst_n = 1'b1;
    end
    wait_cycles(20);
  endtask

  task automatic run_partial_word();
    load_case("partial_word");
    load_set(1, 1'b0);

    // after a core reset alone
    cut_burst(1'b0);
    send_short(1);

    // after every reset
    cut_burst(1'b1);
    send_short(2);
  endtask

  // The packer's state at power-up shows only in four states, so a make target runs this in the
  // four-state simulator and sign-off does not. The short capture's first word is the packet's
  // only decision word and is partial.
  task automatic run_power_up_partial();
    send_short(2);
  endtask

  // CASE LOADING

  function automatic void load_case(string name);
    string directory;
    int offset;
    directory = {"tests/cases/", name, "/"};
    count_words[0] = 32'h0;
    count_words[1] = 32'h0;
    count_words[2] = 32'h0;
    $readmemh({directory, "counts.hex"}, count_words);
    $readmemh({directory, "samples.hex"}, sample_words);
    $readmemh({directory, "expected.hex"}, expected_words);
    $readmemh({directory, "pattern0.hex"}, pattern_set0);
    $readmemh({directory, "pattern1.hex"}, pattern_set1);
    for (int c = 0; c < MAX_CAPTURES; c++) begin
      capture_threshold[c] = THRESHOLD_RESET[7:0];
      capture_loop[c] = LOOP_RESET[15:0];
    end
    $readmemh({directory, "thresholds.hex"}, capture_threshold);
    $readmemh({directory, "loops.hex"}, capture_loop);
    sample_total = int'(count_words[0]);
    word_total = int'(count_words[1]);
    capture_total = int'(count_words[2]);
    if (sample_total <= 0 || sample_total > MAX_SAMPLES || word_total <= 0 || word_total > MAX_WORDS
        || capture_total <= 0 || capture_total > MAX_CAPTURES) begin
      flag($sformatf("case %s: missing or unreadable files in %s", name, directory));
      return;
    end

    // captures
    offset = 0;
    for (int c = 0; c < capture_total; c++) begin
      capture_length[c] = int'(count_words[3 + c]);
      capture_offset[c] = offset;
      offset += capture_length[c];
      if (capture_length[c] <= 0 || sample_words[offset - 1][16] !== 1'b1)
        flag($sformatf("case %s: capture %0d does not end on tlast", name, c));
    end
    if (offset != sample_total)
      flag($sformatf("case %s: capture lengths add to %0d, not %0d samples", name, offset, sample_total));

    // packets
    offset = 0;
    for (int c = 0; c < capture_total; c++) begin
      packet_offset[c] = offset;
      if (expected_words[offset][33] !== 1'b1)
        flag($sformatf("case %s: expected packet %0d does not open with a header", name, c));
      do
        offset++;
      while (offset < word_total && expected_words[offset - 1][32] !== 1'b1);
      packet_length[c] = offset - packet_offset[c];
    end
    if (offset != word_total)
      flag($sformatf("case %s: %0d expected words, %0d in packets", name, word_total, offset));
  endfunction

  // The runs of the core reset at the crossings take the stimulus of the single run, and the
  // power-up run that of the partial words.
  function automatic string case_name(string run);
    case (run)
      "core_reset_tap": return "single";
      "power_up_partial": return "partial_word";
      default: return run;
    endcase
  endfunction

  function automatic int run_cycle_limit(string name);
    case (name)
      "single": return 620000;
      "ring": return 170000;
      "sustained": return 190000;
      "backpressure": return 230000;
      "mbist": return 300000;
      "core_reset": return 260000;
      "core_reset_tap": return 300000;
      default: return 160000;
    endcase
  endfunction

  // RUN CONTROL

  task automatic end_run();
    if (finished)
      return;
    finished = 1'b1;
    if (headers_total > 0)
      $display("first header %0d cycles after sample %0d", first_header_latency, first_header_sample);
    $display("run %s: %0d packets and %0d words compared, %0d samples sent, %0d core cycles",
             test_name, packets_done, words_checked, accepted_total, cycle);
    $display("STATUS bit 4 known in %0d of %0d reads", held_known, held_reads);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      if (errors > max_errors)
        $display("%0d more errors not shown", errors - max_errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    // idle ports, every reset asserted
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    tap_trst_n = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    tap_tms = 1'b1;
    tap_tdi = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    // bench state
    errors = 0;
    finished = 1'b0;
    cycle = 0;
    send_queue.delete();
    input_capture = -1;
    input_sample = 0;
    input_interval = 4;
    input_gap = 0;
    input_taken = 1'b0;
    input_flush = 1'b0;
    input_hold_check = 1'b0;
    input_pause_sample = -1;
    input_pause_until = NEVER;
    clear_at_capture = 1'b0;
    packet_queue.delete();
    packet_open = 1'b0;
    word_index = 0;
    seq_next = 0;
    ordinal_next = 0;
    current_ordinal = 0;
    capture_open = 1'b0;
    starts_total = 0;
    samples_in_capture = 0;
    headers_total = 0;
    packets_done = 0;
    words_checked = 0;
    accepted_total = 0;
    first_accept_cycle = 0;
    last_accept_cycle = 0;
    last_header_cycle = 0;
    longest_header_interval = 0;
    first_sample_wait = 0;
    longest_first_sample_wait = 0;
    first_header_latency = 0;
    first_header_sample = SEARCH_LAST_SAMPLE;
    overlap_start_ns = 0.0;
    overlap_end_ns = 0.0;
    core_reset_cleared = 1'b0;
    after_core_release = 1'b0;
    in_pending = 1'b0;
    out_pending = 1'b0;
    in_held = '0;
    out_held = '0;
    core_edges = 0;
    held_first = -1;
    held_last = -1;
    clear_sent = -1;
    held_reads = 0;
    held_known = 0;
    ring_rx_queue.delete();
    ring_edges = 0;
    ring_rx_length = 0;
    ring_rx_data = '0;
    ready_mode = READY_ALWAYS;
    random_state = 32'h2545_F491;
    macro_fault = 1'b0;

    // options
    if (!$value$plusargs("test=%s", test_name))
      test_name = "single";
    if (!$value$plusargs("max_errors=%d", max_errors))
      max_errors = 8;
    trace = $test$plusargs("trace");
    lockstep = $test$plusargs("lockstep");
    if (!$value$plusargs("header_limit=%d", header_limit))
      header_limit = HEADER_LATENCY_LIMIT;
    if (!$value$plusargs("lanes=%d", lanes))
      lanes = 16;
    if (!$value$plusargs("first_read_lead=%d", first_read_lead))
      first_read_lead = FIRST_READ_WRITE_LEAD;
    search_cycles = 128 * 4 * ((512 + lanes - 1) / lanes);
    cycle_limit = run_cycle_limit(test_name);
    load_case(case_name(test_name));
    if (errors != 0)
      end_run();

    // reset release, in the power-up order of the integration notes for the power-up run
    #200.0;
    if (test_name == "power_up_partial") begin
      release_resets();
    end else begin
      tap_reset_release();
      @(negedge ring_clk);
      ring_rst_n = 1'b1;
      @(negedge core_clk);
      core_rst_n = 1'b1;
    end
    wait_cycles(20);

    // both pattern sets, set 1 with set 0 contents in the ring run so that
    // its later load can be seen in the results
    load_set(0, 1'b0);
    load_set(1, test_name == "ring");
    if (trace)
      $display("%0d: pattern sets loaded", cycle);

    case (test_name)
      "single": begin
        run_single();
        if (!lockstep)
          run_core_reset_ring();
      end
      "noburst", "short_stale": run_single();
      "sustained": run_sustained();
      "overlong": begin
        send_all(5);
        wait_idle();
      end
      "backpressure": run_backpressure();
      "slow_input": run_slow_input();
      "ring": run_ring();
      "core_reset": begin
        run_core_reset();
        if (!lockstep)
          run_partial_word();
      end
      "ring_reset": run_ring_reset();
      "tap": run_tap();
      "mbist": run_mbist();
      "core_reset_tap": run_core_reset_tap();
      "power_up_partial": run_power_up_partial();
      default: flag($sformatf("unknown run %s", test_name));
    endcase
    if (packet_queue.size() != 0 || packet_open)
      flag("packets still outstanding at the end of the run");
    end_run();
  end

endmodule
