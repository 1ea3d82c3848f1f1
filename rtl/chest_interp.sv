// Linear interpolation of the channel between the two references bounding a partition.
module chest_interp (
  input  logic        clk,
  input  logic        advance,              // lower <= upper, upper <= estimate
  input  logic [39:0] estimate,             // {q, i} of the next upper reference
  input  logic [4:0]  offset,               // data subcarrier 0..17 of the partition
  output logic [31:0] channel               // {q, i}, two cycles after offset
);

  logic signed [19:0] lower_i;
  logic signed [19:0] lower_q;
  logic signed [19:0] upper_i;
  logic signed [19:0] upper_q;
  logic signed [20:0] slope_i;
  logic signed [20:0] slope_q;
  logic        [7:0]  weight;
  logic signed [28:0] step_i;
  logic signed [28:0] step_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [29:0] sum_i;                // bits 11:0 only carry into the result
  logic signed [29:0] sum_q;
  /* verilator lint_on UNUSEDSIGNAL */

  chest_weight_rom u_weight (
    .offset (offset),
    .weight (weight)
  );

  // PARTITION BOUNDS
  always_ff @(posedge clk) begin
    if (advance) begin
      lower_i <= upper_i;
      lower_q <= upper_q;
      upper_i <= $signed(estimate[19:0]);
      upper_q <= $signed(estimate[39:20]);
      slope_i <= $signed(estimate[19:0]) - upper_i;
      slope_q <= $signed(estimate[39:20]) - upper_q;
    end
  end

  // WEIGHTED SLOPE
  always_ff @(posedge clk) begin
    step_i <= slope_i * $signed({1'b0, weight});
    step_q <= slope_q * $signed({1'b0, weight});
  end

  // ESTIMATE AT THE SUBCARRIER
  // The sum lies between the two bounds scaled by 256, so bits 27:12 hold it whole.
  assign sum_i = 30'(signed'({lower_i, 8'd0})) + 30'(step_i);
  assign sum_q = 30'(signed'({lower_q, 8'd0})) + 30'(step_q);

  always_ff @(posedge clk) begin
    channel <= {sum_q[27:12], sum_i[27:12]};
  end

endmodule
