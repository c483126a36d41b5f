`timescale 1ns/1ps

module scan_shift_tb;

  import macro_watch::*;

  localparam int CHAINS = 8;
  localparam int MACROS = 11;
  localparam int MIN_COMPARED = 64;            // bits a lag must explain to count as measured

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
  // core_clk and ring_clk keep running during shift, so the check also shows that the
  // clock muxes keep them away from the chains.

  initial begin
    core_clk = 1'b0;
    forever #4.255 core_clk = ~core_clk;
  end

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

  // CHAINS

  int chain_length [CHAINS];
  int chain_lockups [CHAINS];
  int longest;
  int shift_cycles;
  int errors;

  bit shifted_in [CHAINS][];
  logic shifted_out [CHAINS][];
  logic [30:0] pattern_state [CHAINS];

  function automatic void flag(string message);
    errors++;
    $display("ERROR %0.1f ns: %s", $realtime, message);
  endfunction

  // PRBS31 per chain, so that only the true lag explains a chain's output and a swap
  // between chains cannot pass.
  function automatic bit next_bit(int chain);
    bit value;
    value = pattern_state[chain][30] ^ pattern_state[chain][27];
    pattern_state[chain] = {pattern_state[chain][29:0], value};
    return value;
  endfunction

  function automatic bit lag_explains(int chain, int lag);
    for (int t = lag; t < shift_cycles; t++)
      if (shifted_out[chain][t] !== shifted_in[chain][t - lag])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int measured_lag(int chain);
    for (int lag = 1; lag <= shift_cycles - MIN_COMPARED; lag++)
      if (lag_explains(chain, lag))
        return lag;
    return -1;
  endfunction

  // RUN

  initial begin
    errors = 0;
    watching = 1'b0;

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

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), chain_length[chain]) || chain_length[chain] <= 0) begin
        flag($sformatf("no length given for chain %0d", chain));
        chain_length[chain] = 0;
      end
      if (!$value$plusargs($sformatf("chain_lockups_%0d=%%d", chain), chain_lockups[chain]))
        chain_lockups[chain] = -1;
      if (chain_length[chain] > longest)
        longest = chain_length[chain];
      pattern_state[chain] = 31'h2AC5_3F01 ^ (31'h0101_0101 * (chain + 1));
    end
    if (errors != 0)
      finish_run();
    shift_cycles = 3 * longest;
    for (int chain = 0; chain < CHAINS; chain++) begin
      shifted_in[chain] = new[shift_cycles];
      shifted_out[chain] = new[shift_cycles];
    end

    // shift mode entered under reset, then every reset released
    #200.0;
    @(negedge test_clk);
    test_mode = 1'b1;
    scan_en = 1'b1;
    #1.0;
    watching = 1'b1;
    repeat (2) @(negedge test_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    tap_trst_n = 1'b1;

    // shift: scan_out is read before each new bit is driven
    for (int t = 0; t < shift_cycles; t++) begin
      @(negedge test_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        shifted_out[chain][t] = scan_out[chain];
        shifted_in[chain][t] = next_bit(chain);
        scan_in[chain] = shifted_in[chain][t];
      end
    end
    @(negedge test_clk);
    watching = 1'b0;

    // judge each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      int lag;
      int mismatches;
      int unknown;
      lag = measured_lag(chain);
      mismatches = 0;
      unknown = 0;
      for (int t = chain_length[chain]; t < shift_cycles; t++) begin
        if ($isunknown(shifted_out[chain][t]))
          unknown++;
        if (shifted_out[chain][t] !== shifted_in[chain][t - chain_length[chain]])
          mismatches++;
      end
      $display("CHAIN %0d flops %0d lockups %0d latency %0d compared %0d mismatches %0d unknown %0d",
               chain, chain_length[chain], chain_lockups[chain], lag,
               shift_cycles - chain_length[chain], mismatches, unknown);
      if (lag != chain_length[chain])
        flag($sformatf("chain %0d: latency %0d cycles, expected %0d from the chain report", chain, lag, chain_length[chain]));
      if (mismatches != 0)
        flag($sformatf("chain %0d: %0d of %0d bits differ at a latency of %0d", chain, mismatches,
                       shift_cycles - chain_length[chain], chain_length[chain]));
    end

    // macros idle in test mode
    $display("MACROS watched %0d clock edges %0d enable faults %0d", macros, clock_edges, enable_faults);
    if (macros != MACROS)
      flag($sformatf("%0d macros watched, expected %0d", macros, MACROS));
    if (clock_edges == 0)
      flag("no macro saw a clock edge during shift");
    if (enable_faults != 0)
      flag($sformatf("%0d times A_MEN or A_BIST_MEN was not low in test mode", enable_faults));

    finish_run();
  end

  task automatic finish_run();
    if (errors == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d shift cycles", CHAINS, shift_cycles);
    end else begin
      $display("SCAN SHIFT FAIL: %0d errors", errors);
      $error("scan shift failed");
    end
    $finish;
  endtask

  // The run takes about 150 us; the watchdog stops a hung one.
  initial begin
    #5ms;
    flag("time-out");
    finish_run();
  end

endmodule
