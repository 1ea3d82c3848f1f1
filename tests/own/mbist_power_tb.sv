// Memory self-test of one fast domain on the bbrx netlist, for an activity window inside its RUN state.
`timescale 1ns/1ps
module mbist_power_tb;

  // REGISTER MAP
  localparam logic [4:0] REG_CTRL = 5'h01;
  localparam logic [4:0] REG_STATUS = 5'h0B;
  localparam logic [4:0] REG_MBIST_START = 5'h0C;

  localparam logic [31:0] START_DSP = 32'h1;
  localparam logic [31:0] START_FEC = 32'h2;

  // TEST TIMING
  // BIST_EN rises on entering ENTER and stays high for its two cycles, the 12,288 operations of RUN
  // and the two cycles of FLUSH.
  localparam int ENTER_CYCLES = 2;
  localparam int RUN_CYCLES = 12288;
  localparam real DSP_PERIOD = 8.398;
  localparam real FEC_PERIOD = 8.695;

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
  // The sample port, the AXI master and the stream stay idle: the test clears both enables first.
  logic        smp_valid = 1'b0;
  logic [15:0] smp_i = '0;
  logic [15:0] smp_q = '0;
  logic [3:0]  m_axi_awid;
  logic [31:0] m_axi_awaddr;
  logic [7:0]  m_axi_awlen;
  logic [2:0]  m_axi_awsize;
  logic [1:0]  m_axi_awburst;
  logic        m_axi_awvalid;
  logic        m_axi_awready = 1'b1;
  logic [63:0] m_axi_wdata;
  logic [7:0]  m_axi_wstrb;
  logic        m_axi_wlast;
  logic        m_axi_wvalid;
  logic        m_axi_wready = 1'b1;
  logic [3:0]  m_axi_bid = '0;
  logic [1:0]  m_axi_bresp = '0;
  logic        m_axi_bvalid = 1'b0;
  logic        m_axi_bready;
  logic [3:0]  m_axi_arid;
  logic [31:0] m_axi_araddr;
  logic [7:0]  m_axi_arlen;
  logic [2:0]  m_axi_arsize;
  logic [1:0]  m_axi_arburst;
  logic        m_axi_arvalid;
  logic        m_axi_arready = 1'b1;
  logic [3:0]  m_axi_rid = '0;
  logic [63:0] m_axi_rdata = '0;
  logic [1:0]  m_axi_rresp = '0;
  logic        m_axi_rlast = 1'b0;
  logic        m_axi_rvalid = 1'b0;
  logic        m_axi_rready;
  logic        dec_valid;
  logic [31:0] dec_data;
  logic        dec_last;
  logic        dec_ready = 1'b1;
  logic        ring_in_valid;
  logic [7:0]  ring_in_data;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;

  bbrx dut (.*);

  tb_ring u_ring (
    .clk       (clk_ring),
    .in_valid  (ring_in_valid),
    .in_data   (ring_in_data),
    .out_valid (ring_out_valid),
    .out_data  (ring_out_data)
  );

  // MACRO PORTS
  // Each port's enables as the macro sees them, from the flat netlist: {BIST_EN, BIST_MEN, BIST_REN,
  // BIST_WEN, MEN}. Ports 0 to 6 are the DSP controller's and 7 to 10 the FEC controller's, in the
  // order of the status registers.
  localparam int PORTS = 11;
  localparam int DSP_PORTS = 7;
  localparam bit FULL_DEPTH [PORTS] = '{1, 1, 1, 1, 0, 1, 1, 1, 1, 1, 0};   // 512 words

  `define BUFFER0 dut.\u_fft.g_bank[0].u_sram.u_macro
  `define BUFFER1 dut.\u_fft.g_bank[1].u_sram.u_macro
  `define BUFFER2 dut.\u_fft.g_bank[2].u_sram.u_macro
  `define BUFFER3 dut.\u_fft.g_bank[3].u_sram.u_macro
  `define ESTIMATES dut.\u_chest.u_estimates.u_macro
  `define FIFO_LOW dut.\u_xfifo.u_ram_low.u_macro
  `define FIFO_HIGH dut.\u_xfifo.u_ram_high.u_macro
  `define STAGING dut.\u_fec_front.u_staging.u_macro
  `define DECISIONS dut.\u_viterbi.u_traceback.u_decisions.u_macro

  logic [4:0] port_pins [PORTS];
  string      port_names [PORTS] = '{"u_fft.g_bank[0] A", "u_fft.g_bank[1] A", "u_fft.g_bank[2] A",
                                     "u_fft.g_bank[3] A", "u_chest.u_estimates A", "u_xfifo.u_ram_low A",
                                     "u_xfifo.u_ram_high A", "u_xfifo.u_ram_low B", "u_xfifo.u_ram_high B",
                                     "u_fec_front.u_staging A", "u_viterbi.u_traceback.u_decisions A"};

  assign port_pins[0] = {`BUFFER0 .A_BIST_EN, `BUFFER0 .A_BIST_MEN, `BUFFER0 .A_BIST_REN, `BUFFER0 .A_BIST_WEN, `BUFFER0 .A_MEN};
  assign port_pins[1] = {`BUFFER1 .A_BIST_EN, `BUFFER1 .A_BIST_MEN, `BUFFER1 .A_BIST_REN, `BUFFER1 .A_BIST_WEN, `BUFFER1 .A_MEN};
  assign port_pins[2] = {`BUFFER2 .A_BIST_EN, `BUFFER2 .A_BIST_MEN, `BUFFER2 .A_BIST_REN, `BUFFER2 .A_BIST_WEN, `BUFFER2 .A_MEN};
  assign port_pins[3] = {`BUFFER3 .A_BIST_EN, `BUFFER3 .A_BIST_MEN, `BUFFER3 .A_BIST_REN, `BUFFER3 .A_BIST_WEN, `BUFFER3 .A_MEN};
  assign port_pins[4] = {`ESTIMATES .A_BIST_EN, `ESTIMATES .A_BIST_MEN, `ESTIMATES .A_BIST_REN, `ESTIMATES .A_BIST_WEN,
                         `ESTIMATES .A_MEN};
  assign port_pins[5] = {`FIFO_LOW .A_BIST_EN, `FIFO_LOW .A_BIST_MEN, `FIFO_LOW .A_BIST_REN, `FIFO_LOW .A_BIST_WEN,
                         `FIFO_LOW .A_MEN};
  assign port_pins[6] = {`FIFO_HIGH .A_BIST_EN, `FIFO_HIGH .A_BIST_MEN, `FIFO_HIGH .A_BIST_REN, `FIFO_HIGH .A_BIST_WEN,
                         `FIFO_HIGH .A_MEN};
  assign port_pins[7] = {`FIFO_LOW .B_BIST_EN, `FIFO_LOW .B_BIST_MEN, `FIFO_LOW .B_BIST_REN, `FIFO_LOW .B_BIST_WEN,
                         `FIFO_LOW .B_MEN};
  assign port_pins[8] = {`FIFO_HIGH .B_BIST_EN, `FIFO_HIGH .B_BIST_MEN, `FIFO_HIGH .B_BIST_REN, `FIFO_HIGH .B_BIST_WEN,
                         `FIFO_HIGH .B_MEN};
  assign port_pins[9] = {`STAGING .A_BIST_EN, `STAGING .A_BIST_MEN, `STAGING .A_BIST_REN, `STAGING .A_BIST_WEN,
                         `STAGING .A_MEN};
  assign port_pins[10] = {`DECISIONS .A_BIST_EN, `DECISIONS .A_BIST_MEN, `DECISIONS .A_BIST_REN, `DECISIONS .A_BIST_WEN,
                          `DECISIONS .A_MEN};

  // BOOKKEEPING
  int      errors = 0;
  string   domain = "dsp";
  longint  window_from_ns = 60000;
  longint  window_cycles = 11520;
  longint  start_ns = 40000;
  realtime window_end;
  realtime enable_rise = -1.0;
  longint  window_dsp_cycles = 0;
  longint  window_fec_cycles = 0;
  longint  bist_cycles [PORTS];
  longint  reads [PORTS];
  longint  writes [PORTS];
  longint  functional [PORTS];
  bit      in_window = 1'b0;

  function automatic void fail(string text);
    $display("ERROR %0t: %s", $time, text);
    errors++;
  endfunction

  function automatic bit tested(int port);
    return (domain == "dsp" && port < DSP_PORTS) || (domain == "fec" && port >= DSP_PORTS);
  endfunction

  // ACCESS COUNTS
  // Enables are read at each rising edge of the port's domain clock, before any flop of the edge
  // has changed, as the macro takes them.
  task automatic count_port(int port);
    logic [4:0] pins;
    pins = port_pins[port];
    if ($isunknown(pins)) begin
      fail($sformatf("port %s: enables unknown (%b)", port_names[port], pins));
      return;
    end
    if (pins[4]) begin
      bist_cycles[port]++;
      if (pins[3] && pins[2])
        reads[port]++;
      if (pins[3] && pins[1])
        writes[port]++;
    end
    if (pins[0])
      functional[port]++;
  endtask

  always @(posedge clk_dsp) begin
    if (in_window) begin
      window_dsp_cycles++;
      for (int port = 0; port < DSP_PORTS; port++)
        count_port(port);
    end
  end

  always @(posedge clk_fec) begin
    if (in_window) begin
      window_fec_cycles++;
      for (int port = DSP_PORTS; port < PORTS; port++)
        count_port(port);
    end
  end

  // The tested domain's BIST_EN, seen at its first port.
  bit  fec_test = 1'b0;
  wire tested_enable = fec_test ? port_pins[DSP_PORTS][4] : port_pins[0][4];

  always @(posedge tested_enable)
    if (enable_rise < 0.0)
      enable_rise = $realtime;

  // SET-UP
  // The resets are asserted at 68 ns and the ring comes out first. Both fast domains then leave
  // reset with CTRL clear and open once the ring has sent them every setting.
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

  task automatic open_domains();
    logic [31:0] status;
    int          tries = 0;
    u_ring.write(REG_CTRL, 32'h0);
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
      fail($sformatf("fast domains not open, STATUS %08h", status));
  endtask

  // RUN
  // The start is written at a fixed time, so that the window that the simulator was given lies inside
  // RUN. The testbench checks that it does.
  initial begin
    void'($value$plusargs("domain=%s", domain));
    void'($value$plusargs("start_ns=%d", start_ns));
    void'($value$plusargs("window_from_ns=%d", window_from_ns));
    void'($value$plusargs("window_cycles=%d", window_cycles));
    window_end = real'(window_from_ns) + real'(window_cycles) * DSP_PERIOD;
    if (domain != "dsp" && domain != "fec" && domain != "idle")
      fail($sformatf("+domain=%s is none of dsp, fec and idle", domain));
    fec_test = (domain == "fec");
    for (int port = 0; port < PORTS; port++) begin
      bist_cycles[port] = 0;
      reads[port] = 0;
      writes[port] = 0;
      functional[port] = 0;
    end

    reset_all();
    open_domains();
    $display("mbist_power: domains open at %0.3f us", $realtime / 1.0e3);
    if ($realtime >= real'(start_ns))
      fail($sformatf("set-up ended at %0.3f us, after the start time", $realtime / 1.0e3));
    else
      #(real'(start_ns) - $realtime);
    if (domain == "dsp")
      u_ring.write(REG_MBIST_START, START_DSP);
    else if (domain == "fec")
      u_ring.write(REG_MBIST_START, START_FEC);
    $display("mbist_power: %s start written at %0.3f us", domain, $realtime / 1.0e3);

    if ($realtime >= real'(window_from_ns))
      fail($sformatf("start ended at %0.3f us, after the window's start", $realtime / 1.0e3));
    else
      #(real'(window_from_ns) - $realtime);
    in_window = 1'b1;
    $display("mbist_power: window from %0.3f us", $realtime / 1.0e3);

    // WINDOW
    // No ring traffic here: the run ends with the window.
    if ($realtime < window_end)
      #(window_end - $realtime);
    in_window = 1'b0;
    finish_run();
  end

  // Inside RUN every cycle of the tested domain is one operation, so each of its 512-word ports takes
  // a read or a write in every cycle of the window and its BIST_EN never falls.
  task automatic finish_run();
    real    period;
    longint cycles;
    period = (domain == "fec") ? FEC_PERIOD : DSP_PERIOD;
    $display("mbist_power: window to %0.3f us, %0d clk_dsp and %0d clk_fec cycles", $realtime / 1.0e3,
             window_dsp_cycles, window_fec_cycles);
    if (domain != "idle") begin
      if (enable_rise < 0.0)
        fail("BIST_EN of the tested domain never rose");
      else begin
        $display("mbist_power: BIST_EN rose at %0.3f us, RUN from %0.3f to %0.3f us", enable_rise / 1.0e3,
                 (enable_rise + ENTER_CYCLES * period) / 1.0e3,
                 (enable_rise + (ENTER_CYCLES + RUN_CYCLES) * period) / 1.0e3);
        if (real'(window_from_ns) < enable_rise + (ENTER_CYCLES + 1) * period)
          fail("the window starts before the first operation");
        if (window_end > enable_rise + (ENTER_CYCLES + RUN_CYCLES) * period)
          fail("the window ends after the last operation");
      end
    end

    for (int port = 0; port < PORTS; port++) begin
      cycles = (port < DSP_PORTS) ? window_dsp_cycles : window_fec_cycles;
      $display("mbist_power: port %s BIST_EN %6d reads %6d writes %6d functional %6d of %6d cycles",
               port_names[port], bist_cycles[port], reads[port], writes[port], functional[port], cycles);
      if (functional[port] != 0)
        fail($sformatf("port %s: %0d functional accesses in the window", port_names[port], functional[port]));
      if (tested(port)) begin
        if (bist_cycles[port] != cycles)
          fail($sformatf("port %s: BIST_EN high in %0d of %0d cycles", port_names[port], bist_cycles[port], cycles));
        if (reads[port] + writes[port] == 0)
          fail($sformatf("port %s: no operation in the window", port_names[port]));
        if (FULL_DEPTH[port] && reads[port] + writes[port] != cycles)
          fail($sformatf("port %s: %0d operations in %0d cycles", port_names[port], reads[port] + writes[port], cycles));
      end else if (bist_cycles[port] != 0)
        fail($sformatf("port %s: BIST_EN high in an untested domain", port_names[port]));
    end
    if (m_axi_awvalid !== 1'b0 || m_axi_arvalid !== 1'b0 || dec_valid !== 1'b0)
      fail("the AXI master or the stream is not idle");

    if (errors + u_ring.errors == 0)
      $display("MBIST POWER PASS");
    else
      $display("MBIST POWER FAIL: %0d errors", errors + u_ring.errors);
    $finish;
  endtask

endmodule
