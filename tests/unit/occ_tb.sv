// Testbench of the two clock controllers in every mode.
`timescale 1ns/1ps
module occ_tb;

  localparam realtime DSP_HALF  = 4.199;
  localparam realtime FEC_HALF  = 4.3475;
  localparam realtime SCAN_HALF = 20.0;

  logic clk_dsp = 1'b0;
  logic clk_fec = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic test_occ_sel = 1'b0;
  logic root_dsp;
  logic root_fec;

  int edges_dsp;
  int edges_fec;
  int pll_edges_dsp;
  int errors;
  realtime last_rise_dsp;
  realtime last_rise_fec;
  realtime gap_dsp;
  realtime gap_fec;
  realtime narrow;

  always #(DSP_HALF) clk_dsp = ~clk_dsp;
  always #(FEC_HALF) clk_fec = ~clk_fec;

  occ u_occ_dsp (
    .pll_clk   (clk_dsp),
    .scan_clk  (scan_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .select    (~test_occ_sel),
    .clk_out   (root_dsp)
  );

  occ u_occ_fec (
    .pll_clk   (clk_fec),
    .scan_clk  (scan_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .select    (test_occ_sel),
    .clk_out   (root_fec)
  );

  // EDGE COUNTERS AND PULSE WIDTHS
  realtime high_since_dsp;
  realtime high_since_fec;

  always @(posedge root_dsp) begin
    edges_dsp++;
    gap_dsp = $realtime - last_rise_dsp;
    last_rise_dsp = $realtime;
    high_since_dsp = $realtime;
  end

  always @(posedge root_fec) begin
    edges_fec++;
    gap_fec = $realtime - last_rise_fec;
    last_rise_fec = $realtime;
    high_since_fec = $realtime;
  end

  always @(negedge root_dsp) begin
    if ($realtime - high_since_dsp < narrow) begin
      $error("clk_dsp root pulse of %0.3f ns", $realtime - high_since_dsp);
    end
  end

  always @(negedge root_fec) begin
    if ($realtime - high_since_fec < narrow) begin
      $error("clk_fec root pulse of %0.3f ns", $realtime - high_since_fec);
    end
  end

  always @(posedge clk_dsp) begin
    pll_edges_dsp++;
  end

  // CHECKS
  task automatic expect_edges(input string what, input int dsp, input int fec);
    if (edges_dsp != dsp || edges_fec != fec) begin
      $error("%s: %0d dsp and %0d fec root edges, expected %0d and %0d", what, edges_dsp, edges_fec, dsp, fec);
      errors++;
    end
    edges_dsp = 0;
    edges_fec = 0;
  endtask

  task automatic shift(input int cycles);
    repeat (cycles) begin
      #(SCAN_HALF) scan_clk = 1'b1;
      #(SCAN_HALF) scan_clk = 1'b0;
    end
  endtask

  // A capture lowers scan_en with scan_clk low, waits and raises it again.
  task automatic capture(input logic sel, input realtime offset);
    test_occ_sel = sel;
    #(offset);
    scan_en = 1'b0;
    #(150.0);
    scan_en = 1'b1;
    #(SCAN_HALF);
  endtask

  initial begin
    narrow = 3.5;

    // functional
    #(40.0) rst_n = 1'b1;
    #(20.0);
    edges_dsp = 0;
    edges_fec = 0;
    pll_edges_dsp = 0;
    #(400.0);
    if (edges_dsp != pll_edges_dsp || edges_dsp < 45 || edges_fec < 45) begin
      $error("functional: %0d root edges for %0d PLL edges", edges_dsp, pll_edges_dsp);
      errors++;
    end

    // shift with scan_clk idle: no PLL pulse
    @(negedge clk_dsp);
    test_mode = 1'b1;
    scan_en = 1'b1;
    #(1.0);
    edges_dsp = 0;
    edges_fec = 0;
    #(300.0);
    expect_edges("shift, scan_clk idle", 0, 0);

    // shift
    shift(12);
    expect_edges("shift", 12, 12);

    // capture on each controller, at several phases
    for (int round = 0; round < 16; round++) begin
      capture(round[0], 0.37 * round);
      if (round[0]) begin
        expect_edges($sformatf("capture %0d on fec", round), 0, 2);
        if (gap_fec < 2.0 * FEC_HALF - 0.01 || gap_fec > 2.0 * FEC_HALF + 0.01) begin
          $error("capture %0d: fec pulses %0.3f ns apart", round, gap_fec);
          errors++;
        end
      end else begin
        expect_edges($sformatf("capture %0d on dsp", round), 2, 0);
        if (gap_dsp < 2.0 * DSP_HALF - 0.01 || gap_dsp > 2.0 * DSP_HALF + 0.01) begin
          $error("capture %0d: dsp pulses %0.3f ns apart", round, gap_dsp);
          errors++;
        end
      end
      shift(3);
      expect_edges("shift after capture", 3, 3);
    end

    // back to functional
    test_mode = 1'b0;
    scan_en = 1'b0;
    #(100.0);
    edges_dsp = 0;
    pll_edges_dsp = 0;
    #(200.0);
    if (edges_dsp != pll_edges_dsp) begin
      $error("functional again: %0d root edges for %0d PLL edges", edges_dsp, pll_edges_dsp);
      errors++;
    end

    if (errors == 0) begin
      $display("OCC PASS");
    end else begin
      $error("OCC FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
