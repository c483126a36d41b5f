`timescale 1ns/1ps

module scan_mode_rtl_tb;

  import macro_watch::*;

  localparam int MACROS = 11;
  localparam int SHIFT_CYCLES = 952;           // longest chain of the layout
  localparam int SEARCH_CYCLES = 16384;        // at 16 lanes
  localparam int SAMPLE_INTERVAL = 4;
  localparam int MAX_SAMPLES = 20480;

  // Loads of each entry into test mode. The search goes on at test_clk in shift, and twelve loads
  // outlast the half of it that is left, so that its end and its refinement's start fall in shift.
  localparam int SEARCH_PATTERNS = 12;
  localparam int OVERLAP_PATTERNS = 3;
  localparam real RING_HALF_NS = 20.0;
  localparam real TEST_PERIOD_NS = 50.0;
  localparam real TEST_HIGH_NS = 25.0;
  localparam real INPUT_DELAY_NS = 20.0;       // scan_in and the other inputs after the test_clk edge
  localparam real ENABLE_DELAY_NS = 10.0;      // scan_en in a cycle without a test_clk pulse

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_PATTERN_INDEX = 8'h05;
  localparam logic [7:0] REG_PATTERN_DATA = 8'h06;
  localparam logic [31:0] ID_VALUE = 32'h4253_5902;
  localparam int RING_TIMEOUT = 200;           // ring_clk cycles for a response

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

  // FREE-RUNNING CLOCKS
  // Each clock runs while its flag is set and stops low at the end of a whole period. In test
  // mode the tester process below gives every test_clk and core_clk pulse itself.

  real core_period_ns;
  bit core_running;
  bit ring_running;
  bit test_running;

  initial begin
    core_clk = 1'b0;
    forever begin
      wait (core_running);
      #(core_period_ns / 2.0) core_clk = 1'b1;
      #(core_period_ns / 2.0) core_clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #7.0;
    forever begin
      wait (ring_running);
      #RING_HALF_NS ring_clk = 1'b1;
      #RING_HALF_NS ring_clk = 1'b0;
    end
  end

  initial begin
    test_clk = 1'b0;
    #11.0;
    forever begin
      wait (test_running);
      #(TEST_PERIOD_NS - TEST_HIGH_NS) test_clk = 1'b1;
      #TEST_HIGH_NS test_clk = 1'b0;
    end
  end

  // RESULTS

  int errors;

  function automatic void flag(string message);
    errors++;
    if (errors <= 8)
      $display("ERROR %0.1f ns: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("SCAN MODE RTL PASS: %0d and %0d patterns of %0d shift cycles", SEARCH_PATTERNS, OVERLAP_PATTERNS,
               SHIFT_CYCLES);
    end else begin
      $display("SCAN MODE RTL FAIL: %0d errors", errors);
      $error("scan mode run failed");
    end
    $finish;
  endtask

  // RING HOST

  typedef struct {
    int length;
    logic [55:0] data;
  } ring_packet_t;

  ring_packet_t ring_rx_queue [$];
  int ring_rx_length;
  logic [55:0] ring_rx_data;

  always @(posedge ring_clk) begin
    if (!ring_rst_n || test_mode) begin
      ring_rx_length = 0;
      ring_rx_data = '0;
    end else if (ring_out_valid) begin
      if (ring_rx_length < 7)
        ring_rx_data[8 * ring_rx_length +: 8] = ring_out_data;
      ring_rx_length++;
    end else if (ring_rx_length > 0) begin
      ring_rx_queue.push_back('{length: ring_rx_length, data: ring_rx_data});
      ring_rx_length = 0;
      ring_rx_data = '0;
    end
  end

  task automatic ring_access(bit write, logic [7:0] address, logic [31:0] write_data,
                             output int status, output logic [31:0] read_data);
    logic [55:0] bytes;
    ring_packet_t packet;
    int waited;
    bytes = {write_data, address, 7'b0, write, 8'h00};
    ring_rx_queue.delete();
    for (int i = 0; i < 7; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = bytes[8 * i +: 8];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    waited = 0;
    while (ring_rx_queue.size() == 0 && waited < RING_TIMEOUT) begin
      @(posedge ring_clk);
      waited++;
    end
    status = -1;
    read_data = '0;
    if (ring_rx_queue.size() == 0) begin
      flag($sformatf("no ring response to %s of register %02h", write ? "write" : "read", address));
      return;
    end
    packet = ring_rx_queue.pop_front();
    status = int'(packet.data[13:12]);
    read_data = packet.data[55:24];
    if (packet.length != 7 || !packet.data[15] || packet.data[23:16] != address)
      flag($sformatf("malformed ring response %0d bytes %014h to register %02h", packet.length, packet.data, address));
  endtask

  task automatic ring_write(logic [7:0] address, logic [31:0] data);
    int status;
    logic [31:0] read_data;
    ring_access(1'b1, address, data, status, read_data);
    if (status != 0)
      flag($sformatf("write of %08h to register %02h: status %0d", data, address, status));
  endtask

  task automatic ring_read(logic [7:0] address, output logic [31:0] data);
    int status;
    ring_access(1'b0, address, 32'h0, status, data);
    if (status != 0)
      flag($sformatf("read of register %02h: status %0d", address, status));
  endtask

  // SAMPLE DRIVER
  // The sustained case at one sample every four cycles, back to back, so that the search of
  // capture 1 runs beside the refinement of capture 0.

  logic [19:0] sample_words [MAX_SAMPLES];     // {tlast, tdata}
  logic [31:0] pattern_words [128];
  bit sending;
  bit sample_taken;
  int sample_next;
  int sample_gap;

  always @(posedge core_clk) begin
    if (sending && !test_mode && s_axis_tvalid && s_axis_tready)
      sample_taken = 1'b1;
  end

  always @(negedge core_clk) begin
    if (sending && !test_mode) begin
      if (sample_taken) begin
        s_axis_tvalid = 1'b0;
        sample_taken = 1'b0;
        sample_next++;
        sample_gap = 0;
      end
      sample_gap++;
      if (!s_axis_tvalid && sample_gap >= SAMPLE_INTERVAL && sample_next < MAX_SAMPLES) begin
        s_axis_tvalid = 1'b1;
        s_axis_tdata = sample_words[sample_next][15:0];
        s_axis_tlast = sample_words[sample_next][16];
      end
    end
  end

  // TESTER
  // A tester cycle is 50 ns, with any test_clk pulse high for its first half and any launch and
  // capture pulses on core_clk one core period apart from its start. Inputs change 20 ns after
  // the cycle's start, and scan_en 10 ns after it.

  logic [30:0] pattern_state;
  logic bist_enable_next;                      // tester bit that the BIST enable register takes next
  logic bist_enable_shifted;
  int scan_out_faults;
  int shift_edges;

  function automatic logic [31:0] next_bits();
    logic [31:0] value;
    for (int i = 0; i < 32; i++) begin
      value[i] = pattern_state[30] ^ pattern_state[27];
      pattern_state = {pattern_state[29:0], value[i]};
    end
    return value;
  endfunction

  // Every input but the TAP's takes tester data in test mode, as a pattern would drive it.
  task automatic drive_pattern_inputs();
    logic [31:0] bits;
    bits = next_bits();
    scan_in = bits[7:0];
    s_axis_tdata = bits[23:8];
    s_axis_tvalid = bits[24];
    s_axis_tlast = bits[25];
    m_axis_tready = bits[26];
    ring_in_valid = bits[27];
    bits = next_bits();
    ring_in_data = bits[7:0];
    bist_enable_next = bits[8];
  endtask

  task automatic tester_cycle(bit test_pulse, bit core_pulses, bit shift);
    realtime start;
    start = $realtime;
    if (shift && scan_out !== 8'h00) begin
      scan_out_faults++;
      if (scan_out_faults <= 4)
        flag($sformatf("scan_out is %b in shift, the RTL ties it low", scan_out));
    end
    fork
      if (test_pulse) begin
        test_clk = 1'b1;
        #TEST_HIGH_NS test_clk = 1'b0;
      end
      if (core_pulses) begin
        core_clk = 1'b1;
        #(core_period_ns / 2.0) core_clk = 1'b0;
        #(core_period_ns / 2.0) core_clk = 1'b1;
        #(core_period_ns / 2.0) core_clk = 1'b0;
      end
      if (shift) begin
        #1.0 bist_enable_shifted = bist_enable_next;
        shift_edges++;
      end
      #INPUT_DELAY_NS drive_pattern_inputs();
    join
    #(TEST_PERIOD_NS - ($realtime - start));
  endtask

  task automatic scan_enable_cycle(bit value);
    realtime start;
    start = $realtime;
    #ENABLE_DELAY_NS scan_en = value;
    #(TEST_PERIOD_NS - ($realtime - start));
  endtask

  // Launch-on-capture, as the integration notes give it
  task automatic launch_capture();
    scan_enable_cycle(1'b0);
    tester_cycle(1'b1, 1'b1, 1'b0);
    tester_cycle(1'b1, 1'b0, 1'b0);
    scan_enable_cycle(1'b1);
  endtask

  // RUN STEPS

  task automatic release_resets();
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge test_clk);
    tap_trst_n = 1'b1;
    repeat (8) @(posedge ring_clk);
  endtask

  // Sends the case from its first sample until STATUS bits 2:1 read running, then waits the
  // given number of core cycles.
  task automatic run_until(logic [1:0] running, int cycles);
    logic [31:0] status_word;
    int polls;
    sample_taken = 1'b0;
    sample_next = 0;
    sample_gap = 0;
    sending = 1'b1;
    status_word = '0;
    polls = 0;
    while (status_word[2:1] != running && polls < 400) begin
      repeat (200) @(posedge core_clk);
      ring_read(REG_STATUS, status_word);
      polls++;
    end
    if (status_word[2:1] != running) begin
      flag($sformatf("STATUS bits 2:1 not %b after %0d polls, STATUS %08h", running, polls, status_word));
      finish_run();
    end
    repeat (cycles) @(posedge core_clk);
    $display("FUNCTIONAL STATUS %08h, %0d samples taken", status_word, sample_next);
  endtask

  // Enters test mode with the clocks stopped low, runs the patterns and leaves under every reset.
  task automatic scan_test(int patterns);
    core_running = 1'b0;
    ring_running = 1'b0;
    test_running = 1'b0;
    #(2.0 * TEST_PERIOD_NS);
    test_mode = 1'b1;
    $display("TEST MODE from %0.1f ns", $realtime);
    #1.0;
    watching = 1'b1;
    #(TEST_PERIOD_NS - 1.0);
    scan_enable_cycle(1'b1);

    // The BIST enable register is on a chain in the layout, so A_BIST_EN follows the shifted data
    // there. The RTL has no chains, so the bench drives that net from tester data after each shift
    // edge, which gives the wrappers' checks of the BIST enable rule the changes that they guard.
    bist_enable_shifted = dut.bist_en;
    force dut.bist_en = bist_enable_shifted;

    // load, launch and capture, unload with the next load
    shift_edges = 0;
    for (int pattern = 0; pattern < patterns; pattern++) begin
      if (pattern > 0)
        launch_capture();
      for (int t = 0; t < SHIFT_CYCLES; t++)
        tester_cycle(1'b1, 1'b0, 1'b1);
    end

    // out of test mode under every reset
    scan_enable_cycle(1'b0);
    release dut.bist_en;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    tap_trst_n = 1'b0;
    #TEST_PERIOD_NS;
    watching = 1'b0;
    #1.0;
    test_mode = 1'b0;
    sending = 1'b0;
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b1;
    ring_in_data = '0;
    ring_in_valid = 1'b0;
    scan_in = '0;
    $display("TEST MODE to %0.1f ns, %0d shift edges", $realtime, shift_edges);
    #TEST_PERIOD_NS;

    core_running = 1'b1;
    ring_running = 1'b1;
    test_running = 1'b1;
    #200.0;
    release_resets();
  endtask

  // The block answers again after the reset.
  task automatic check_after_test();
    logic [31:0] value;
    ring_read(REG_ID, value);
    if (value != ID_VALUE)
      flag($sformatf("ID reads %08h after test mode, expected %08h", value, ID_VALUE));
    ring_read(REG_STATUS, value);
    if (value[4:1] != 4'b0000)
      flag($sformatf("STATUS reads %08h after test mode and reset, expected bits 4:1 clear", value));
  endtask

  // RUN

  initial begin
    errors = 0;
    watching = 1'b0;
    sending = 1'b0;
    sample_taken = 1'b0;
    sample_next = 0;
    sample_gap = 0;
    scan_out_faults = 0;
    shift_edges = 0;
    pattern_state = 31'h3A5C_0F1E;
    ring_rx_length = 0;
    ring_rx_data = '0;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 7.40;

    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    tap_trst_n = 1'b0;
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b1;
    ring_in_data = '0;
    ring_in_valid = 1'b0;
    tap_tms = 1'b1;
    tap_tdi = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    bist_enable_next = 1'b0;

    $readmemh("tests/cases/sustained/samples.hex", sample_words);
    $readmemh("tests/cases/sustained/pattern0.hex", pattern_words);
    if ($isunknown(sample_words[MAX_SAMPLES - 1]) || $isunknown(pattern_words[127])) begin
      flag("case files of the sustained run not read");
      finish_run();
    end

    // power-up, released in the order core, ring, TAP with the clocks running
    core_running = 1'b1;
    ring_running = 1'b1;
    test_running = 1'b1;
    #200.0;
    release_resets();
    ring_write(REG_PATTERN_INDEX, 32'h0);
    for (int w = 0; w < 128; w++)
      ring_write(REG_PATTERN_DATA, pattern_words[w]);

    // halfway through the search of capture 0, which ends in shift
    run_until(2'b01, SEARCH_CYCLES / 2);
    scan_test(SEARCH_PATTERNS);
    check_after_test();

    // the search of capture 1 beside the refinement of capture 0
    run_until(2'b11, 1000);
    scan_test(OVERLAP_PATTERNS);
    check_after_test();

    // macros idle in test mode
    $display("MACROS watched %0d clock edges %0d enable faults %0d", macros, clock_edges, enable_faults);
    if (macros != MACROS)
      flag($sformatf("%0d macros watched, expected %0d", macros, MACROS));
    if (clock_edges == 0)
      flag("no macro saw a clock edge in test mode");
    if (enable_faults != 0)
      flag($sformatf("%0d times A_MEN or A_BIST_MEN was not low in test mode", enable_faults));
    finish_run();
  end

  // The run takes about 1.2 ms; the watchdog stops a hung one.
  initial begin
    #5ms;
    flag("time-out");
    finish_run();
  end

endmodule
