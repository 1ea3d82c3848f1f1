// Scaled radix-2 decimation-in-frequency butterfly with a two-stage complex multiply.
module fft_butterfly (
  input  logic        clk,
  input  logic [31:0] top,              // {q, i}
  input  logic [31:0] bottom,
  input  logic [31:0] factor,           // {cosine, sine}, one cycle after top and bottom
  output logic [31:0] out_top,          // (top + bottom) / 2, three cycles later
  output logic [31:0] out_bottom        // (top - bottom) * W / 2
);

  logic signed [16:0] sum_i;
  logic signed [16:0] sum_q;
  logic signed [16:0] diff_i;
  logic signed [16:0] diff_q;
  logic signed [16:0] late_sum_i;
  logic signed [16:0] late_sum_q;
  logic signed [15:0] cosine;
  logic signed [15:0] sine;
  logic signed [32:0] product_ic;
  logic signed [32:0] product_qs;
  logic signed [32:0] product_qc;
  logic signed [32:0] product_is;
  logic signed [17:0] real_scaled;
  logic signed [17:0] imag_scaled;
  logic [15:0]        top_i;
  logic [15:0]        top_q;
  logic [15:0]        real_saturated;
  logic [15:0]        imag_saturated;

  // SUM AND DIFFERENCE
  always_ff @(posedge clk) begin
    sum_i <= 17'(signed'(top[15:0])) + 17'(signed'(bottom[15:0]));
    sum_q <= 17'(signed'(top[31:16])) + 17'(signed'(bottom[31:16]));
    diff_i <= 17'(signed'(top[15:0])) - 17'(signed'(bottom[15:0]));
    diff_q <= 17'(signed'(top[31:16])) - 17'(signed'(bottom[31:16]));
  end

  // PRODUCTS
  assign cosine = factor[31:16];
  assign sine = factor[15:0];

  always_ff @(posedge clk) begin
    product_ic <= diff_i * cosine;
    product_qs <= diff_q * sine;
    product_qc <= diff_q * cosine;
    product_is <= diff_i * sine;
    late_sum_i <= sum_i;
    late_sum_q <= sum_q;
  end

  // ROUND AND SATURATE
  assign real_scaled = 18'((34'(product_ic) + 34'(product_qs) + 34'sd32768) >>> 16);
  assign imag_scaled = 18'((34'(product_qc) - 34'(product_is) + 34'sd32768) >>> 16);
  assign top_i = 16'((late_sum_i + 17'sd1) >>> 1);
  assign top_q = 16'((late_sum_q + 17'sd1) >>> 1);

  always_comb begin
    if (real_scaled > 18'sd32767) begin
      real_saturated = 16'h7fff;
    end else if (real_scaled < -18'sd32768) begin
      real_saturated = 16'h8000;
    end else begin
      real_saturated = real_scaled[15:0];
    end
    if (imag_scaled > 18'sd32767) begin
      imag_saturated = 16'h7fff;
    end else if (imag_scaled < -18'sd32768) begin
      imag_saturated = 16'h8000;
    end else begin
      imag_saturated = imag_scaled[15:0];
    end
  end

  always_ff @(posedge clk) begin
    out_top <= {top_q, top_i};
    out_bottom <= {imag_saturated, real_saturated};
  end

endmodule
