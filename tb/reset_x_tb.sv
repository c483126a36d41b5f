`timescale 1ns/1ps

module reset_x_tb;

  localparam int CONTROLS = 6;
  localparam int SETTLE_CYCLES = 8;            // cycles of each clock after its release
  localparam int WATCH_CORE_CYCLES = 256;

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

  // CONTROL OUTPUTS

  wire [CONTROLS-1:0] controls = {tap_tdo, ring_out_valid, m_axis_tuser, m_axis_tlast, m_axis_tvalid, s_axis_tready};
  string control_names [CONTROLS] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tuser", "ring_out_valid", "tap_tdo"};

  int errors;
  string phase;
  bit watching;
  int unknown_events [CONTROLS];
  longint core_cycles;

  function automatic void flag(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.1f ns: %s", $realtime, message);
  endfunction

  // Each output is reported when it turns X or Z, not again at every change of another.
  logic [CONTROLS-1:0] last_seen;
  bit was_watching;

  always @(controls or watching) begin
    if (watching) begin
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(controls[index]) && (!was_watching || controls[index] !== last_seen[index])) begin
          unknown_events[index]++;
          flag($sformatf("%s is %b %s", control_names[index], controls[index], phase));
        end
      end
    end
    last_seen = controls;
    was_watching = watching;
  end

  always @(posedge core_clk)
    core_cycles++;

  // Spare registers of a netlist, held in reset by their tie cells
  spare_reset_watch spares ();

  task automatic show(string when);
    $display("PORTS %s: s_axis_tready=%b m_axis_tvalid=%b m_axis_tlast=%b m_axis_tuser=%b ring_out_valid=%b tap_tdo=%b m_axis_tdata=%h ring_out_data=%h scan_out=%h",
             when, s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser, ring_out_valid, tap_tdo,
             m_axis_tdata, ring_out_data, scan_out);
  endtask

  // RUN

  initial begin
    errors = 0;
    watching = 1'b0;
    core_cycles = 0;
    foreach (unknown_events[index])
      unknown_events[index] = 0;

    // every reset asserted at time zero, idle ports, functional mode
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

    // The resets assert asynchronously, so the outputs are judged from before the first clock
    // edge on. A register that needs an edge to leave X shows up here.
    #1.0;
    phase = "in reset";
    watching = 1'b1;
    show("in reset");
    repeat (3) @(negedge test_clk);

    // TAP first, with tap_tms high for two edges after tap_trst_n rises
    watching = 1'b0;
    tap_trst_n = 1'b1;
    repeat (2) @(posedge test_clk);
    @(negedge test_clk);
    tap_tms = 1'b0;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;

    // a few cycles of every clock, then a watched window
    repeat (SETTLE_CYCLES) @(negedge test_clk);
    repeat (SETTLE_CYCLES) @(negedge ring_clk);
    repeat (SETTLE_CYCLES) @(negedge core_clk);
    phase = "after reset";
    watching = 1'b1;
    show("after reset");
    repeat (WATCH_CORE_CYCLES) @(negedge core_clk);
    show("at the end");
    watching = 1'b0;

    for (int index = 0; index < CONTROLS; index++)
      $display("CONTROL %s unknown_events %0d", control_names[index], unknown_events[index]);
    $display("SPARES %0d registers, %0d with Q unknown after time zero", spares.checked, spares.unknown);
    errors += spares.unknown;
    if (errors == 0) begin
      $display("RESET X PASS: no control output unknown, %0d core cycles", core_cycles);
    end else begin
      $display("RESET X FAIL: %0d errors", errors);
      $error("four-state reset check failed");
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("RESET X FAIL: time-out");
    $error("four-state reset check timed out");
    $finish;
  end

endmodule
