// Correlator lane: delay-line tap, shadow tap and complex multiply-accumulate.
module corr_lane (
  input  logic               clk,           // gated lane clock
  input  logic               shadow_clk,    // gated on a preload or a copy
  input  logic        [15:0] delay_in,      // {Q, I} from the previous lane
  input  logic        [15:0] shadow_in,     // {Q, I} from two lanes back
  input  logic         [7:0] reference,     // {Q, I}, 4 bits each
  input  logic               shift,
  input  logic               restore,
  input  logic               copy,          // not in a preload cycle
  input  logic               product_valid, // a product of the pass is formed this cycle
  input  logic               first,         // and it is the first one
  output logic        [15:0] delay_out,
  output logic        [15:0] shadow_out,
  output logic signed [19:0] acc_i,
  output logic signed [19:0] acc_q
);

  logic        [15:0] delay_q;
  logic        [15:0] shadow_q;
  logic signed [12:0] product_i_q;
  logic signed [12:0] product_q_q;
  logic signed [19:0] acc_i_q;
  logic signed [19:0] acc_q_q;
  logic               accumulate_q;
  logic               first_q;

  logic signed  [7:0] sample_i;
  logic signed  [7:0] sample_q;
  logic signed  [3:0] reference_i;
  logic signed  [3:0] reference_q;
  logic signed [12:0] product_i;
  logic signed [12:0] product_q;

  // DELAY LINE AND SHADOW
  always_ff @(posedge clk) begin
    if (restore)
      delay_q <= shadow_q;
    else if (shift)
      delay_q <= delay_in;
  end

  // The shadow clock runs only on a preload or a copy, so a clocked cycle without copy is a
  // preload. The select rests on shadow_in, which moves only in those cycles, to keep the flop
  // inputs off the delay line.
  always_ff @(posedge shadow_clk) begin
    if (copy)
      shadow_q <= delay_q;
    else
      shadow_q <= shadow_in;
  end

  assign delay_out = delay_q;
  assign shadow_out = shadow_q;

  // PRODUCT, x times conj(r)
  assign sample_i = delay_q[7:0];
  assign sample_q = delay_q[15:8];
  assign reference_i = reference[3:0];
  assign reference_q = reference[7:4];

  always_comb begin
    product_i = 13'(sample_i * reference_i) + 13'(sample_q * reference_q);
    product_q = 13'(sample_q * reference_i) - 13'(sample_i * reference_q);
  end

  always_ff @(posedge clk) begin
    product_i_q <= product_i;
    product_q_q <= product_q;
  end

  // ACCUMULATORS
  // The controls are registered here, so the select in front of the adders drives one lane only.
  always_ff @(posedge clk) begin
    accumulate_q <= product_valid;
    first_q <= first;
  end

  always_ff @(posedge clk) begin
    if (accumulate_q) begin
      if (first_q) begin
        acc_i_q <= 20'(product_i_q);
        acc_q_q <= 20'(product_q_q);
      end else begin
        acc_i_q <= acc_i_q + 20'(product_i_q);
        acc_q_q <= acc_q_q + 20'(product_q_q);
      end
    end
  end

  assign acc_i = acc_i_q;
  assign acc_q = acc_q_q;

endmodule
