// Add-compare-select for one trellis state, modulo path metrics.
module viterbi_acs #(
  parameter int METRIC_BITS = 10,
  parameter int BRANCH_BITS = 6
) (
  input  logic [METRIC_BITS-1:0] metric_even,   // predecessor ending in 0
  input  logic [METRIC_BITS-1:0] metric_odd,    // predecessor ending in 1
  input  logic [BRANCH_BITS-1:0] branch_even,
  input  logic [BRANCH_BITS-1:0] branch_odd,
  output logic [METRIC_BITS-1:0] metric_new,
  output logic                   decision       // 1 selects the odd predecessor
);

  logic [METRIC_BITS-1:0] candidate_even;
  logic [METRIC_BITS-1:0] candidate_odd;
  logic [METRIC_BITS-1:0] branch_difference;
  logic [METRIC_BITS-1:0] difference;

  assign candidate_even = metric_even + METRIC_BITS'(branch_even);
  assign candidate_odd = metric_odd + METRIC_BITS'(branch_odd);

  // The sign of the modulo difference orders the candidates, because their true
  // distance stays below half the metric range. It is formed from the metrics
  // directly so that the compare does not wait for the candidate sums.
  assign branch_difference = METRIC_BITS'(branch_odd) - METRIC_BITS'(branch_even);
  assign difference = metric_odd - metric_even + branch_difference;
  assign decision = difference[METRIC_BITS-1];

  assign metric_new = decision ? candidate_odd : candidate_even;

endmodule
