// Reset synchronizer whose output both asserts and releases on clock edges.
module reset_edge_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic caught_n;
  logic stage1;
  logic stage2;

  // A pulse of any width clears this flop, so a 1 ns reset is never missed.
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      caught_n <= 1'b0;
    end else begin
      caught_n <= 1'b1;
    end
  end

  // The chain has no reset of its own: assertion reaches its output only on an edge.
  always_ff @(posedge clk) begin
    stage1 <= caught_n;
    stage2 <= stage1;
  end

  // scan controls the reset from its pin
  assign rst_out_n = test_mode ? rst_in_n : stage2;

endmodule
