`timescale 1ns/1ps

package macro_watch;
  int macros;
  int enable_faults;
  int clock_edges;
  bit watching;
endpackage

module macro_enable_watch (
  input logic clock,
  input logic memory_enable,
  input logic bist_enable
);

  import macro_watch::*;

  initial macros++;

  always @(posedge clock) begin
    if (watching)
      clock_edges++;
  end

  always @(memory_enable or bist_enable or posedge clock or watching) begin
    if (watching && (memory_enable !== 1'b0 || bist_enable !== 1'b0)) begin
      enable_faults++;
      if (enable_faults <= 8)
        $display("ERROR %0.1f ns: %m sees A_MEN=%b A_BIST_MEN=%b in test mode", $realtime, memory_enable, bist_enable);
    end
  end

endmodule

bind RM_IHPSG13_1P_512x32_c2_bm_bist macro_enable_watch u_enable_watch (
  .clock         (A_CLK),
  .memory_enable (A_MEN),
  .bist_enable   (A_BIST_MEN)
);

bind RM_IHPSG13_1P_256x32_c2_bm_bist macro_enable_watch u_enable_watch (
  .clock         (A_CLK),
  .memory_enable (A_MEN),
  .bist_enable   (A_BIST_MEN)
);
