// Word addresses of one butterfly group: two words that share a partner bit, one in each bank.
module fft_address (
  input  logic [8:0] group,
  input  logic [9:0] partner,           // one-hot bit that separates the two words
  output logic       swap,              // first word lies in bank 1
  output logic [8:0] address_first,
  output logic [8:0] address_second
);

  logic [9:0] low_mask;
  logic [8:0] spread;               // word number without its top bit
  logic [8:0] second;

  // insert a zero at the partner bit
  assign low_mask = partner - 10'd1;
  assign spread = 9'(({1'b0, group} & low_mask) | (({1'b0, group} & ~low_mask) << 1));
  assign second = spread | partner[8:0];

  // bank is the parity of the word number, so the pair always splits
  assign swap = ^group;
  assign address_first = spread;
  assign address_second = second;

endmodule
