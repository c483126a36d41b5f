`timescale 1ns/1ps

package macro_count;
  real from_ns;
  real to_ns;
  bit window_set;
endpackage

// Edges of A_CLK in the window from_ns < t <= to_ns, by the state of the enables.
module macro_access_count (
  input logic clock,
  input logic memory_enable,
  input logic write_enable,
  input logic read_enable,
  input logic bist_mode,
  input logic bist_memory_enable
);

  import macro_count::*;

  int states[8];     // edges by {A_MEN, A_WEN, A_REN}
  int unknown;       // an enable at X or Z
  int bist;          // edges in BIST mode or with A_BIST_MEN
  int edges;

  initial begin
    if (!window_set) begin
      window_set = 1'b1;
      if (!$value$plusargs("count_from_ns=%f", from_ns) || !$value$plusargs("count_to_ns=%f", to_ns))
        $fatal(1, "macro access count needs +count_from_ns and +count_to_ns");
      if (to_ns <= from_ns)
        $fatal(1, "macro access count: empty window %0.3f to %0.3f ns", from_ns, to_ns);
    end
  end

  always @(posedge clock) begin
    if ($realtime > from_ns && $realtime <= to_ns) begin
      edges++;
      if ($isunknown({memory_enable, write_enable, read_enable, bist_mode, bist_memory_enable}))
        unknown++;
      else if (bist_mode || bist_memory_enable)
        bist++;
      else
        states[{memory_enable, write_enable, read_enable}]++;
    end
  end

  final
    $display("ACCESS %m window %0.3f %0.3f edges %0d unknown %0d bist %0d states %0d %0d %0d %0d %0d %0d %0d %0d",
             from_ns, to_ns, edges, unknown, bist,
             states[0], states[1], states[2], states[3], states[4], states[5], states[6], states[7]);

endmodule

bind RM_IHPSG13_1P_512x32_c2_bm_bist macro_access_count u_access_count (
  .clock              (A_CLK),
  .memory_enable      (A_MEN),
  .write_enable       (A_WEN),
  .read_enable        (A_REN),
  .bist_mode          (A_BIST_EN),
  .bist_memory_enable (A_BIST_MEN)
);

bind RM_IHPSG13_1P_256x32_c2_bm_bist macro_access_count u_access_count (
  .clock              (A_CLK),
  .memory_enable      (A_MEN),
  .write_enable       (A_WEN),
  .read_enable        (A_REN),
  .bist_mode          (A_BIST_EN),
  .bist_memory_enable (A_BIST_MEN)
);
