// Packs soft bits into FIFO words of 15 with the row and frame tags.
module chest_packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        frame_start,
  input  logic        soft_bit_valid,
  input  logic [3:0]  soft_bit,
  output logic        sb_valid,
  output logic [63:0] sb_word
);

  logic [59:0] shifter;
  logic [3:0]  tag;
  logic [3:0]  soft_count;
  logic [5:0]  word_count;
  logic        frame;

  assign sb_word = {tag, shifter};

  // SOFT BITS
  // Soft bit j of a word ends at bits 4j+3:4j after 15 shifts from the top.
  always_ff @(posedge clk) begin
    if (soft_bit_valid) begin
      shifter <= {soft_bit, shifter[59:4]};
    end
  end

  // WORD COUNT AND TAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_count <= '0;
      word_count <= '0;
      frame <= 1'b0;
      tag <= '0;
      sb_valid <= 1'b0;
    end else begin
      sb_valid <= 1'b0;
      if (start) begin
        soft_count <= '0;
        word_count <= '0;
        frame <= frame_start;
      end else if (soft_bit_valid) begin
        if (soft_count == 4'd14) begin
          soft_count <= '0;
          word_count <= word_count + 6'd1;
          sb_valid <= 1'b1;
          tag <= {2'b00, frame && (word_count == 6'd0), word_count == 6'd0};
        end else begin
          soft_count <= soft_count + 4'd1;
        end
      end
    end
  end

endmodule
