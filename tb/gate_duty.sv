`timescale 1ns/1ps

// Clock edges of one gate in the bench's overlap window, from_ns < t <= to_ns.
module gate_duty (
  input logic clock,
  input logic enable,
  input logic test_enable,
  input logic gated_clock
);

  int edges;
  int enabled;       // edges with enable high
  int tested;        // edges with test_enable high
  int unknown;       // edges with either enable at X or Z
  int pulses;        // rising edges of the gated clock

  // The bench sets its window times from the output monitor on the same core clock edge that
  // opens or closes the window. The window is read 1 ps after each edge so that both times are
  // settled whichever process runs first.
  always @(posedge clock) begin
    realtime edge_ns;
    logic [1:0] sampled;
    edge_ns = $realtime;
    sampled = {enable, test_enable};
    #0.001;
    if (bsync_tb.overlap_start_ns > 0.0 && edge_ns > bsync_tb.overlap_start_ns
        && (bsync_tb.overlap_end_ns == 0.0 || edge_ns <= bsync_tb.overlap_end_ns)) begin
      edges++;
      if ($isunknown(sampled))
        unknown++;
      if (sampled[1] === 1'b1)
        enabled++;
      if (sampled[0] === 1'b1)
        tested++;
    end
  end

  always @(posedge gated_clock) begin
    realtime edge_ns;
    edge_ns = $realtime;
    #0.001;
    if (bsync_tb.overlap_start_ns > 0.0 && edge_ns > bsync_tb.overlap_start_ns
        && (bsync_tb.overlap_end_ns == 0.0 || edge_ns <= bsync_tb.overlap_end_ns))
      pulses++;
  end

  final
    $display("GATE %m window %0.3f %0.3f edges %0d enabled %0d tested %0d unknown %0d pulses %0d",
             bsync_tb.overlap_start_ns, bsync_tb.overlap_end_ns, edges, enabled, tested, unknown, pulses);

endmodule

bind clock_gate gate_duty u_duty (
  .clock       (clk),
  .enable      (enable),
  .test_enable (test_enable),
  .gated_clock (gclk)
);
