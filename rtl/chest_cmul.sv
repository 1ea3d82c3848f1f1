// Equalizer multiply of a bin by the conjugate channel, real part then imaginary part.
module chest_cmul (
  input  logic        clk,
  input  logic        load,                 // operands taken
  input  logic [31:0] bin,                  // {q, i}
  input  logic [31:0] channel,              // {q, i}
  input  logic        real_step,            // products of the real part this cycle
  output logic [31:0] operand_bin,
  output logic [32:0] sum
);

  logic signed [15:0] bin_i;
  logic signed [15:0] bin_q;
  logic signed [15:0] channel_i;
  logic signed [15:0] channel_q;
  logic signed [15:0] factor_a;
  logic signed [16:0] factor_b;
  logic signed [23:0] product_a_low;
  logic signed [23:0] product_a_high;
  logic signed [24:0] product_b_low;
  logic signed [24:0] product_b_high;

  assign operand_bin = {bin_q, bin_i};

  // OPERANDS
  // real = i * ci + q * cq, imaginary = q * ci + (-i) * cq. The factors are
  // swapped and negated in their registers so that the multipliers start from flops.
  always_ff @(posedge clk) begin
    if (load) begin
      bin_i <= $signed(bin[15:0]);
      bin_q <= $signed(bin[31:16]);
      channel_i <= $signed(channel[15:0]);
      channel_q <= $signed(channel[31:16]);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      factor_a <= $signed(bin[15:0]);
      factor_b <= 17'($signed(bin[31:16]));
    end else if (real_step) begin
      factor_a <= bin_q;
      factor_b <= -17'(bin_i);
    end
  end

  // PARTIAL PRODUCTS
  // Each multiply is split on the channel byte, and the four parts are added in the
  // next stage, to keep a 16-bit multiply out of one cycle.
  always_ff @(posedge clk) begin
    product_a_low <= factor_a * $signed({1'b0, channel_i[7:0]});
    product_a_high <= factor_a * $signed(channel_i[15:8]);
    product_b_low <= factor_b * $signed({1'b0, channel_q[7:0]});
    product_b_high <= factor_b * $signed(channel_q[15:8]);
  end

  // SUM
  always_ff @(posedge clk) begin
    sum <= 33'(signed'({product_a_high, 8'd0})) + 33'(product_a_low)
         + 33'(signed'({product_b_high, 8'd0})) + 33'(product_b_low);
  end

endmodule
