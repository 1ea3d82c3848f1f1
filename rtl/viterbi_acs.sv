// Add-compare-select for one trellis state, modulo path metrics.
module viterbi_acs #(
  parameter int METRIC_BITS = 9,
  parameter int BRANCH_BITS = 6
) (
  input  logic [METRIC_BITS-1:0] metric_even,         // predecessor ending in 0
  input  logic [METRIC_BITS-1:0] metric_odd,          // predecessor ending in 1
  input  logic [METRIC_BITS-1:0] metric_difference,   // odd minus even, shared by the butterfly
  input  logic [BRANCH_BITS-1:0] branch_even,
  input  logic [BRANCH_BITS-1:0] branch_odd,
  input  logic [BRANCH_BITS:0]   branch_difference,   // odd minus even, signed
  output logic [METRIC_BITS-1:0] metric_new,
  output logic                   decision             // 1 selects the odd predecessor
);

  logic [METRIC_BITS-1:0] candidate_even;
  logic [METRIC_BITS-1:0] candidate_odd;
  logic [METRIC_BITS-1:0] difference;

  assign candidate_even = metric_even + METRIC_BITS'(branch_even);
  assign candidate_odd = metric_odd + METRIC_BITS'(branch_odd);

  // The sign of the modulo difference orders the candidates, because their true
  // distance stays below half the metric range. It is summed from differences
  // so that the compare runs beside the candidate adders.
  assign difference = metric_difference + METRIC_BITS'($signed(branch_difference));
  assign decision = difference[METRIC_BITS-1];

  assign metric_new = decision ? candidate_odd : candidate_even;

endmodule
