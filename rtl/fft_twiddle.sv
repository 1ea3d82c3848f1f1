// Twiddle factor pipeline: folds the index onto the table's eighth of a turn and unfolds the result.
module fft_twiddle (
  input  logic        clk,
  input  logic [9:0]  index,            // W = exp(-j*2*pi*index/2048)
  output logic [31:0] factor            // {cosine, sine}, three cycles after index
);

  logic [8:0]  offset;
  logic        mirror;
  logic [8:0]  rom_address;
  logic        mirror_rom;
  logic        rotate_rom;
  logic [31:0] rom_value;
  logic [31:0] table_value;
  logic        mirror_table;
  logic        rotate_table;
  logic [15:0] cosine;
  logic [15:0] sine;

  // FOLD
  assign offset = index[8:0];
  assign mirror = (offset > 9'd256);

  always_ff @(posedge clk) begin
    rom_address <= mirror ? 9'(10'd512 - {1'b0, offset}) : offset;
    mirror_rom <= mirror;
    rotate_rom <= index[9];
  end

  // LOOKUP
  fft_twiddle_rom u_rom (
    .address (rom_address),
    .value   (rom_value)
  );

  always_ff @(posedge clk) begin
    table_value <= rom_value;
    mirror_table <= mirror_rom;
    rotate_table <= rotate_rom;
  end

  // UNFOLD, a quarter turn adds (c, s) -> (-s, c)
  assign cosine = mirror_table ? table_value[15:0] : table_value[31:16];
  assign sine = mirror_table ? table_value[31:16] : table_value[15:0];

  always_ff @(posedge clk) begin
    if (rotate_table) begin
      factor <= {-sine, cosine};
    end else begin
      factor <= {cosine, sine};
    end
  end

endmodule
