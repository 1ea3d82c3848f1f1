// Self-test compare of one SRAM port's registered read word against a two-bit expected pattern.
module mbist_compare #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0] data,
  input  logic             compare,
  input  logic [1:0]       expect_bits,     // odd bits, even bits
  output logic             fail
);

  logic [WIDTH/2-1:0] even_bits;
  logic [WIDTH/2-1:0] odd_bits;
  logic               even_wrong;
  logic               odd_wrong;

  for (genvar i = 0; i < WIDTH / 2; i++) begin : g_split
    assign even_bits[i] = data[2*i];
    assign odd_bits[i]  = data[2*i+1];
  end

  // Every expected word is one value on the even bits and one on the odd bits, so each half is
  // checked as all ones or as no one, with no per-bit compare.
  assign even_wrong = expect_bits[0] ? ~&even_bits : |even_bits;
  assign odd_wrong  = expect_bits[1] ? ~&odd_bits  : |odd_bits;

  assign fail = compare & (even_wrong | odd_wrong);

endmodule
