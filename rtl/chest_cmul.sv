// Equalizer multiply of a bin by the conjugate channel, real part then imaginary part.
module chest_cmul (
  input  logic        clk,
  input  logic        load,                 // operands taken
  input  logic [31:0] bin,                  // {q, i}
  input  logic [31:0] channel,              // {q, i}
  input  logic        real_step,            // products of the real part this cycle
  input  logic        real_sum,             // sum of the real part this cycle
  output logic [31:0] operand_bin,
  output logic [32:0] sum
);

  logic signed [15:0] bin_i;
  logic signed [15:0] bin_q;
  logic signed [15:0] channel_i;
  logic signed [15:0] channel_q;
  logic signed [15:0] factor_a;
  logic signed [15:0] factor_b;
  logic signed [31:0] product_a;
  logic signed [31:0] product_b;

  assign operand_bin = {bin_q, bin_i};

  // OPERANDS
  always_ff @(posedge clk) begin
    if (load) begin
      bin_i <= $signed(bin[15:0]);
      bin_q <= $signed(bin[31:16]);
      channel_i <= $signed(channel[15:0]);
      channel_q <= $signed(channel[31:16]);
    end
  end

  // PRODUCTS
  // real = i * ci + q * cq, imaginary = q * ci - i * cq
  assign factor_a = real_step ? bin_i : bin_q;
  assign factor_b = real_step ? bin_q : bin_i;

  always_ff @(posedge clk) begin
    product_a <= factor_a * channel_i;
    product_b <= factor_b * channel_q;
  end

  // SUM
  always_ff @(posedge clk) begin
    if (real_sum) begin
      sum <= 33'(product_a) + 33'(product_b);
    end else begin
      sum <= 33'(product_a) - 33'(product_b);
    end
  end

endmodule
