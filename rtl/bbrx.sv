// Belturbet-BBRX receive baseband, flat top level.
module bbrx #(
  parameter int ACS_UNITS = 64
) (
  // SAMPLES (clk_dsp)
  input  logic        smp_valid,
  input  logic [15:0] smp_i,
  input  logic [15:0] smp_q,

  // AXI4 WRITE ADDRESS (clk_fec)
  output logic [3:0]  m_axi_awid,
  output logic [31:0] m_axi_awaddr,
  output logic [7:0]  m_axi_awlen,
  output logic [2:0]  m_axi_awsize,
  output logic [1:0]  m_axi_awburst,
  output logic        m_axi_awvalid,
  input  logic        m_axi_awready,

  // AXI4 WRITE DATA
  output logic [63:0] m_axi_wdata,
  output logic [7:0]  m_axi_wstrb,
  output logic        m_axi_wlast,
  output logic        m_axi_wvalid,
  input  logic        m_axi_wready,

  // AXI4 WRITE RESPONSE
  input  logic [3:0]  m_axi_bid,
  input  logic [1:0]  m_axi_bresp,
  input  logic        m_axi_bvalid,
  output logic        m_axi_bready,

  // AXI4 READ ADDRESS
  output logic [3:0]  m_axi_arid,
  output logic [31:0] m_axi_araddr,
  output logic [7:0]  m_axi_arlen,
  output logic [2:0]  m_axi_arsize,
  output logic [1:0]  m_axi_arburst,
  output logic        m_axi_arvalid,
  input  logic        m_axi_arready,

  // AXI4 READ DATA
  input  logic [3:0]  m_axi_rid,
  input  logic [63:0] m_axi_rdata,
  input  logic [1:0]  m_axi_rresp,
  input  logic        m_axi_rlast,
  input  logic        m_axi_rvalid,
  output logic        m_axi_rready,

  // DECODED STREAM (clk_fec)
  output logic        dec_valid,
  output logic [31:0] dec_data,
  output logic        dec_last,
  input  logic        dec_ready,

  // REGISTER RING (clk_ring)
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  // CLOCKS AND RESETS
  input  logic        clk_dsp,
  input  logic        clk_fec,
  input  logic        clk_ring,
  input  logic        rst_dsp_n,
  input  logic        rst_fec_n,
  input  logic        rst_ring_n,

  // TEST
  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        test_occ_sel,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  assign m_axi_awid     = '0;
  assign m_axi_awaddr   = '0;
  assign m_axi_awlen    = '0;
  assign m_axi_awsize   = '0;
  assign m_axi_awburst  = '0;
  assign m_axi_awvalid  = 1'b0;
  assign m_axi_wdata    = '0;
  assign m_axi_wstrb    = '0;
  assign m_axi_wlast    = 1'b0;
  assign m_axi_wvalid   = 1'b0;
  assign m_axi_bready   = 1'b0;
  assign m_axi_arid     = '0;
  assign m_axi_araddr   = '0;
  assign m_axi_arlen    = '0;
  assign m_axi_arsize   = '0;
  assign m_axi_arburst  = '0;
  assign m_axi_arvalid  = 1'b0;
  assign m_axi_rready   = 1'b0;
  assign dec_valid      = 1'b0;
  assign dec_data       = '0;
  assign dec_last       = 1'b0;
  assign ring_out_valid = 1'b0;
  assign ring_out_data  = '0;

endmodule
