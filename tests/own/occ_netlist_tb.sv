// Netlist simulation of both clock controllers in functional, shift and capture modes.
`timescale 1ns/1ps
module occ_netlist_tb;

  localparam realtime DSP_HALF  = 4.199;
  localparam realtime FEC_HALF  = 4.3475;
  localparam realtime SCAN_HALF = 20.0;
  localparam realtime NARROW    = 3.5;

  logic clk_dsp = 1'b0;
  logic clk_fec = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic test_occ_sel = 1'b0;
  logic rst_dsp_n = 1'b0;
  logic rst_fec_n = 1'b0;
  wire  root_dsp;
  wire  root_fec;

  always #(DSP_HALF) clk_dsp = ~clk_dsp;
  always #(FEC_HALF) clk_fec = ~clk_fec;

  // Pins cut from scan chains are driven unknown: nothing they carry may reach a root.
  occ_cone dut (
    .clk_dsp      (clk_dsp),
    .clk_fec      (clk_fec),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .test_occ_sel (test_occ_sel),
    .rst_dsp_n    (rst_dsp_n),
    .rst_fec_n    (rst_fec_n),
    .cut          (1'bx),
    .root_dsp     (root_dsp),
    .root_fec     (root_fec)
  );

  int errors;
  bit watching;

  // ROOT EDGES
  // Each rising edge is classed by the source edge that it coincides with.
  int       pll_edges [2];
  int       scan_edges [2];
  int       other_edges [2];
  realtime  pll_rise [2];
  realtime  scan_rise;
  realtime  root_rise [2];
  realtime  root_gap [2];

  always @(posedge clk_dsp) pll_rise[0] = $realtime;
  always @(posedge clk_fec) pll_rise[1] = $realtime;
  always @(posedge scan_clk) scan_rise = $realtime;

  task automatic root_edge(input int side, input logic value);
    realtime now;
    if (!watching) return;
    now = $realtime;
    if (value === 1'bx || value === 1'bz) begin
      $error("%s root is unknown at %0.3f ns", side ? "clk_fec" : "clk_dsp", $realtime);
      errors++;
    end else if (value) begin
      #0.001;
      if (now == pll_rise[side]) begin
        pll_edges[side]++;
      end else if (now == scan_rise) begin
        scan_edges[side]++;
      end else begin
        other_edges[side]++;
      end
      root_gap[side] = now - root_rise[side];
      root_rise[side] = now;
    end else if (now - root_rise[side] < NARROW) begin
      $error("%s root pulse of %0.3f ns", side ? "clk_fec" : "clk_dsp", now - root_rise[side]);
      errors++;
    end
  endtask

  always @(root_dsp) root_edge(0, root_dsp);
  always @(root_fec) root_edge(1, root_fec);

  task automatic clear_counts();
    pll_edges = '{0, 0};
    scan_edges = '{0, 0};
    other_edges = '{0, 0};
  endtask

  task automatic expect_counts(input string what, input int pll_dsp, input int pll_fec, input int scan);
    if (pll_edges[0] != pll_dsp || pll_edges[1] != pll_fec || scan_edges[0] != scan || scan_edges[1] != scan
        || other_edges[0] != 0 || other_edges[1] != 0) begin
      $error("%s: dsp %0d PLL, %0d scan, %0d other edges; fec %0d PLL, %0d scan, %0d other; expected %0d, %0d PLL and %0d scan",
             what, pll_edges[0], scan_edges[0], other_edges[0], pll_edges[1], scan_edges[1], other_edges[1],
             pll_dsp, pll_fec, scan);
      errors++;
    end
    clear_counts();
  endtask

  task automatic shift(input int cycles);
    repeat (cycles) begin
      #(SCAN_HALF) scan_clk = 1'b1;
      #(SCAN_HALF) scan_clk = 1'b0;
    end
  endtask

  // Tester rules: scan_en changes only with scan_clk low, scan_clk rests low while scan_en is low, and
  // scan_en stays low for at least 70 ns.
  task automatic capture(input logic fec, input realtime offset);
    int pll_dsp;
    int pll_fec;
    test_occ_sel = fec;
    #(offset);
    scan_en = 1'b0;
    #(150.0);
    scan_en = 1'b1;
    #(SCAN_HALF);
    expect_counts($sformatf("capture on %s", fec ? "clk_fec" : "clk_dsp"), fec ? 0 : 2, fec ? 2 : 0, 0);
    if (fec && (root_gap[1] < 2.0 * FEC_HALF - 0.01 || root_gap[1] > 2.0 * FEC_HALF + 0.01)) begin
      $error("capture on clk_fec: pulses %0.3f ns apart", root_gap[1]);
      errors++;
    end
    if (!fec && (root_gap[0] < 2.0 * DSP_HALF - 0.01 || root_gap[0] > 2.0 * DSP_HALF + 0.01)) begin
      $error("capture on clk_dsp: pulses %0.3f ns apart", root_gap[0]);
      errors++;
    end
  endtask

  int pll_count [2];
  always @(posedge clk_dsp) pll_count[0]++;
  always @(posedge clk_fec) pll_count[1]++;

  initial begin
    #(200000.0);
    $fatal(1, "OCC NETLIST FAIL: watchdog");
  end

  initial begin
    // FUNCTIONAL
    #(40.0);
    rst_dsp_n = 1'b1;
    rst_fec_n = 1'b1;
    #(60.0);
    watching = 1'b1;
    clear_counts();
    pll_count = '{0, 0};
    #(400.0);
    if (pll_edges[0] != pll_count[0] || pll_edges[1] != pll_count[1] || pll_count[0] < 45 || pll_count[1] < 45
        || scan_edges[0] + scan_edges[1] + other_edges[0] + other_edges[1] != 0) begin
      $error("functional: %0d and %0d root edges for %0d and %0d PLL edges", pll_edges[0], pll_edges[1],
             pll_count[0], pll_count[1]);
      errors++;
    end

    // SHIFT WITH SCAN_CLK IDLE
    @(negedge clk_dsp);
    test_mode = 1'b1;
    scan_en = 1'b1;
    #(1.0);
    clear_counts();
    #(300.0);
    expect_counts("shift with scan_clk idle", 0, 0, 0);

    // SHIFT
    shift(12);
    expect_counts("shift", 0, 0, 12);

    // CAPTURE, EACH CONTROLLER AT SEVERAL PHASES
    for (int round = 0; round < 16; round++) begin
      capture(round[0], 0.37 * round);
      shift(3);
      expect_counts("shift after capture", 0, 0, 3);
    end

    // FUNCTIONAL AGAIN
    test_mode = 1'b0;
    scan_en = 1'b0;
    #(100.0);
    clear_counts();
    pll_count = '{0, 0};
    #(200.0);
    if (pll_edges[0] != pll_count[0] || pll_edges[1] != pll_count[1]) begin
      $error("functional again: %0d and %0d root edges for %0d and %0d PLL edges", pll_edges[0], pll_edges[1],
             pll_count[0], pll_count[1]);
      errors++;
    end

    if (errors == 0) begin
      $display("OCC NETLIST PASS");
    end else begin
      $error("OCC NETLIST FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
