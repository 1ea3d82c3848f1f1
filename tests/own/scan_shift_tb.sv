// Scan shift through every chain of the stitched bbrx netlist.
`timescale 1ns/1ps
module scan_shift_tb;

  `include "chains.svh"

  localparam realtime SCAN_HALF = 20.0;
  localparam int      MARGIN    = 40;

  logic        scan_clk = 1'b0;
  logic        clk_dsp = 1'b0;
  logic        clk_fec = 1'b0;
  logic        clk_ring = 1'b0;
  logic [11:0] scan_in = '0;
  wire  [11:0] scan_out;

  // The PLL clocks run, as on the tester: the controllers must keep them off the trees during shift.
  always #(4.199) clk_dsp = ~clk_dsp;
  always #(4.3475) clk_fec = ~clk_fec;
  always #(20.0) clk_ring = ~clk_ring;

  // Shift mode: test_mode and scan_en high, every reset pin released, functional inputs idle.
  bbrx dut (
    .smp_valid      (1'b0),
    .smp_i          (16'h0000),
    .smp_q          (16'h0000),
    .m_axi_awid     (),
    .m_axi_awaddr   (),
    .m_axi_awlen    (),
    .m_axi_awsize   (),
    .m_axi_awburst  (),
    .m_axi_awvalid  (),
    .m_axi_awready  (1'b0),
    .m_axi_wdata    (),
    .m_axi_wstrb    (),
    .m_axi_wlast    (),
    .m_axi_wvalid   (),
    .m_axi_wready   (1'b0),
    .m_axi_bid      (4'h0),
    .m_axi_bresp    (2'b00),
    .m_axi_bvalid   (1'b0),
    .m_axi_bready   (),
    .m_axi_arid     (),
    .m_axi_araddr   (),
    .m_axi_arlen    (),
    .m_axi_arsize   (),
    .m_axi_arburst  (),
    .m_axi_arvalid  (),
    .m_axi_arready  (1'b0),
    .m_axi_rid      (4'h0),
    .m_axi_rdata    (64'h0),
    .m_axi_rresp    (2'b00),
    .m_axi_rlast    (1'b0),
    .m_axi_rvalid   (1'b0),
    .m_axi_rready   (),
    .dec_valid      (),
    .dec_data       (),
    .dec_last       (),
    .dec_ready      (1'b0),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'h00),
    .ring_out_valid (),
    .ring_out_data  (),
    .clk_dsp        (clk_dsp),
    .clk_fec        (clk_fec),
    .clk_ring       (clk_ring),
    .rst_dsp_n      (1'b1),
    .rst_fec_n      (1'b1),
    .rst_ring_n     (1'b1),
    .scan_clk       (scan_clk),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .test_occ_sel   (1'b0),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  int longest;
  int shifts;
  int errors [12];
  int checked [12];
  bit pattern [12][$];

  initial begin
    #(4000000.0);
    $fatal(1, "SCAN SHIFT FAIL: watchdog");
  end

  // Each chain gets its own random pattern. The flops start unknown, so a chain's output must stay unknown
  // for exactly its length and then repeat the pattern delayed by that length.
  initial begin
    longest = 0;
    foreach (CHAIN_LENGTH[chain]) begin
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
    end
    shifts = longest + MARGIN;
    foreach (CHAIN_LENGTH[chain]) begin
      for (int shift = 0; shift < shifts; shift++) begin
        pattern[chain].push_back($urandom_range(0, 1));
      end
    end

    #(100.0);
    for (int shift = 0; shift <= shifts; shift++) begin
      foreach (CHAIN_LENGTH[chain]) begin
        if (CHAIN_LENGTH[chain] == 0) continue;
        if (shift < CHAIN_LENGTH[chain]) begin
          if (scan_out[chain] !== 1'bx) begin
            errors[chain]++;
            if (errors[chain] == 1) begin
              $error("chain %0d: scan_out is %b after %0d shifts, before the first bit can arrive (length %0d)",
                     chain, scan_out[chain], shift, CHAIN_LENGTH[chain]);
            end
          end
        end else begin
          checked[chain]++;
          if (scan_out[chain] !== pattern[chain][shift - CHAIN_LENGTH[chain]]) begin
            errors[chain]++;
            if (errors[chain] == 1) begin
              $error("chain %0d: scan_out is %b after %0d shifts, expected bit %0d of the pattern (%b)", chain,
                     scan_out[chain], shift, shift - CHAIN_LENGTH[chain], pattern[chain][shift - CHAIN_LENGTH[chain]]);
            end
          end
        end
      end
      if (shift == shifts) break;
      foreach (CHAIN_LENGTH[chain]) begin
        scan_in[chain] = CHAIN_LENGTH[chain] ? pattern[chain][shift] : 1'b0;
      end
      #(SCAN_HALF) scan_clk = 1'b1;
      #(SCAN_HALF) scan_clk = 1'b0;
    end

    foreach (CHAIN_LENGTH[chain]) begin
      if (CHAIN_LENGTH[chain] == 0) continue;
      $display("chain %2d: %4d flops, %4d bits compared, %0d errors", chain, CHAIN_LENGTH[chain], checked[chain],
               errors[chain]);
    end
    if (errors.sum() == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $error("SCAN SHIFT FAIL: %0d errors", errors.sum());
    end
    $finish;
  end

endmodule
