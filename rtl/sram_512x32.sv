// 512x32 single-port SRAM with its BIST port and DOUT capture register.
module sram_512x32 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        test_enable,

  // functional port
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [31:0] din,

  // BIST port
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_din,

  output logic [31:0] rdata
);

  logic        macro_men;
  logic        macro_bist_men;
  logic [31:0] dout;

  // MACRO ENABLES
  // Held low in test mode after the last scanned register, to keep scan shift and capture
  // away from the macro.
  assign macro_men      = men & ~test_mode;
  assign macro_bist_men = bist_men & ~test_mode;

  // MACRO
  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (macro_bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({32{1'b1}})
  );

  // DOUT CAPTURE
  // DOUT settles late in the cycle, so nothing sits in front of this register. DOUT moves only
  // after an edge that reads, so the register is clocked only on the edge after such a read, by a
  // gate whose enable is registered at the read edge.
  logic read_q;
  logic capture_clk;

  always_ff @(posedge clk) begin
    read_q <= (macro_men & ren) | (macro_bist_men & bist_ren);
  end

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_q),
    .test_enable (test_enable),
    .gclk        (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    rdata <= dout;
  end

  // BIST ENABLE RULE
  // A_BIST_EN may change only with both enables low a cycle before and after. The enable
  // register has no reset, so its first value out of X is not a change.
  logic macro_quiet;

  assign macro_quiet = (macro_men == 1'b0) && (macro_bist_men == 1'b0);

  a_quiet_before: assert property (
    @(posedge clk) $changed(bist_en) && !$isunknown($past(bist_en)) |-> macro_quiet && $past(macro_quiet)
  );

  a_quiet_after: assert property (
    @(posedge clk) $past($changed(bist_en)) && !$isunknown($past(bist_en, 2)) |-> macro_quiet
  );

endmodule
