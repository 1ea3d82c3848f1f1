// Unit testbench of the FFT against the model's bins, with the estimator's reads and releases.
`timescale 1ns / 1ps

module fft_tb;

  localparam int Symbols = 5;
  localparam int Points = 2048;
  localparam int CycleLimit = 17280 - 1500;
  localparam int Gates = 12;
  localparam int Groups = 11 * 512;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        scan_en = 1'b0;
  logic        sym_wr_valid = 1'b0;
  logic [10:0] sym_wr_index = '0;
  logic [31:0] sym_wr_data = '0;
  logic        sym_wr_last = 1'b0;
  logic        sym_wr_frame_start = 1'b0;
  logic [8:0]  sym_wr_row = '0;
  logic        sym_buf_ready;
  logic        bins_valid;
  logic        bins_frame_start;
  logic [8:0]  bins_row;
  logic        bin_rd_en = 1'b0;
  logic [10:0] bin_rd_index = '0;
  logic        bin_rd_valid;
  logic [31:0] bin_rd_data;
  logic        bins_release = 1'b0;

  // SELF-TEST PORTS, IDLE
  logic        quiet;
  logic        bist_en = 1'b0;
  logic        bist_men = 1'b0;
  logic        bist_wen = 1'b0;
  logic        bist_ren = 1'b0;
  logic [8:0]  bist_addr = '0;
  logic [1:0]  bist_data = '0;
  logic [1:0]  bist_mask = '0;
  logic        bist_capture = 1'b0;
  logic        bist_compare = 1'b0;
  logic [1:0]  bist_expect = '0;
  logic [3:0]  bist_fail;

  logic [31:0] point_words [Symbols*Points];
  logic [31:0] bin_words [Symbols*Points];
  longint      cycle = 0;
  longint      last_write_cycle [Symbols];
  int          errors = 0;
  int          written = 0;
  int          checked = 0;
  int          worst_cycles = 0;
  int          waited_full = 0;
  longint      start_cycle;
  int          transform_cycles;
  int          transforms = 0;
  int          read_requests = 0;
  int          fill_points = 0;
  longint      macro_accesses = 0;
  longint      expected_accesses;
  int          read_edges;
  int          bank_edges;

  always #4.2 clk = ~clk;

  // The bench acts 1 ns after each edge, so that no input changes at the edge that samples it.
  logic        bench_clk;
  assign #1 bench_clk = clk;

  // Reset falls after time 0, so that every register sees its edge whether its clock runs or not.
  initial begin
    #1 rst_n = 1'b0;
  end

  always @(posedge bench_clk) begin
    cycle <= cycle + 1;
  end

  fft dut (.*);

  // GATED CLOCKS
  string       gate_names [Gates] = '{"bank 0", "bank 1", "bank 2", "bank 3", "request 0", "request 1",
                                      "tag 0", "tag 1", "read", "control", "datapath", "held"};
  logic        gated [Gates];
  int          edges [Gates];
  int          mark [Gates];
  int          early_edges = 0;

  assign gated[0] = dut.bank_clk[0];
  assign gated[1] = dut.bank_clk[1];
  assign gated[2] = dut.bank_clk[2];
  assign gated[3] = dut.bank_clk[3];
  assign gated[4] = dut.request_clk[0];
  assign gated[5] = dut.request_clk[1];
  assign gated[6] = dut.tag_clk[0];
  assign gated[7] = dut.tag_clk[1];
  assign gated[8] = dut.read_clk;
  assign gated[9] = dut.u_engine.control_clk;
  assign gated[10] = dut.u_engine.datapath_clk;
  assign gated[11] = dut.u_engine.held_clk;

  for (genvar g = 0; g < Gates; g++) begin : g_edges
    initial edges[g] = 0;
    always @(posedge gated[g]) begin
      if (rst_n) begin
        edges[g] = edges[g] + 1;
      end
    end
  end

  always @(posedge dut.u_engine.early_clk) begin
    if (rst_n) begin
      early_edges = early_edges + 1;
    end
  end

  task automatic mark_edges();
    for (int g = 0; g < Gates; g++) begin
      mark[g] = edges[g];
    end
  endtask

  // Every gate named in must_idle has stayed closed since the mark.
  task automatic check_closed(input string window, input logic [Gates-1:0] must_idle);
    for (int g = 0; g < Gates; g++) begin
      if (must_idle[g] && edges[g] != mark[g]) begin
        $error("%s: gated clock %s had %0d edges", window, gate_names[g], edges[g] - mark[g]);
        errors++;
      end
    end
  endtask

  // MACRO ENABLES, asserted only for an access and sampled at the edge that makes it
  always @(posedge clk) begin
    macro_accesses <= macro_accesses + (dut.g_bank[0].u_sram.u_macro.A_MEN === 1'b1)
                                     + (dut.g_bank[1].u_sram.u_macro.A_MEN === 1'b1)
                                     + (dut.g_bank[2].u_sram.u_macro.A_MEN === 1'b1)
                                     + (dut.g_bank[3].u_sram.u_macro.A_MEN === 1'b1);
  end

  for (genvar m = 0; m < 4; m++) begin : g_macro
    always @(posedge clk) begin
      if (rst_n && (dut.g_bank[m].u_sram.u_macro.A_WEN | dut.g_bank[m].u_sram.u_macro.A_REN)
                   !== dut.g_bank[m].u_sram.u_macro.A_MEN) begin
        $error("macro %0d: MEN %b WEN %b REN %b", m, dut.g_bank[m].u_sram.u_macro.A_MEN,
               dut.g_bank[m].u_sram.u_macro.A_WEN, dut.g_bank[m].u_sram.u_macro.A_REN);
        errors++;
      end
    end
  end

  always @(posedge clk) begin
    if (bin_rd_en && bins_valid) begin
      read_requests <= read_requests + 1;
    end
    if (sym_wr_valid && sym_buf_ready) begin
      fill_points <= fill_points + 1;
    end
  end

  // SYMBOL WRITER, a framer that waits instead of dropping
  task automatic write_symbol(input int s, input int stop);
    for (int n = 0; n < stop; n++) begin
      // the first fill runs alone: only its own request gate opens, once a point
      if (s == 0 && written == 0) begin
        if (n == 0) begin
          mark_edges();
        end
        if (n == Points - 1) begin
          check_closed("first fill", ~(Gates'(1) << 4));
          if (edges[4] - mark[4] != Points - 1) begin
            $error("first fill: request gate 0 had %0d edges for %0d points", edges[4] - mark[4], Points - 1);
            errors++;
          end
        end
      end
      sym_wr_valid <= 1'b1;
      sym_wr_index <= 11'(n);
      sym_wr_data <= point_words[s*Points + n];
      sym_wr_last <= (n == Points - 1);
      sym_wr_frame_start <= (s == 2);
      sym_wr_row <= 9'(100 + s);
      @(posedge bench_clk);
      sym_wr_valid <= 1'b0;
      sym_wr_last <= 1'b0;
      repeat ((s == 0) ? 7 : $urandom_range(2, 0)) @(posedge bench_clk);
    end
  endtask

  initial begin
    $readmemh("fft_points.hex", point_words);
    $readmemh("fft_bins.hex", bin_words);
    repeat (5) @(posedge bench_clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge bench_clk);
    for (int s = 0; s < Symbols; s++) begin
      while (!sym_buf_ready) begin
        waited_full++;
        @(posedge bench_clk);
      end
      write_symbol(s, Points);
      last_write_cycle[s] = cycle;
      written++;
      // a framer spends at least the prefix before the next first point
      repeat (2) @(posedge bench_clk);
    end
  end

  // TRANSFORM TIME, engine start to bins
  always @(posedge bench_clk) begin
    if (dut.engine_start) begin
      start_cycle <= cycle;
    end
    if (dut.engine_done) begin
      transforms <= transforms + 1;
      transform_cycles <= int'(cycle - start_cycle);
      if (int'(cycle - start_cycle) > worst_cycles) begin
        worst_cycles <= int'(cycle - start_cycle);
      end
    end
  end

  // ESTIMATOR, reads every bin in a scrambled order
  task automatic read_symbol(input int s);
    int issued = 0;
    int index;
    fork
      begin
        while (issued < Points) begin
          if ($urandom_range(3, 0) != 0) begin
            bin_rd_en <= 1'b1;
            bin_rd_index <= 11'((issued * 1237 + s * 311) % Points);
            issued++;
          end else begin
            bin_rd_en <= 1'b0;
          end
          @(posedge bench_clk);
        end
        bin_rd_en <= 1'b0;
      end
      begin
        for (int r = 0; r < Points; r++) begin
          @(posedge bench_clk);
          while (!bin_rd_valid) begin
            @(posedge bench_clk);
          end
          index = (r * 1237 + s * 311) % Points;
          if (bin_rd_data !== bin_words[s*Points + index]) begin
            if (errors < 10) begin
              $error("symbol %0d bin %0d: got %08h expected %08h", s, index, bin_rd_data, bin_words[s*Points + index]);
            end
            errors++;
          end
          checked++;
        end
      end
    join
  endtask

  // SYMBOLS IN TURN, each released after its reads
  initial begin
    longint ready_cycle;
    wait (!rst_n);
    wait (rst_n);
    for (int s = 0; s < Symbols; s++) begin
      while (bins_valid !== 1'b1 || written <= s) begin
        @(posedge bench_clk);
      end
      ready_cycle = cycle;
      $display("symbol %0d: bins ready %0d cycles after its last point, transform %0d cycles",
               s, ready_cycle - last_write_cycle[s], transform_cycles);
      if (bins_row != 9'(100 + s) || bins_frame_start != (s == 2)) begin
        $error("symbol %0d: tags row %0d frame start %0b", s, bins_row, bins_frame_start);
        errors++;
      end
      read_symbol(s);
      // hold the second symbol so that both buffers fill
      repeat ((s == 1) ? 30000 : 20) @(posedge bench_clk);
      bins_release <= 1'b1;
      @(posedge bench_clk);
      bins_release <= 1'b0;
      @(posedge bench_clk);
    end
    if (worst_cycles > CycleLimit) begin
      $error("transform took %0d cycles, limit %0d", worst_cycles, CycleLimit);
      errors++;
    end
    if (waited_full == 0) begin
      $error("the writer never found both buffers busy");
      errors++;
    end

    // IDLE, every gate closed
    repeat (10) @(posedge bench_clk);
    @(negedge bench_clk);
    mark_edges();
    repeat (2000) @(negedge bench_clk);
    check_closed("idle", '1);

    // REQUEST WITHOUT BINS, valid four cycles later and no macro access
    bin_rd_en <= 1'b1;
    bin_rd_index <= 11'd5;
    @(posedge bench_clk);
    bin_rd_en <= 1'b0;
    repeat (3) @(posedge bench_clk);
    @(negedge bench_clk);
    if (bin_rd_valid !== 1'b1) begin
      $error("request without bins: no bin_rd_valid after four cycles");
      errors++;
    end
    @(negedge bench_clk);
    if (bin_rd_valid !== 1'b0) begin
      $error("request without bins: bin_rd_valid longer than one cycle");
      errors++;
    end
    repeat (10) @(negedge bench_clk);
    check_closed("request without bins", ~(Gates'(1) << 8));
    if (edges[8] - mark[8] != 5) begin
      $error("request without bins: read gate had %0d edges, 5 expected", edges[8] - mark[8]);
      errors++;
    end

    // ABANDONED FILL, a new point 0 restarts the buffer
    write_symbol(2, 600);
    repeat (40) @(posedge bench_clk);
    write_symbol(3, Points);
    written++;
    while (bins_valid !== 1'b1) begin
      @(posedge bench_clk);
    end
    if (bins_row != 9'd103 || bins_frame_start != 1'b0) begin
      $error("after an abandoned fill: row %0d frame start %0b", bins_row, bins_frame_start);
      errors++;
    end
    read_symbol(3);
    bins_release <= 1'b1;
    @(posedge bench_clk);
    bins_release <= 1'b0;
    repeat (10) @(posedge bench_clk);

    // ACCESS COUNTS, one macro cycle for every point, engine access and bin read
    expected_accesses = longint'(fill_points) + longint'(transforms) * Groups * 4 + read_requests;
    if (macro_accesses != expected_accesses) begin
      $error("%0d macro cycles with MEN, %0d accesses expected", macro_accesses, expected_accesses);
      errors++;
    end
    bank_edges = edges[0] + edges[1] + edges[2] + edges[3];
    if (bank_edges != transforms * Groups * 2 + read_requests) begin
      $error("bank gates: %0d edges for %0d transforms and %0d bin reads", bank_edges, transforms, read_requests);
      errors++;
    end
    if (edges[11] != transforms * Groups || early_edges != transforms * Groups) begin
      $error("held and early gates: %0d and %0d edges for %0d transforms", edges[11], early_edges, transforms);
      errors++;
    end
    $display("gated clocks: %0d macro accesses, %0d transforms, datapath gate %0d edges, control gate %0d",
             macro_accesses, transforms, edges[10], edges[9]);
    // RESET IN MID-FILL, then a symbol from the first cycle after it
    write_symbol(1, 1000);
    @(negedge bench_clk);
    rst_n <= 1'b0;
    repeat (2) @(posedge bench_clk);
    if (sym_buf_ready !== 1'b1 || bins_valid !== 1'b0) begin
      $error("in reset: ready %b bins %b", sym_buf_ready, bins_valid);
      errors++;
    end
    rst_n <= 1'b1;
    write_symbol(4, Points);
    while (bins_valid !== 1'b1) begin
      @(posedge bench_clk);
    end
    if (bins_row != 9'd104) begin
      $error("after reset: row %0d", bins_row);
      errors++;
    end
    read_symbol(4);
    bins_release <= 1'b1;
    @(posedge bench_clk);
    bins_release <= 1'b0;
    @(posedge bench_clk);
    if (errors != 0 || checked != (Symbols + 2) * Points) begin
      $fatal(1, "FAIL fft: %0d errors in %0d bins", errors, checked);
    end
    $display("PASS fft: %0d symbols, one after an abandoned fill and one after a reset in mid-fill, %0d bins, %s",
             Symbols, checked, $sformatf("transform %0d cycles at most, gates closed when idle", worst_cycles));
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "FAIL fft: timeout");
  end

endmodule
