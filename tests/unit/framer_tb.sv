// Unit testbench of the framer against the model's derotated points.
`timescale 1ns / 1ps

module framer_tb;

  localparam int Symbols = 5;
  localparam int Points = 2048;
  localparam int SymbolSamples = 2160;
  localparam int Dropped = 3;
  localparam int Samples = 1234 + SymbolSamples * Symbols + 500;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cfg_dsp_enable = 1'b0;
  logic        dsp_open = 1'b0;
  logic [31:0] cfg_nco_freq = '0;
  logic [11:0] cfg_sym_offset = '0;
  logic [8:0]  cfg_frame_align = '0;
  logic        cfg_frame_align_stb = 1'b0;
  logic        smp_valid = 1'b0;
  logic [15:0] smp_i = '0;
  logic [15:0] smp_q = '0;
  logic        sym_wr_valid;
  logic [10:0] sym_wr_index;
  logic [31:0] sym_wr_data;
  logic        sym_wr_last;
  logic        sym_wr_frame_start;
  logic [8:0]  sym_wr_row;
  logic        sym_buf_ready = 1'b1;
  logic        st_sym_dropped_inc;

  logic [31:0] sample_words [Samples];
  logic [31:0] point_words [Symbols*Points];
  logic [31:0] nco_words [Symbols];
  logic [11:0] offset_word [1];
  int          offset;
  int          errors = 0;
  int          symbol = 0;
  int          point = 0;
  int          drops = 0;
  int          rows [Symbols] = '{0, 1, 510, 511, 0};

  always #4.2 clk = ~clk;

  framer dut (.*);

  // SAMPLE SOURCE
  initial begin
    $readmemh("framer_samples.hex", sample_words);
    $readmemh("framer_points.hex", point_words);
    $readmemh("framer_words.hex", nco_words);
    $readmemh("framer_offset.hex", offset_word);
    offset = int'(offset_word[0]);
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    cfg_dsp_enable <= 1'b1;
    cfg_sym_offset <= offset_word[0];
    cfg_nco_freq <= nco_words[0];

    // samples while the port is closed are not taken
    for (int k = 0; k < 40; k++) begin
      smp_valid <= 1'b1;
      smp_i <= 16'(k * 977);
      smp_q <= 16'(k * 131);
      @(posedge clk);
      smp_valid <= 1'b0;
      repeat (7) @(posedge clk);
    end
    dsp_open <= 1'b1;
    @(posedge clk);

    for (int k = 0; k < offset + SymbolSamples * Symbols; k++) begin
      // next symbol's word, written in the middle of the symbol before
      for (int n = 1; n < Symbols; n++) begin
        if (k == offset + SymbolSamples * (n - 1) + 1000) begin
          cfg_nco_freq <= nco_words[n];
        end
      end
      if (k == offset + SymbolSamples + 500) begin
        cfg_frame_align <= 9'd510;
        cfg_frame_align_stb <= 1'b1;
      end
      sym_buf_ready <= !(k >= offset + SymbolSamples * Dropped + 100 && k < offset + SymbolSamples * Dropped + 120);
      smp_valid <= 1'b1;
      smp_i <= sample_words[k][15:0];
      smp_q <= sample_words[k][31:16];
      @(posedge clk);
      smp_valid <= 1'b0;
      cfg_frame_align_stb <= 1'b0;
      repeat (7 + $urandom_range(3, 0)) @(posedge clk);
    end
    repeat (20) @(posedge clk);

    if (symbol != Symbols) begin
      $error("%0d symbols seen, %0d expected", symbol, Symbols);
      errors++;
    end
    if (drops != 1) begin
      $error("%0d drops counted, 1 expected", drops);
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "FAIL framer: %0d errors", errors);
    end
    $display("PASS framer: %0d symbols, one dropped, rows and words as the model", symbol);
    $finish;
  end

  // CHECK EACH POINT
  always @(posedge clk) begin
    if (st_sym_dropped_inc) begin
      drops++;
      if (symbol == Dropped) begin
        symbol++;
      end
    end
    if (sym_wr_valid) begin
      if (symbol >= Symbols) begin
        $error("point after the last symbol");
        errors++;
      end else begin
        if (sym_wr_index != 11'(point) || sym_wr_last != (point == Points - 1)) begin
          $error("symbol %0d: index %0d last %0b, expected %0d", symbol, sym_wr_index, sym_wr_last, point);
          errors++;
        end
        if (sym_wr_row != 9'(rows[symbol]) || sym_wr_frame_start != (rows[symbol] == 0)) begin
          $error("symbol %0d: row %0d frame start %0b", symbol, sym_wr_row, sym_wr_frame_start);
          errors++;
        end
        if (sym_wr_data !== point_words[symbol*Points + point]) begin
          if (errors < 10) begin
            $error("symbol %0d point %0d: got %08h expected %08h", symbol, point,
                   sym_wr_data, point_words[symbol*Points + point]);
          end
          errors++;
        end
        if (point == Points - 1) begin
          point = 0;
          symbol++;
        end else begin
          point++;
        end
      end
    end
  end

  initial begin
    #200ms;
    $fatal(1, "FAIL framer: timeout");
  end

endmodule
