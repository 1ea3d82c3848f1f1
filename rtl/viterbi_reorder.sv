// Reorders a traceback block of decoded bits into step order.
module viterbi_reorder (
  input  logic clk,
  input  logic rst_n,
  input  logic fill_valid,
  input  logic fill_bit,
  input  logic fill_end,
  input  logic fill_final,
  output logic idle,
  output logic bit_valid,
  output logic bit_value,
  output logic bit_last,
  input  logic bit_ready
);

  localparam int BLOCK = 96;

  // Bits arrive newest first and shift in from the top, so the oldest of a
  // block of any length ends in the top position, and the drain shifts upward.
  logic [BLOCK-1:0] buffer;
  logic [6:0]       filled;
  logic [6:0]       remaining;
  logic             draining;
  logic             final_block;
  logic             drain;

  assign drain = draining & bit_ready;

  always_ff @(posedge clk) begin
    if (fill_valid) begin
      buffer <= {fill_bit, buffer[BLOCK-1:1]};
    end else if (drain) begin
      buffer <= {buffer[BLOCK-2:0], 1'b0};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filled <= 7'd0;
      remaining <= 7'd0;
      draining <= 1'b0;
      final_block <= 1'b0;
    end else if (fill_valid & fill_end) begin
      filled <= 7'd0;
      remaining <= filled + 7'd1;
      draining <= 1'b1;
      final_block <= fill_final;
    end else if (fill_valid) begin
      filled <= filled + 7'd1;
    end else if (drain) begin
      remaining <= remaining - 7'd1;
      if (remaining == 7'd1) begin
        draining <= 1'b0;
      end
    end
  end

  assign idle = ~draining & (filled == 7'd0);
  assign bit_valid = draining;
  assign bit_value = buffer[BLOCK-1];
  assign bit_last = final_block & (remaining == 7'd1);

endmodule
