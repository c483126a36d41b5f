`timescale 1ns/1ps

// Value dump of the block's own nets over the window from_ns to to_ns.
module peak_ir_dump;

  real from_ns;
  real to_ns;
  string file;

  initial begin
    if (!$value$plusargs("dump_from_ns=%f", from_ns) || !$value$plusargs("dump_to_ns=%f", to_ns)
        || !$value$plusargs("dump_file=%s", file))
      $fatal(1, "peak IR dump needs +dump_from_ns, +dump_to_ns and +dump_file");
    if (to_ns <= from_ns)
      $fatal(1, "peak IR dump: empty window %0.3f to %0.3f ns", from_ns, to_ns);
    $dumpfile(file);
    $dumpvars(1, bsync_tb.dut);
    $dumpoff;
    #(from_ns);
    $dumpon;
    $display("DUMP ON %0.3f", $realtime);
    // The dump stops a picosecond after the window, so that every change at the window's last
    // edge is written before the off marker.
    #(to_ns - from_ns + 0.001);
    $dumpoff;
    $display("DUMP OFF %0.3f", $realtime);
  end

endmodule

bind bsync_tb peak_ir_dump u_peak_ir_dump ();
