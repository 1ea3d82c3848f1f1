// Receive-only workload of the bbrx netlist at the real sample rate, for an activity window.
`timescale 1ns/1ps
module receive_only_tb;

  `include "cases.svh"

  // REGISTER MAP
  localparam logic [4:0] REG_CTRL = 5'h01;
  localparam logic [4:0] REG_NCO_FREQ = 5'h02;
  localparam logic [4:0] REG_SYM_OFFSET = 5'h03;
  localparam logic [4:0] REG_SOFT = 5'h05;
  localparam logic [4:0] REG_FEC_MODE = 5'h06;
  localparam logic [4:0] REG_DRAM_BASE = 5'h07;
  localparam logic [4:0] REG_SLOT_STRIDE = 5'h08;
  localparam logic [4:0] REG_SLOTS = 5'h09;
  localparam logic [4:0] REG_STATUS = 5'h0B;

  localparam logic [31:0] CTRL_DSP = 32'h1;
  localparam logic [31:0] CTRL_FEC = 32'h2;
  localparam logic [31:0] CTRL_AUTO = 32'h4;

  // STREAM AND WINDOW
  // The front end delivers 744.2 ksample/s, one sample every 160 clk_dsp cycles.
  localparam int SAMPLE_INTERVAL = 160;
  localparam int SYMBOL_SAMPLES = 2160;
  localparam int WARM_SAMPLES = CASE_SYM_OFFSET + 2 * SYMBOL_SAMPLES;
  localparam logic [31:0] WINDOW = 32'h8000_0000;
  localparam logic [31:0] STRIDE = 32'h0008_0000;
  localparam real DSP_PERIOD = 8.398;

  // CLOCKS
  logic clk_dsp = 1'b0;
  logic clk_fec = 1'b0;
  logic clk_ring = 1'b0;

  always #(DSP_PERIOD / 2.0) clk_dsp = ~clk_dsp;

  // 8.695 ns in whole picoseconds
  always begin
    #4.347 clk_fec = 1'b1;
    #4.348 clk_fec = 1'b0;
  end

  always #20.0 clk_ring = ~clk_ring;

  // RESETS AND TEST PINS
  // scan_clk is a tester clock and stays low in operation. Each reset starts released and falls at
  // 68 ns, so that every flop with an asynchronous reset sees a falling edge.
  logic        rst_dsp_n = 1'b1;
  logic        rst_fec_n = 1'b1;
  logic        rst_ring_n = 1'b1;
  logic        scan_clk = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_occ_sel = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  // DESIGN
  logic        smp_valid;
  logic [15:0] smp_i;
  logic [15:0] smp_q;
  logic [3:0]  m_axi_awid;
  logic [31:0] m_axi_awaddr;
  logic [7:0]  m_axi_awlen;
  logic [2:0]  m_axi_awsize;
  logic [1:0]  m_axi_awburst;
  logic        m_axi_awvalid;
  logic        m_axi_awready;
  logic [63:0] m_axi_wdata;
  logic [7:0]  m_axi_wstrb;
  logic        m_axi_wlast;
  logic        m_axi_wvalid;
  logic        m_axi_wready;
  logic [3:0]  m_axi_bid;
  logic [1:0]  m_axi_bresp;
  logic        m_axi_bvalid;
  logic        m_axi_bready;
  logic [3:0]  m_axi_arid;
  logic [31:0] m_axi_araddr;
  logic [7:0]  m_axi_arlen;
  logic [2:0]  m_axi_arsize;
  logic [1:0]  m_axi_arburst;
  logic        m_axi_arvalid;
  logic        m_axi_arready;
  logic [3:0]  m_axi_rid;
  logic [63:0] m_axi_rdata;
  logic [1:0]  m_axi_rresp;
  logic        m_axi_rlast;
  logic        m_axi_rvalid;
  logic        m_axi_rready;
  logic        dec_valid;
  logic [31:0] dec_data;
  logic        dec_last;
  logic        dec_ready;
  logic        ring_in_valid;
  logic [7:0]  ring_in_data;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;

  bbrx dut (.*);

  // NEIGHBOURS
  tb_samples u_samples (
    .clk   (clk_dsp),
    .valid (smp_valid),
    .i     (smp_i),
    .q     (smp_q)
  );

  tb_dram u_dram (
    .clk     (clk_fec),
    .rst_n   (rst_fec_n),
    .awid    (m_axi_awid),
    .awaddr  (m_axi_awaddr),
    .awlen   (m_axi_awlen),
    .awsize  (m_axi_awsize),
    .awburst (m_axi_awburst),
    .awvalid (m_axi_awvalid),
    .awready (m_axi_awready),
    .wdata   (m_axi_wdata),
    .wstrb   (m_axi_wstrb),
    .wlast   (m_axi_wlast),
    .wvalid  (m_axi_wvalid),
    .wready  (m_axi_wready),
    .bid     (m_axi_bid),
    .bresp   (m_axi_bresp),
    .bvalid  (m_axi_bvalid),
    .bready  (m_axi_bready),
    .arid    (m_axi_arid),
    .araddr  (m_axi_araddr),
    .arlen   (m_axi_arlen),
    .arsize  (m_axi_arsize),
    .arburst (m_axi_arburst),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .rid     (m_axi_rid),
    .rdata   (m_axi_rdata),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready)
  );

  tb_stream u_stream (
    .clk   (clk_fec),
    .rst_n (rst_fec_n),
    .valid (dec_valid),
    .data  (dec_data),
    .last  (dec_last),
    .ready (dec_ready)
  );

  tb_ring u_ring (
    .clk       (clk_ring),
    .in_valid  (ring_in_valid),
    .in_data   (ring_in_data),
    .out_valid (ring_out_valid),
    .out_data  (ring_out_data)
  );

  // PROTOCOL CHECKS
  tb_handshake #(.WIDTH(49), .NAME("AW")) u_check_aw (
    .clk     (clk_fec),
    .rst_n   (rst_fec_n),
    .valid   (m_axi_awvalid),
    .ready   (m_axi_awready),
    .payload ({m_axi_awid, m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst})
  );

  tb_handshake #(.WIDTH(73), .NAME("W")) u_check_w (
    .clk     (clk_fec),
    .rst_n   (rst_fec_n),
    .valid   (m_axi_wvalid),
    .ready   (m_axi_wready),
    .payload ({m_axi_wdata, m_axi_wstrb, m_axi_wlast})
  );

  tb_handshake #(.WIDTH(6), .NAME("B"), .SOURCE_IN_DUT(1'b0)) u_check_b (
    .clk     (clk_fec),
    .rst_n   (rst_fec_n),
    .valid   (m_axi_bvalid),
    .ready   (m_axi_bready),
    .payload ({m_axi_bid, m_axi_bresp})
  );

  // BOOKKEEPING
  int     errors = 0;
  longint dsp_cycle = 0;
  longint fec_cycle = 0;

  always @(posedge clk_dsp)
    dsp_cycle <= dsp_cycle + 1;

  always @(posedge clk_fec)
    fec_cycle <= fec_cycle + 1;

  function automatic void fail(string text);
    $display("ERROR %0t: %s", $time, text);
    errors++;
  endfunction

  function automatic int total_errors();
    return errors + u_dram.errors + u_ring.errors + u_check_aw.errors + u_check_w.errors + u_check_b.errors;
  endfunction

  // SET-UP
  // The resets are asserted at 68 ns, once the reset synchronizers have come up released, and
  // released 2 ns after a rising edge of their own clocks. The ring comes out first, and its node
  // answers while both fast domains are still held.
  task automatic reset_all();
    logic [31:0] value;
    bit          ok = 0;
    int          tries = 0;
    #68;
    rst_dsp_n = 1'b0;
    rst_fec_n = 1'b0;
    rst_ring_n = 1'b0;
    #200;
    @(posedge clk_ring);
    #2;
    rst_ring_n = 1'b1;
    repeat (4) @(posedge clk_ring);
    while (!ok && tries < 40) begin
      u_ring.try_read(REG_STATUS, value, ok);
      tries++;
    end
    if (!ok)
      fail("the ring node did not open after reset");
  endtask

  // Settings as firmware gives them for reception: the case stream's carrier offset and symbol
  // position, two slots with a diversity delay of one frame, and automatic decodes. They are written
  // while both fast domains are held in reset. A domain opens only after the ring has sent it every
  // setting and then its marker, so STATUS showing both open confirms them.
  task automatic configure();
    logic [31:0] status;
    int          tries = 0;
    u_ring.write(REG_NCO_FREQ, CASE_LOOP_NCO);
    u_ring.write(REG_SYM_OFFSET, CASE_SYM_OFFSET);
    u_ring.write(REG_SOFT, (CASE_SMOOTH << 4) | CASE_SOFT_SHIFT);
    u_ring.write(REG_FEC_MODE, CASE_PUNCT);
    u_ring.write(REG_DRAM_BASE, WINDOW);
    u_ring.write(REG_SLOT_STRIDE, STRIDE);
    u_ring.write(REG_SLOTS, (1 << 4) | 2);
    u_ring.write(REG_CTRL, CTRL_DSP | CTRL_FEC | CTRL_AUTO);

    @(posedge clk_fec);
    #2;
    rst_fec_n = 1'b1;
    @(posedge clk_dsp);
    #2;
    rst_dsp_n = 1'b1;
    do begin
      u_ring.read(REG_STATUS, status);
      tries++;
    end while ((status & 32'h3) != 32'h3 && tries < 50);
    if ((status & 32'h3) != 32'h3)
      fail($sformatf("ports not open after the settings, STATUS %08h", status));
  endtask

  // RUN
  longint window_from_ns = 6400000;
  longint window_cycles = 691200;
  realtime window_end;
  string   samples_file = "loop_samples.hex";

  longint start_sent;
  longint start_bytes;
  longint start_dsp;
  longint start_fec;

  initial begin
    void'($value$plusargs("window_from_ns=%d", window_from_ns));
    void'($value$plusargs("window_cycles=%d", window_cycles));
    void'($value$plusargs("samples=%s", samples_file));
    window_end = real'(window_from_ns) + real'(window_cycles) * DSP_PERIOD;

    u_samples.interval = SAMPLE_INTERVAL;
    u_samples.looping = 1'b1;
    u_samples.load(samples_file, CASE_LOOP_SAMPLES);
    u_dram.read_latency = 40;
    u_dram.write_latency = 40;
    u_dram.window_base = WINDOW;
    u_dram.slot_base = WINDOW;
    u_dram.slot_stride = STRIDE;
    u_dram.slot_count = 8;
    u_dram.clear_records();

    reset_all();
    configure();
    @(posedge clk_dsp);
    u_samples.running = 1'b1;
    $display("receive_only: configured, samples from %0.3f us", $realtime / 1.0e3);

    // WARM-UP
    // The window opens once two whole symbols have been taken. Until the estimator has finished its
    // first symbol after reset, part of its smoother is unknown in four states, which steady
    // reception never sees.
    if ($realtime >= real'(window_from_ns))
      fail($sformatf("configuration ended at %0.3f us, after the window's start", $realtime / 1.0e3));
    #(real'(window_from_ns) - $realtime);
    if (u_samples.sent < WARM_SAMPLES)
      fail($sformatf("%0d samples before the window, at least %0d needed", u_samples.sent, WARM_SAMPLES));
    start_sent = u_samples.sent;
    start_bytes = u_dram.write_bytes;
    start_dsp = dsp_cycle;
    start_fec = fec_cycle;
    $display("receive_only: window from %0.3f us, %0d samples sent", $realtime / 1.0e3, start_sent);

    // WINDOW
    // No ring traffic here: the run ends with the window, so every check below reads the neighbours.
    #(window_end - $realtime);
    finish_run();
  end

  // Every stored byte of slot 0 is a soft value sign-extended from 4 bits, stored once, and they are
  // not all erasures. The bytes themselves are left to the bench's runs on the model's cases.
  int coded_bits = CASE_CODED_BITS;

  task automatic check_soft_bytes();
    int stored = 0;
    int erasures = 0;
    int bad = 0;
    for (int i = 0; i < coded_bits; i++) begin
      logic [7:0] value;
      if (u_dram.written(WINDOW + i) == 0)
        continue;
      value = u_dram.peek(WINDOW + i);
      stored++;
      if (value == 8'h00)
        erasures++;
      if (u_dram.written(WINDOW + i) != 1 || $isunknown(value) || value[7:4] != {4{value[3]}}) begin
        if (bad < 8)
          fail($sformatf("byte %0d of slot 0 written %0d times, holds %02h", i, u_dram.written(WINDOW + i), value));
        bad++;
      end
    end
    $display("receive_only: %0d bytes stored in slot 0, %0d of them erasures", stored, erasures);
    if (stored != u_dram.write_bytes)
      fail($sformatf("%0d bytes written, %0d of them in slot 0", u_dram.write_bytes, stored));
    if (stored == 0 || erasures == stored)
      fail("no soft value stored");
  endtask

  task automatic finish_run();
    longint samples;
    longint bytes;
    real    symbols;
    samples = u_samples.sent - start_sent;
    bytes = u_dram.write_bytes - start_bytes;
    symbols = real'(samples) / real'(SYMBOL_SAMPLES);
    $display("receive_only: window to %0.3f us, %0d clk_dsp and %0d clk_fec cycles", $realtime / 1.0e3,
             dsp_cycle - start_dsp, fec_cycle - start_fec);
    $display("receive_only: %0d samples (%0.2f symbols), %0d soft bytes written, %0d read bursts, %0d words decoded",
             samples, symbols, bytes, u_dram.read_bursts, u_stream.taken);

    // Every symbol adds one row of at most 720 soft bits to the frame being stored.
    if (symbols < 2.0)
      fail($sformatf("the window holds %0.2f symbols, at least 2 are needed", symbols));
    if (bytes < longint'(700.0 * (symbols - 1.0)) || bytes > longint'(720.0 * (symbols + 1.0)))
      fail($sformatf("%0d soft bytes written for %0.2f symbols", bytes, symbols));
    if (u_dram.read_bursts != 0 || u_stream.taken != 0)
      fail("the decoder read or decoded in a receive-only window");
    check_soft_bytes();

    if (total_errors() == 0)
      $display("RECEIVE ONLY PASS");
    else
      $display("RECEIVE ONLY FAIL: %0d errors", total_errors());
    $finish;
  endtask

endmodule
