// Bit 0 of word 5 of every sample-buffer bank is stuck at 0 while the testbench sets macro_fault,
// so March C- fails those eight macros (fail flags 00011111111). It is bound into the macro model
// and acts the same on the RTL and on a netlist.
module bank_stuck_cell #(
  parameter int ADDRESS_BITS = 9
) (
  input wire clk
);

  always @(negedge clk)
    if (ADDRESS_BITS == 9 && bsync_tb.macro_fault)
      SRAM_1P_behavioral_bm_bist.memory[5][0] <= 1'b0;

endmodule

bind SRAM_1P_behavioral_bm_bist bank_stuck_cell #(.ADDRESS_BITS(P_ADDR_WIDTH)) u_stuck_cell (.clk(CLK_MUX));
