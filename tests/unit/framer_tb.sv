// Unit testbench of the framer against the model's derotated points.
`timescale 1ns / 1ps

module framer_tb;

  localparam int Symbols = 5;
  localparam int Points = 2048;
  localparam int SymbolSamples = 2160;
  localparam int Dropped = 3;
  localparam int Samples = 1234 + SymbolSamples * Symbols + 500;
  localparam int RestartSymbols = 2;
  localparam int RestartSamples = 321 + SymbolSamples * RestartSymbols;
  localparam logic [8:0] RestartRow = 9'd200;
  localparam int Gates = 11;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        scan_en = 1'b0;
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
  logic        busy;

  logic [31:0] sample_words [Samples];
  logic [31:0] point_words [Symbols*Points];
  logic [31:0] nco_words [Symbols];
  logic [11:0] offset_word [1];
  logic [31:0] restart_samples [RestartSamples];
  logic [31:0] restart_points [RestartSymbols*Points];
  logic [31:0] restart_words [RestartSymbols];
  logic [11:0] restart_offset_word [1];
  int          offset;
  int          restart_offset;
  int          errors = 0;
  int          session = 0;             // 0 first stream, 1 after the restart
  int          symbol = 0;
  int          point = 0;
  int          drops = 0;
  int          accepted;
  int          rows [Symbols] = '{0, 1, 510, 511, 0};

  always #4.2 clk = ~clk;

  // The bench acts 1 ns after each edge, so that no input changes at the edge that samples it.
  logic        bench_clk;
  assign #1 bench_clk = clk;

  // Reset falls after time 0, so that every register sees its edge whether its clock runs or not.
  initial begin
    #1 rst_n = 1'b0;
  end

  framer dut (.*);

  // GATED CLOCKS
  string       gate_names [Gates] = '{"count", "row", "tag", "output", "phase", "sample", "sequence", "sine",
                                      "cosine", "result i", "result q"};
  int          per_sample [Gates] = '{1, 0, 1, 1, 1, 1, 8, 1, 1, 1, 1};
  logic        gated [Gates];
  int          edges [Gates];
  int          mark [Gates];

  assign gated[0] = dut.count_clk;
  assign gated[1] = dut.row_clk;
  assign gated[2] = dut.tag_clk;
  assign gated[3] = dut.output_clk;
  assign gated[4] = dut.u_nco.phase_clk;
  assign gated[5] = dut.u_derotator.sample_clk;
  assign gated[6] = dut.u_derotator.sequence_clk;
  assign gated[7] = dut.u_derotator.sine_clk;
  assign gated[8] = dut.u_derotator.cosine_clk;
  assign gated[9] = dut.u_derotator.result_i_clk;
  assign gated[10] = dut.u_derotator.result_q_clk;

  for (genvar g = 0; g < Gates; g++) begin : g_edges
    initial edges[g] = 0;
    always @(posedge gated[g]) begin
      if (rst_n) begin
        edges[g] = edges[g] + 1;
      end
    end
  end

  task automatic mark_edges();
    for (int g = 0; g < Gates; g++) begin
      mark[g] = edges[g];
    end
  endtask

  // Edges of each gate since the mark, against the count that the window needs.
  task automatic check_edges(input string window, input int expected [Gates]);
    for (int g = 0; g < Gates; g++) begin
      if (edges[g] - mark[g] != expected[g]) begin
        $error("%s: gated clock %s had %0d edges, %0d expected", window, gate_names[g], edges[g] - mark[g],
               expected[g]);
        errors++;
      end
    end
  endtask

  task automatic send_sample(input logic [31:0] word);
    smp_valid <= 1'b1;
    smp_i <= word[15:0];
    smp_q <= word[31:16];
    @(posedge bench_clk);
    smp_valid <= 1'b0;
    cfg_frame_align_stb <= 1'b0;
    repeat (7 + $urandom_range(3, 0)) @(posedge bench_clk);
  endtask

  // SAMPLE SOURCE
  initial begin
    int expected [Gates];
    $readmemh("framer_samples.hex", sample_words);
    $readmemh("framer_points.hex", point_words);
    $readmemh("framer_words.hex", nco_words);
    $readmemh("framer_offset.hex", offset_word);
    $readmemh("framer_restart_samples.hex", restart_samples);
    $readmemh("framer_restart_points.hex", restart_points);
    $readmemh("framer_restart_words.hex", restart_words);
    $readmemh("framer_restart_offset.hex", restart_offset_word);
    offset = int'(offset_word[0]);
    restart_offset = int'(restart_offset_word[0]);
    repeat (5) @(posedge bench_clk);
    rst_n <= 1'b1;
    cfg_dsp_enable <= 1'b1;
    cfg_sym_offset <= offset_word[0];
    cfg_nco_freq <= nco_words[0];

    // samples while the port is closed are not taken
    for (int k = 0; k < 40; k++) begin
      smp_valid <= 1'b1;
      smp_i <= 16'(k * 977);
      smp_q <= 16'(k * 131);
      @(posedge bench_clk);
      smp_valid <= 1'b0;
      repeat (7) @(posedge bench_clk);
    end
    dsp_open <= 1'b1;
    @(posedge bench_clk);
    @(negedge bench_clk);
    mark_edges();

    accepted = offset + SymbolSamples * Symbols;
    for (int k = 0; k < accepted; k++) begin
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
      send_sample(sample_words[k]);
    end
    repeat (20) @(posedge bench_clk);
    @(negedge bench_clk);

    if (symbol != Symbols) begin
      $error("%0d symbols seen, %0d expected", symbol, Symbols);
      errors++;
    end
    if (drops != 1) begin
      $error("%0d drops counted, 1 expected", drops);
      errors++;
    end

    // EACH GATE OPENS ONLY FOR ITS OWN STEPS OF A SAMPLE
    for (int g = 0; g < Gates; g++) begin
      expected[g] = per_sample[g] * accepted;
    end
    expected[1] = Symbols;
    check_edges("open port", expected);

    // IDLE WITH THE PORT OPEN, every gate closed
    mark_edges();
    repeat (1000) @(negedge bench_clk);
    check_edges("idle", '{default: 0});

    // RESTART, the port closes in the prefix of the next symbol and opens on a new stream
    for (int k = accepted; k < accepted + 50; k++) begin
      send_sample(sample_words[k]);
    end
    dsp_open <= 1'b0;
    @(posedge bench_clk);
    cfg_sym_offset <= restart_offset_word[0];
    cfg_nco_freq <= restart_words[0];
    cfg_frame_align <= RestartRow;
    cfg_frame_align_stb <= 1'b1;
    @(posedge bench_clk);
    cfg_frame_align_stb <= 1'b0;
    @(negedge bench_clk);

    // while closed the counters and the phase take the offset and the word on every cycle
    mark_edges();
    repeat (30) @(negedge bench_clk);
    expected = '{default: 0};
    expected[0] = 30;
    expected[4] = 30;
    check_edges("closed port", expected);
    session = 1;
    symbol = 0;
    point = 0;
    dsp_open <= 1'b1;
    @(posedge bench_clk);

    accepted = restart_offset + SymbolSamples * RestartSymbols;
    for (int k = 0; k < accepted; k++) begin
      if (k == restart_offset + 1000) begin
        cfg_nco_freq <= restart_words[1];
      end
      send_sample(restart_samples[k]);
    end
    repeat (20) @(posedge bench_clk);

    if (symbol != RestartSymbols) begin
      $error("after the restart: %0d symbols seen, %0d expected", symbol, RestartSymbols);
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "FAIL framer: %0d errors", errors);
    end
    $display("PASS framer: %0d symbols, one dropped, %0d after a restart, rows and words as the model, %s",
             Symbols, RestartSymbols, "gates open only for their steps");
    $finish;
  end

  // CHECK EACH POINT
  always @(posedge bench_clk) begin
    logic [31:0] expected_word;
    int          expected_row;
    int          limit;
    if (st_sym_dropped_inc) begin
      drops++;
      if (symbol == Dropped) begin
        symbol++;
      end
    end
    if (sym_wr_valid) begin
      limit = (session == 0) ? Symbols : RestartSymbols;
      if (symbol >= limit) begin
        $error("point after the last symbol of stream %0d", session);
        errors++;
      end else begin
        if (session == 0) begin
          expected_word = point_words[symbol*Points + point];
          expected_row = rows[symbol];
        end else begin
          expected_word = restart_points[symbol*Points + point];
          expected_row = int'(RestartRow) + symbol;
        end
        if (sym_wr_index != 11'(point) || sym_wr_last != (point == Points - 1)) begin
          $error("stream %0d symbol %0d: index %0d last %0b, expected %0d", session, symbol, sym_wr_index,
                 sym_wr_last, point);
          errors++;
        end
        if (sym_wr_row != 9'(expected_row) || sym_wr_frame_start != (expected_row == 0)) begin
          $error("stream %0d symbol %0d: row %0d frame start %0b", session, symbol, sym_wr_row,
                 sym_wr_frame_start);
          errors++;
        end
        if (sym_wr_data !== expected_word) begin
          if (errors < 10) begin
            $error("stream %0d symbol %0d point %0d: got %08h expected %08h", session, symbol, point,
                   sym_wr_data, expected_word);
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
