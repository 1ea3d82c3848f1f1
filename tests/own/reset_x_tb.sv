// Four-state check that no control output or BIST enable of bbrx is unknown once its reset has acted.
`timescale 1ns/1ps
module reset_x_tb;

  localparam realtime DSP_HALF  = 4.199;
  localparam realtime FEC_HALF  = 4.3475;
  localparam realtime RING_HALF = 20.0;

  logic        clk_dsp = 1'b0;
  logic        clk_fec = 1'b0;
  logic        clk_ring = 1'b0;
  logic        rst_dsp_n = 1'b1;                     // released at the start, asserted at 68 ns
  logic        rst_fec_n = 1'b1;
  logic        rst_ring_n = 1'b1;

  always #(DSP_HALF) clk_dsp = ~clk_dsp;
  always #(FEC_HALF) clk_fec = ~clk_fec;
  always #(RING_HALF) clk_ring = ~clk_ring;

  wire [3:0]  m_axi_awid;
  wire [31:0] m_axi_awaddr;
  wire [7:0]  m_axi_awlen;
  wire [2:0]  m_axi_awsize;
  wire [1:0]  m_axi_awburst;
  wire        m_axi_awvalid;
  wire [63:0] m_axi_wdata;
  wire [7:0]  m_axi_wstrb;
  wire        m_axi_wlast;
  wire        m_axi_wvalid;
  wire        m_axi_bready;
  wire [3:0]  m_axi_arid;
  wire [31:0] m_axi_araddr;
  wire [7:0]  m_axi_arlen;
  wire [2:0]  m_axi_arsize;
  wire [1:0]  m_axi_arburst;
  wire        m_axi_arvalid;
  wire        m_axi_rready;
  wire        dec_valid;
  wire [31:0] dec_data;
  wire        dec_last;
  wire        ring_out_valid;
  wire [7:0]  ring_out_data;
  wire [11:0] scan_out;

  // Functional mode with every input known and the outside idle and ready.
  bbrx dut (
    .smp_valid      (1'b0),
    .smp_i          (16'h0000),
    .smp_q          (16'h0000),
    .m_axi_awid     (m_axi_awid),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_awsize   (m_axi_awsize),
    .m_axi_awburst  (m_axi_awburst),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (1'b1),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (1'b1),
    .m_axi_bid      (4'h0),
    .m_axi_bresp    (2'b00),
    .m_axi_bvalid   (1'b0),
    .m_axi_bready   (m_axi_bready),
    .m_axi_arid     (m_axi_arid),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arsize   (m_axi_arsize),
    .m_axi_arburst  (m_axi_arburst),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (1'b1),
    .m_axi_rid      (4'h0),
    .m_axi_rdata    (64'h0),
    .m_axi_rresp    (2'b00),
    .m_axi_rlast    (1'b0),
    .m_axi_rvalid   (1'b0),
    .m_axi_rready   (m_axi_rready),
    .dec_valid      (dec_valid),
    .dec_data       (dec_data),
    .dec_last       (dec_last),
    .dec_ready      (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'h00),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .clk_dsp        (clk_dsp),
    .clk_fec        (clk_fec),
    .clk_ring       (clk_ring),
    .rst_dsp_n      (rst_dsp_n),
    .rst_fec_n      (rst_fec_n),
    .rst_ring_n     (rst_ring_n),
    .scan_clk       (1'b0),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .test_occ_sel   (1'b0),
    .scan_in        (12'h000),
    .scan_out       (scan_out)
  );

  // OUTPUT GROUPS
  // Controls are judged at every sample, wide data only while its valid is high.
  typedef struct {
    string       name;
    logic [63:0] value;
    int          width;
    logic        valid;
  } output_sample;

  function automatic output_sample sample(string name, logic [63:0] value, int width, logic valid);
    output_sample result;
    result.name = name;
    result.value = value;
    result.width = width;
    result.valid = valid;
    return result;
  endfunction

  function automatic void samples(ref output_sample list [$]);
    list = {};
    list.push_back(sample("m_axi_awvalid", m_axi_awvalid, 1, 1'b1));
    list.push_back(sample("m_axi_wvalid", m_axi_wvalid, 1, 1'b1));
    list.push_back(sample("m_axi_bready", m_axi_bready, 1, 1'b1));
    list.push_back(sample("m_axi_arvalid", m_axi_arvalid, 1, 1'b1));
    list.push_back(sample("m_axi_rready", m_axi_rready, 1, 1'b1));
    list.push_back(sample("dec_valid", dec_valid, 1, 1'b1));
    list.push_back(sample("ring_out_valid", ring_out_valid, 1, 1'b1));
    list.push_back(sample("m_axi_wlast", m_axi_wlast, 1, 1'b1));
    list.push_back(sample("dec_last", dec_last, 1, 1'b1));
    list.push_back(sample("m_axi_awid", m_axi_awid, 4, 1'b1));
    list.push_back(sample("m_axi_awlen", m_axi_awlen, 8, 1'b1));
    list.push_back(sample("m_axi_awsize", m_axi_awsize, 3, 1'b1));
    list.push_back(sample("m_axi_awburst", m_axi_awburst, 2, 1'b1));
    list.push_back(sample("m_axi_wstrb", m_axi_wstrb, 8, 1'b1));
    list.push_back(sample("m_axi_arid", m_axi_arid, 4, 1'b1));
    list.push_back(sample("m_axi_arlen", m_axi_arlen, 8, 1'b1));
    list.push_back(sample("m_axi_arsize", m_axi_arsize, 3, 1'b1));
    list.push_back(sample("m_axi_arburst", m_axi_arburst, 2, 1'b1));
    list.push_back(sample("m_axi_awaddr", m_axi_awaddr, 32, m_axi_awvalid === 1'b1));
    list.push_back(sample("m_axi_araddr", m_axi_araddr, 32, m_axi_arvalid === 1'b1));
    list.push_back(sample("m_axi_wdata", m_axi_wdata, 64, m_axi_wvalid === 1'b1));
    list.push_back(sample("dec_data", dec_data, 32, dec_valid === 1'b1));
    list.push_back(sample("ring_out_data", ring_out_data, 8, ring_out_valid === 1'b1));
  endfunction

  string phase = "all resets applied";
  int  errors;
  int  checks;
  bit  watching;
  bit  reported [string];

  // BIST ENABLES
  // One watcher is bound to each BIST enable pin of the nine macros (below), and each counts
  // itself, so that a pin that no watcher reached fails the check.
  localparam int BIST_PINS = 11;
  int  bist_pins;

  always #(1.0) begin
    if (watching) begin
      output_sample list [$];
      samples(list);
      foreach (list[index]) begin
        logic [63:0] mask;
        mask = (64'h1 << list[index].width) - 64'h1;
        if (list[index].width == 64) begin
          mask = '1;
        end
        checks++;
        if (list[index].valid && $isunknown(list[index].value & mask)) begin
          errors++;
          if (!reported.exists(list[index].name)) begin
            reported[list[index].name] = 1'b1;
            $error("%s is unknown (%0h) at %0.1f ns, %s", list[index].name, list[index].value & mask, $realtime, phase);
          end
        end
      end
    end
  end

  // RESET SEQUENCE
  // Wait until a given time after the next rising edge of a clock with the given half period. Every
  // clock starts low at time 0.
  task automatic after_edge(input realtime half, input realtime offset);
    realtime period;
    realtime next;
    period = 2.0 * half;
    next = half + $ceil(($realtime - half) / period) * period;
    #(next - $realtime + offset);
  endtask

  // A pulse falls 1 ns after a rising edge of its clock and rises 2 ns after the edge a whole number
  // of cycles later, so neither change meets an edge.
  task automatic pulse(string name, ref logic reset, input realtime half, input int cycles);
    realtime width;
    width = cycles * 2.0 * half + 1.0;
    after_edge(half, 1.0);
    phase = $sformatf("%s low for %0.1f ns", name, width);
    reset = 1'b0;
    #(width);
    reset = 1'b1;
    phase = $sformatf("after %s low for %0.1f ns", name, width);
    #(1500.0);
  endtask

  initial begin
    #(400000.0);
    $fatal(1, "RESET X FAIL: watchdog");
  end

  initial begin
    // The resets fall once the reset synchronizers have come up released, so that every flop with an
    // asynchronous reset sees the edge, and every domain's reset has acted after five of its slowest
    // clock's edges.
    #(68.0);
    rst_dsp_n = 1'b0;
    rst_fec_n = 1'b0;
    rst_ring_n = 1'b0;
    #(5.0 * 2.0 * RING_HALF + 1.0);
    watching = 1'b1;
    #(300.0);
    after_edge(DSP_HALF, 2.0);
    rst_dsp_n = 1'b1;
    after_edge(FEC_HALF, 2.0);
    rst_fec_n = 1'b1;
    after_edge(RING_HALF, 2.0);
    rst_ring_n = 1'b1;
    phase = "after all resets";
    #(2000.0);

    pulse("rst_dsp_n", rst_dsp_n, DSP_HALF, 24);
    pulse("rst_fec_n", rst_fec_n, FEC_HALF, 23);
    pulse("rst_ring_n", rst_ring_n, RING_HALF, 5);
    pulse("rst_dsp_n", rst_dsp_n, DSP_HALF, 0);
    pulse("rst_fec_n", rst_fec_n, FEC_HALF, 0);
    pulse("rst_ring_n", rst_ring_n, RING_HALF, 0);

    if (bist_pins != BIST_PINS) begin
      $error("RESET X FAIL: %0d BIST enable pins watched, %0d expected", bist_pins, BIST_PINS);
    end else if (errors == 0 && checks > 0) begin
      $display("RESET X PASS: %0d samples of outputs and %0d BIST enables known and low", checks, bist_pins);
    end else begin
      $error("RESET X FAIL: %0d unknown of %0d samples", errors, checks);
    end
    $finish;
  end

endmodule

// A BIST enable at a macro pin must be low and known whenever the outputs are judged.
module reset_x_bist_pin (
  input logic enable
);

  bit reported = 1'b0;

  initial
    reset_x_tb.bist_pins++;

  always #(1.0) begin
    if (reset_x_tb.watching) begin
      reset_x_tb.checks++;
      if (enable !== 1'b0) begin
        reset_x_tb.errors++;
        if (!reported) begin
          reported = 1'b1;
          $error("BIST enable %m is %b at %0.1f ns, %s", enable, $realtime, reset_x_tb.phase);
        end
      end
    end
  end

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist reset_x_bist_pin u_reset_x_a (.enable(A_BIST_EN));
bind RM_IHPSG13_1P_64x64_c2_bm_bist reset_x_bist_pin u_reset_x_a (.enable(A_BIST_EN));
bind RM_IHPSG13_1P_256x64_c2_bm_bist reset_x_bist_pin u_reset_x_a (.enable(A_BIST_EN));
bind RM_IHPSG13_2P_512x32_c2_bm_bist reset_x_bist_pin u_reset_x_a (.enable(A_BIST_EN));
bind RM_IHPSG13_2P_512x32_c2_bm_bist reset_x_bist_pin u_reset_x_b (.enable(B_BIST_EN));
