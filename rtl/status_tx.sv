// Saturating status counters of one fast domain and their held snapshot.
module status_tx #(
  parameter int COUNTERS = 2
) (
  input  logic                     clk,
  input  logic                     clear,
  input  logic [COUNTERS-1:0]      increment,
  input  logic                     load,
  output logic [16*COUNTERS-1:0]   snapshot      // counter 0 lowest
);

  logic [16*COUNTERS-1:0] counts;

  // COUNTERS
  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (clear) begin
        counts[16*i +: 16] <= 16'd0;
      end else if (increment[i] && (counts[16*i +: 16] != 16'hFFFF)) begin
        counts[16*i +: 16] <= counts[16*i +: 16] + 16'd1;
      end
    end
  end

  // SNAPSHOT
  // Taken with each link capture and held until the next, which the ring side
  // starts only after it has copied this one.
  always_ff @(posedge clk) begin
    if (load) begin
      snapshot <= counts;
    end
  end

endmodule
