// Unit testbench of the FFT against the model's bins, with the estimator's reads and releases.
`timescale 1ns / 1ps

module fft_tb;

  localparam int Symbols = 5;
  localparam int Points = 2048;
  localparam int CycleLimit = 17280 - 1500;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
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

  always #4.2 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  fft dut (.*);

  // SYMBOL WRITER, a framer that waits instead of dropping
  task automatic write_symbol(input int s, input int stop);
    for (int n = 0; n < stop; n++) begin
      sym_wr_valid <= 1'b1;
      sym_wr_index <= 11'(n);
      sym_wr_data <= point_words[s*Points + n];
      sym_wr_last <= (n == Points - 1);
      sym_wr_frame_start <= (s == 2);
      sym_wr_row <= 9'(100 + s);
      @(posedge clk);
      sym_wr_valid <= 1'b0;
      sym_wr_last <= 1'b0;
      repeat ((s == 0) ? 7 : $urandom_range(2, 0)) @(posedge clk);
    end
  endtask

  initial begin
    $readmemh("fft_points.hex", point_words);
    $readmemh("fft_bins.hex", bin_words);
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);
    for (int s = 0; s < Symbols; s++) begin
      while (!sym_buf_ready) begin
        waited_full++;
        @(posedge clk);
      end
      write_symbol(s, Points);
      last_write_cycle[s] = cycle;
      written++;
      // a framer spends at least the prefix before the next first point
      repeat (2) @(posedge clk);
    end
  end

  // TRANSFORM TIME, engine start to bins
  always @(posedge clk) begin
    if (dut.engine_start) begin
      start_cycle <= cycle;
    end
    if (dut.engine_done) begin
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
          @(posedge clk);
        end
        bin_rd_en <= 1'b0;
      end
      begin
        for (int r = 0; r < Points; r++) begin
          @(posedge clk);
          while (!bin_rd_valid) begin
            @(posedge clk);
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
    wait (rst_n);
    for (int s = 0; s < Symbols; s++) begin
      while (bins_valid !== 1'b1 || written <= s) begin
        @(posedge clk);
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
      repeat ((s == 1) ? 30000 : 20) @(posedge clk);
      bins_release <= 1'b1;
      @(posedge clk);
      bins_release <= 1'b0;
      @(posedge clk);
    end
    if (worst_cycles > CycleLimit) begin
      $error("transform took %0d cycles, limit %0d", worst_cycles, CycleLimit);
      errors++;
    end
    if (waited_full == 0) begin
      $error("the writer never found both buffers busy");
      errors++;
    end
    // RESET IN MID-FILL, then a symbol from the first cycle after it
    write_symbol(1, 1000);
    @(negedge clk);
    rst_n <= 1'b0;
    repeat (2) @(posedge clk);
    if (sym_buf_ready !== 1'b1 || bins_valid !== 1'b0) begin
      $error("in reset: ready %b bins %b", sym_buf_ready, bins_valid);
      errors++;
    end
    rst_n <= 1'b1;
    write_symbol(4, Points);
    while (bins_valid !== 1'b1) begin
      @(posedge clk);
    end
    if (bins_row != 9'd104) begin
      $error("after reset: row %0d", bins_row);
      errors++;
    end
    read_symbol(4);
    bins_release <= 1'b1;
    @(posedge clk);
    bins_release <= 1'b0;
    @(posedge clk);
    if (errors != 0 || checked != (Symbols + 1) * Points) begin
      $fatal(1, "FAIL fft: %0d errors in %0d bins", errors, checked);
    end
    $display("PASS fft: %0d symbols and one after a reset in mid-fill, %0d bins, transform %0d cycles at most",
             written, checked, worst_cycles);
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "FAIL fft: timeout");
  end

endmodule
