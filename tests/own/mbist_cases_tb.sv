// Memory self-test cases of bbrx where requests meet, with the FIFO lock's handshake and each test's length checked throughout.
`timescale 1ns/1ps
module mbist_cases_tb;

  `include "tests/cases/cases.svh"

  // REGISTER MAP
  localparam logic [4:0] REG_ID = 5'h00;
  localparam logic [4:0] REG_CTRL = 5'h01;
  localparam logic [4:0] REG_NCO_FREQ = 5'h02;
  localparam logic [4:0] REG_SYM_OFFSET = 5'h03;
  localparam logic [4:0] REG_SOFT = 5'h05;
  localparam logic [4:0] REG_FEC_MODE = 5'h06;
  localparam logic [4:0] REG_DRAM_BASE = 5'h07;
  localparam logic [4:0] REG_SLOT_STRIDE = 5'h08;
  localparam logic [4:0] REG_SLOTS = 5'h09;
  localparam logic [4:0] REG_DEC_CMD = 5'h0A;
  localparam logic [4:0] REG_STATUS = 5'h0B;
  localparam logic [4:0] REG_MBIST_START = 5'h0C;
  localparam logic [4:0] REG_MBIST_DSP = 5'h0D;
  localparam logic [4:0] REG_MBIST_FEC = 5'h0E;
  localparam logic [4:0] REG_SYM_DROPPED = 5'h10;
  localparam logic [4:0] REG_FIFO_OVERFLOW = 5'h11;

  localparam logic [31:0] ID_VALUE = 32'h0BB5_0002;
  localparam logic [31:0] CTRL_DSP = 32'h1;
  localparam logic [31:0] CTRL_FEC = 32'h2;
  localparam logic [31:0] DEC_START = 32'h8000_0000;
  localparam logic [31:0] BUSY = 32'h1;
  localparam logic [31:0] DONE = 32'h2;
  localparam logic [31:0] REFUSED = 32'h4;
  localparam logic [31:0] WAITING = 32'h8;

  // FRAME AND STREAM SIZES
  localparam int ROWS = 512;
  localparam int COLUMNS = 720;
  localparam int ROW_WORDS = 48;
  localparam int SYMBOL_SAMPLES = 2160;
  localparam logic [31:0] WINDOW = 32'h8000_0000;
  localparam logic [31:0] STRIDE = 32'h0008_0000;

  // TEST LENGTH
  // 24 operations on each of 512 addresses, two cycles of BIST_EN before them and two after, and two
  // cycles with BIST_EN low before DONE.
  localparam int OPERATIONS = 24 * 512;
  localparam int ENABLED_CYCLES = OPERATIONS + 4;
  localparam int DONE_CYCLES = OPERATIONS + 6;

  // CLOCKS
  localparam real DSP_PERIOD = 8.398;
  localparam real FEC_PERIOD = 8.695;
  localparam real RING_PERIOD = 40.0;

  logic clk_dsp = 1'b0;
  logic clk_fec = 1'b0;
  logic clk_ring = 1'b0;

  always #4.199 clk_dsp = ~clk_dsp;

  // 8.695 ns in whole picoseconds
  always begin
    #4.347 clk_fec = 1'b1;
    #4.348 clk_fec = 1'b0;
  end

  always #20.0 clk_ring = ~clk_ring;

  // RESETS AND TEST PINS
  // Each reset starts released and falls at 68 ns, so that every flop with an asynchronous reset sees
  // a falling edge.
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

  // HIERARCHY
  `define BANK0     dut.u_fft.g_bank[0].u_sram.u_macro
  `define BANK1     dut.u_fft.g_bank[1].u_sram.u_macro
  `define BANK2     dut.u_fft.g_bank[2].u_sram.u_macro
  `define BANK3     dut.u_fft.g_bank[3].u_sram.u_macro
  `define ESTIMATES dut.u_chest.u_estimates.u_macro
  `define FIFO_LOW  dut.u_xfifo.u_ram_low.u_macro
  `define FIFO_HIGH dut.u_xfifo.u_ram_high.u_macro
  `define STAGING   dut.u_fec_front.u_staging.u_macro
  `define DECISIONS dut.u_viterbi.u_traceback.u_decisions.u_macro
  `define LOCK      dut.u_mbist_lock
  `define LINK      dut.u_ring

  // BIST enables and memory enables of each domain's macros, by port number
  logic [6:0] dsp_bist_en;
  logic [6:0] dsp_bist_men;
  logic [3:0] fec_bist_en;
  logic [3:0] fec_bist_men;

  assign dsp_bist_en = {`FIFO_HIGH.A_BIST_EN, `FIFO_LOW.A_BIST_EN, `ESTIMATES.A_BIST_EN, `BANK3.A_BIST_EN,
                        `BANK2.A_BIST_EN, `BANK1.A_BIST_EN, `BANK0.A_BIST_EN};
  assign dsp_bist_men = {`FIFO_HIGH.A_BIST_MEN, `FIFO_LOW.A_BIST_MEN, `ESTIMATES.A_BIST_MEN, `BANK3.A_BIST_MEN,
                         `BANK2.A_BIST_MEN, `BANK1.A_BIST_MEN, `BANK0.A_BIST_MEN};
  assign fec_bist_en = {`DECISIONS.A_BIST_EN, `STAGING.A_BIST_EN, `FIFO_HIGH.B_BIST_EN, `FIFO_LOW.B_BIST_EN};
  assign fec_bist_men = {`DECISIONS.A_BIST_MEN, `STAGING.A_BIST_MEN, `FIFO_HIGH.B_BIST_MEN, `FIFO_LOW.B_BIST_MEN};

  // BOOKKEEPING
  int    errors = 0;
  string case_name = "set-up";
  int    case_errors = 0;
  string results [$];
  int    failed_cases = 0;

  function automatic void fail(string text);
    $display("ERROR %0t [%s]: %s", $time, case_name, text);
    errors++;
  endfunction

  task automatic case_begin(string name);
    case_name = name;
    case_errors = errors;
    $display("mbist_cases: %s begins at %0.1f us", name, $realtime / 1000.0);
  endtask

  task automatic case_end(string detail);
    string verdict;
    verdict = errors == case_errors ? "pass" : "FAIL";
    if (errors != case_errors)
      failed_cases++;
    results.push_back($sformatf("%s %s, %s", case_name, verdict, detail));
    $display("mbist_cases: %s %s, %s", case_name, verdict, detail);
    case_name = "between cases";
  endtask

  // TEST WINDOWS
  // A domain's test is the run of cycles in which any BIST enable of its macros is high, sampled at
  // the falling edges. Every macro of the domain must agree, and each port must take exactly its
  // share of the operations. DONE is taken from the controller's status port.
  localparam int DSP_TEST = 0;
  localparam int FEC_TEST = 1;
  localparam int DEPTH_DSP [7] = '{512, 512, 512, 512, 64, 512, 512};
  localparam int DEPTH_FEC [4] = '{512, 512, 512, 256};

  typedef struct {
    longint first;
    longint last;
    longint operations [7];
    bit     cut;                                       // a reset of the domain came during the window
    longint done;                                      // cycle in which DONE was first seen, or -1
  } window_t;

  string   domain_name [2] = '{"dsp", "fec"};
  longint  cycle [2] = '{0, 0};                        // rising edges of each clock
  realtime edge_at [2][4];                             // times of the last four rising edges
  bit      in_window [2] = '{1'b0, 1'b0};
  window_t current [2];
  window_t windows [2][$];
  logic    busy_seen [2] = '{1'b0, 1'b0};
  logic    done_seen [2] = '{1'b0, 1'b0};
  int      full_tests [2] = '{0, 0};
  int      memory_checks [2] = '{0, 0};
  bit      domain_reset [2] = '{1'b0, 1'b0};
  event    window_closed [2];
  event    done_rose [2];

  always @(posedge clk_dsp) begin
    cycle[DSP_TEST]++;
    for (int k = 3; k > 0; k--)
      edge_at[DSP_TEST][k] = edge_at[DSP_TEST][k - 1];
    edge_at[DSP_TEST][0] = $realtime;
  end

  always @(posedge clk_fec) begin
    cycle[FEC_TEST]++;
    for (int k = 3; k > 0; k--)
      edge_at[FEC_TEST][k] = edge_at[FEC_TEST][k - 1];
    edge_at[FEC_TEST][0] = $realtime;
  end

  always @(negedge rst_dsp_n) domain_reset[DSP_TEST] = 1'b1;
  always @(negedge rst_fec_n) domain_reset[FEC_TEST] = 1'b1;

  function automatic void close_window(int d);
    window_t w;
    w = current[d];
    in_window[d] = 1'b0;
    if (w.last - w.first + 1 != ENABLED_CYCLES && !w.cut)
      fail($sformatf("%s test with BIST_EN high for %0d cycles, %0d expected", domain_name[d], w.last - w.first + 1,
                     ENABLED_CYCLES));
    if (!w.cut)
      for (int p = 0; p < (d == DSP_TEST ? 7 : 4); p++) begin
        int depth;
        depth = d == DSP_TEST ? DEPTH_DSP[p] : DEPTH_FEC[p];
        if (w.operations[p] != 24 * depth)
          fail($sformatf("%s port %0d took %0d operations, %0d expected", domain_name[d], p, w.operations[p],
                         24 * depth));
      end
    windows[d].push_back(w);
    if (w.cut)
      $display("%s test window: cycles %0d to %0d, %0d with BIST_EN, cut by a reset", domain_name[d], w.first, w.last,
               w.last - w.first + 1);
    else
      $display("%s test window: cycles %0d to %0d, %0d with BIST_EN", domain_name[d], w.first, w.last,
               w.last - w.first + 1);
    -> window_closed[d];
  endfunction

  function automatic void watch_domain(int d, logic [6:0] enables, logic [6:0] memory_enables, int ports, logic busy,
                                       logic done);
    logic       any;
    logic       all;
    logic [6:0] mask;
    mask = 7'((1 << ports) - 1);
    any = |(enables & mask);
    all = (enables & mask) == mask;
    if ($isunknown(enables & mask))
      fail($sformatf("%s BIST enables unknown: %b", domain_name[d], enables & mask));
    else if (any && !all)
      fail($sformatf("%s BIST enables disagree: %b", domain_name[d], enables & mask));
    if (any) begin
      if (!in_window[d]) begin
        in_window[d] = 1'b1;
        current[d].first = cycle[d];
        current[d].cut = 1'b0;
        current[d].done = -1;
        for (int p = 0; p < 7; p++)
          current[d].operations[p] = 0;
        domain_reset[d] = 1'b0;
      end
      current[d].last = cycle[d];
      for (int p = 0; p < ports; p++)
        current[d].operations[p] += (enables[p] && memory_enables[p]) ? 1 : 0;
      if (domain_reset[d])
        current[d].cut = 1'b1;
    end else if (in_window[d]) begin
      if (domain_reset[d])
        current[d].cut = 1'b1;
      close_window(d);
    end

    // DONE, with BUSY falling in the same cycle
    if (done === 1'b1 && done_seen[d] !== 1'b1) begin
      if (windows[d].size() == 0 || windows[d][$].done >= 0 || windows[d][$].cut) begin
        fail($sformatf("%s DONE rose in cycle %0d without a whole test before it", domain_name[d], cycle[d]));
      end else begin
        windows[d][$].done = cycle[d];
        if (cycle[d] - windows[d][$].first != DONE_CYCLES)
          fail($sformatf("%s DONE rose %0d cycles after the first cycle of BIST_EN, %0d expected", domain_name[d],
                         cycle[d] - windows[d][$].first, DONE_CYCLES));
        else
          full_tests[d]++;
        if (busy_seen[d] !== 1'b1 || busy !== 1'b0)
          fail($sformatf("%s BUSY did not fall in the cycle in which DONE rose", domain_name[d]));
        check_memories(d);
      end
      -> done_rose[d];
    end
    busy_seen[d] = busy;
    done_seen[d] = done;
  endfunction

  always @(negedge clk_dsp)
    watch_domain(DSP_TEST, dsp_bist_en, dsp_bist_men, 7, dut.u_mbist_dsp.st_busy, dut.u_mbist_dsp.st_done);

  always @(negedge clk_fec)
    watch_domain(FEC_TEST, {3'b000, fec_bist_en}, {3'b000, fec_bist_men}, 4, dut.u_mbist_fec.st_busy,
                 dut.u_mbist_fec.st_done);

  // MEMORIES AFTER A TEST
  // Element 12 leaves the checkerboard's 0, C(a): 0x5555... at even addresses and 0xAAAA... at odd ones.
  function automatic logic [63:0] checkerboard(int address);
    return address[0] ? 64'hAAAA_AAAA_AAAA_AAAA : 64'h5555_5555_5555_5555;
  endfunction

  function automatic int wrong_words_1p(int macro, int depth);
    int wrong = 0;
    for (int a = 0; a < depth; a++) begin
      logic [63:0] word;
      case (macro)
        0: word = `BANK0.i_SRAM_1P_behavioral_bm_bist.memory[a];
        1: word = `BANK1.i_SRAM_1P_behavioral_bm_bist.memory[a];
        2: word = `BANK2.i_SRAM_1P_behavioral_bm_bist.memory[a];
        3: word = `BANK3.i_SRAM_1P_behavioral_bm_bist.memory[a];
        4: word = `ESTIMATES.i_SRAM_1P_behavioral_bm_bist.memory[a];
        7: word = `STAGING.i_SRAM_1P_behavioral_bm_bist.memory[a];
        default: word = `DECISIONS.i_SRAM_1P_behavioral_bm_bist.memory[a];
      endcase
      if (word !== checkerboard(a))
        wrong++;
    end
    return wrong;
  endfunction

  function automatic int wrong_words_fifo(bit high);
    int wrong = 0;
    for (int a = 0; a < 512; a++) begin
      logic [31:0] word;
      logic [63:0] wanted;
      wanted = checkerboard(a);
      word = high ? `FIFO_HIGH.i_SRAM_2P_behavioral_bm_bist.mem_arr[a] : `FIFO_LOW.i_SRAM_2P_behavioral_bm_bist.mem_arr[a];
      if (word !== wanted[31:0])
        wrong++;
    end
    return wrong;
  endfunction

  function automatic void check_memories(int d);
    int    wrong [7];
    string names [7];
    int    count;
    if (d == DSP_TEST) begin
      names = '{"buffer 0", "buffer 1", "buffer 2", "buffer 3", "estimates", "FIFO low", "FIFO high"};
      for (int m = 0; m < 5; m++)
        wrong[m] = wrong_words_1p(m, DEPTH_DSP[m]);
      wrong[5] = wrong_words_fifo(1'b0);
      wrong[6] = wrong_words_fifo(1'b1);
      count = 7;
    end else begin
      names = '{"FIFO low", "FIFO high", "staging", "decisions", "", "", ""};
      wrong[0] = wrong_words_fifo(1'b0);
      wrong[1] = wrong_words_fifo(1'b1);
      wrong[2] = wrong_words_1p(7, 512);
      wrong[3] = wrong_words_1p(8, 256);
      count = 4;
    end
    for (int m = 0; m < count; m++)
      if (wrong[m] != 0)
        fail($sformatf("%s: %0d words are not the checkerboard after the %s test's DONE", names[m], wrong[m],
                       domain_name[d]));
    memory_checks[d]++;
  endfunction

  // FIFO LOCK HANDSHAKE
  // The request flop (clk_fec) rises only after the synchronized grant has been seen low and falls
  // only once the FEC test no longer wants the lock. It crosses two flops into clk_dsp, where the
  // grant flop follows it, rising only while the DSP side is free. The grant crosses two flops back.
  // A FEC test runs only with its request and the grant standing, a DSP test only without a grant,
  // and the two ports of a FIFO macro are never both in use by a test. Signals of a clock's own
  // domain are sampled at its falling edges; a crossing signal is sampled at the other clock's
  // rising edges, as its synchronizer takes it.
  int     lock_checks = 0;
  int     lock_errors = 0;
  int     handshakes = 0;
  int     grants = 0;
  longint request_high_from = -1;                      // first clk_dsp edge that saw the request high
  longint request_low_from = -1;
  longint grant_high_from = -1;                        // first clk_fec edge that saw the grant high
  longint grant_low_from = -1;
  logic   grant_last = 1'b0;
  logic   free_last = 1'b0;
  logic   request_last = 1'b0;
  logic   granted_last = 1'b0;
  logic   want_last = 1'b0;
  logic   fec_bist_last = 1'b0;
  logic   dsp_bist_last = 1'b0;
  bit     lock_dsp_reset = 1'b0;
  bit     lock_fec_reset = 1'b0;

  // Only the first few violations are printed, since one fault repeats at every edge.
  function automatic void lock_fail(string text);
    lock_errors++;
    if (lock_errors <= 20)
      fail({"lock: ", text});
    else
      errors++;
  endfunction

  always @(negedge `LOCK.dsp_rst_n) lock_dsp_reset = 1'b1;
  always @(negedge `LOCK.fec_rst_n) lock_fec_reset = 1'b1;

  always @(posedge clk_dsp) begin
    if (`LOCK.request === 1'b1) begin
      request_low_from = -1;
      if (request_high_from < 0)
        request_high_from = cycle[DSP_TEST];
    end else begin
      request_high_from = -1;
      if (request_low_from < 0)
        request_low_from = cycle[DSP_TEST];
    end
  end

  always @(posedge clk_fec) begin
    if (`LOCK.grant === 1'b1) begin
      grant_low_from = -1;
      if (grant_high_from < 0)
        grant_high_from = cycle[FEC_TEST];
    end else begin
      grant_high_from = -1;
      if (grant_low_from < 0)
        grant_low_from = cycle[FEC_TEST];
    end
  end

  // clk_dsp side: the grant flop, the DSP test and port A of the FIFO macros
  always @(negedge clk_dsp) begin
    logic   grant;
    logic   free;
    longint k;
    bit     reset;
    grant = `LOCK.grant;
    free = `LOCK.dsp_free;
    k = cycle[DSP_TEST];
    reset = lock_dsp_reset || `LOCK.dsp_rst_n !== 1'b1;
    lock_dsp_reset = 1'b0;
    lock_checks++;
    if ($isunknown({grant, free}))
      lock_fail($sformatf("grant %b or dsp_free %b unknown", grant, free));
    if (!reset) begin
      if (grant && !grant_last) begin
        grants++;
        if (request_high_from < 0 || request_high_from > k - 2)
          lock_fail($sformatf("grant rose in clk_dsp cycle %0d without a request synchronized two edges before", k));
        if (!free_last)
          lock_fail("grant rose while the DSP side was not free");
      end
      if (!grant && grant_last) begin
        handshakes++;
        if (request_low_from < 0 || request_low_from > k - 2)
          lock_fail($sformatf("grant fell in clk_dsp cycle %0d while the request stood", k));
      end
      if (!grant && free_last && request_high_from >= 0 && request_high_from == k - 2)
        lock_fail($sformatf("no grant in clk_dsp cycle %0d for a free DSP side and a synchronized request", k));
      if (grant && request_low_from >= 0 && request_low_from == k - 2)
        lock_fail($sformatf("grant held in clk_dsp cycle %0d after the request fell", k));
    end
    if (|dsp_bist_en && grant)
      lock_fail("a DSP test runs while the grant stands");
    if (|dsp_bist_en && !dsp_bist_last && grant_last)
      lock_fail("the DSP test left its wait while the grant stood");
    if (grant && dut.u_framer.cfg_dsp_enable !== 1'b0)
      lock_fail("the sample port is open while the grant stands");
    if (|fec_bist_en && (`FIFO_LOW.A_BIST_EN || `FIFO_HIGH.A_BIST_EN || `FIFO_LOW.A_MEN || `FIFO_HIGH.A_MEN))
      lock_fail("port A of a FIFO macro is in use while the FEC test runs");
    grant_last = grant;
    free_last = free;
    dsp_bist_last = |dsp_bist_en;
  end

  // clk_fec side: the request flop, the synchronized grant, the FEC test and port B
  always @(negedge clk_fec) begin
    logic   request;
    logic   granted;
    logic   want;
    longint k;
    bit     reset;
    request = `LOCK.request;
    granted = `LOCK.granted;
    want = `LOCK.fec_want;
    k = cycle[FEC_TEST];
    reset = lock_fec_reset || `LOCK.fec_rst_n !== 1'b1;
    lock_fec_reset = 1'b0;
    lock_checks++;
    if ($isunknown({request, granted, want}))
      lock_fail($sformatf("request %b, granted %b or fec_want %b unknown", request, granted, want));
    if (!reset) begin
      if (request && !request_last) begin
        if (granted_last)
          lock_fail($sformatf("request rose in clk_fec cycle %0d while the grant of the last one was seen", k));
        if (!want_last)
          lock_fail("request rose without a FEC test that wants the lock");
      end
      if (!request && request_last && want_last)
        lock_fail($sformatf("request fell in clk_fec cycle %0d while the FEC test still wanted the lock", k));
      if (granted && !granted_last && (grant_high_from < 0 || grant_high_from > k - 1))
        lock_fail($sformatf("granted rose in clk_fec cycle %0d before the grant crossed two flops", k));
      if (!granted && request && grant_high_from >= 0 && grant_high_from == k - 1)
        lock_fail($sformatf("granted still low in clk_fec cycle %0d after the grant crossed two flops", k));
      if (!granted && granted_last && request && (grant_low_from < 0 || grant_low_from > k - 1))
        lock_fail($sformatf("granted fell in clk_fec cycle %0d while the grant and the request stood", k));
    end
    if (|fec_bist_en && !(request && granted && `LOCK.grant === 1'b1))
      lock_fail($sformatf("FEC test runs with request %b, granted %b, grant %b", request, granted, `LOCK.grant));
    if (|fec_bist_en && !fec_bist_last && !(request_last && granted_last))
      lock_fail("the FEC test left its wait without seeing the grant with its request standing");
    if (|fec_bist_en && (`FIFO_LOW.B_MEN || `FIFO_HIGH.B_MEN))
      lock_fail("the FIFO's read side reads while the FEC test runs");
    if (|dsp_bist_en && (`FIFO_LOW.B_BIST_EN || `FIFO_HIGH.B_BIST_EN))
      lock_fail("port B of a FIFO macro is under test while the DSP test runs");
    request_last = request;
    granted_last = granted;
    want_last = want;
    fec_bist_last = |fec_bist_en;
  end

  // COMMANDS AND OPENINGS
  // Start strobes and the domains' open flags at the link's outputs, and the first AXI read after a
  // point in time.
  int      dsp_start_strobes = 0;
  int      fec_start_strobes = 0;
  int      decode_strobes = 0;
  longint  dsp_start_cycle = -1;
  longint  fec_start_cycle = -1;
  longint  decode_cycle = -1;
  realtime dsp_start_time = -1.0;
  realtime fec_start_time = -1.0;
  realtime dsp_open_time = -1.0;
  realtime fec_open_time = -1.0;
  realtime first_read_time = -1.0;
  bit      reads_armed = 1'b0;

  always @(negedge clk_dsp)
    if (`LINK.cfg_mbist_dsp_start === 1'b1) begin
      dsp_start_strobes++;
      dsp_start_cycle = cycle[DSP_TEST];
      dsp_start_time = $realtime;
    end

  always @(negedge clk_fec) begin
    if (`LINK.cfg_mbist_fec_start === 1'b1) begin
      fec_start_strobes++;
      fec_start_cycle = cycle[FEC_TEST];
      fec_start_time = $realtime;
    end
    if (`LINK.cfg_dec_cmd_stb === 1'b1) begin
      decode_strobes++;
      decode_cycle = cycle[FEC_TEST];
    end
  end

  always @(posedge `LINK.dsp_open) dsp_open_time = $realtime;
  always @(posedge `LINK.fec_open) fec_open_time = $realtime;

  always @(posedge clk_fec)
    if (reads_armed && first_read_time < 0.0 && m_axi_arvalid === 1'b1)
      first_read_time = $realtime;

  // RING ACCESS
  task automatic reg_write(logic [4:0] address, logic [31:0] value);
    u_ring.write(address, value);
  endtask

  task automatic reg_read(logic [4:0] address, output logic [31:0] value);
    u_ring.read(address, value);
  endtask

  task automatic reg_expect(string name, logic [4:0] address, logic [31:0] wanted);
    logic [31:0] value;
    u_ring.read(address, value);
    if (value !== wanted)
      fail($sformatf("%s reads %08h, expected %08h", name, value, wanted));
  endtask

  function automatic logic [4:0] status_register(int d);
    return d == DSP_TEST ? REG_MBIST_DSP : REG_MBIST_FEC;
  endfunction

  // Polls a status word until BUSY reads 0, and returns its last value.
  task automatic poll_until_idle(int d, real limit_us, output logic [31:0] value, input bit waiting_allowed = 1'b1);
    realtime limit;
    limit = $realtime + limit_us * 1000.0;
    do begin
      reg_read(status_register(d), value);
      if (value[0] && (value & ~(waiting_allowed ? WAITING : 32'h0)) != BUSY)
        fail($sformatf("MBIST_%s reads %08h while busy", d == DSP_TEST ? "DSP" : "FEC", value));
    end while (value[0] && $realtime < limit);
    if (value[0])
      fail($sformatf("MBIST_%s still busy after %0.0f us", d == DSP_TEST ? "DSP" : "FEC", limit_us));
  endtask

  task automatic wait_open(logic [31:0] mask);
    logic [31:0] status;
    int          tries = 0;
    do begin
      reg_read(REG_STATUS, status);
      tries++;
    end while ((status & mask) != mask && tries < 50);
    if ((status & mask) != mask)
      fail($sformatf("ports not open after reset, STATUS %08h", status));
  endtask

  task automatic wait_ring_open();
    logic [31:0] value;
    bit          ok = 0;
    int          tries = 0;
    while (!ok && tries < 40) begin
      u_ring.try_read(REG_ID, value, ok);
      tries++;
    end
    if (!ok || value !== ID_VALUE)
      fail("the ring node did not open after its reset");
  endtask

  task automatic wait_dsp(int cycles);
    repeat (cycles) @(posedge clk_dsp);
  endtask

  task automatic wait_fec(int cycles);
    repeat (cycles) @(posedge clk_fec);
  endtask

  // Waits for the next closed window of a domain, or fails after a limit.
  task automatic wait_window(int d, real limit_us, output bit seen);
    int      known;
    realtime limit;
    known = windows[d].size();
    limit = $realtime + limit_us * 1000.0;
    while (windows[d].size() == known && $realtime < limit)
      @(negedge clk_fec or negedge clk_dsp);
    seen = windows[d].size() > known;
    if (!seen)
      fail($sformatf("no %s test window within %0.0f us", domain_name[d], limit_us));
  endtask

  task automatic wait_window_open(int d, real limit_us);
    realtime limit;
    limit = $realtime + limit_us * 1000.0;
    while (!in_window[d] && $realtime < limit)
      @(negedge clk_dsp);
    if (!in_window[d])
      fail($sformatf("no %s test started within %0.0f us", domain_name[d], limit_us));
  endtask

  // RESET PULSES
  // A reset is asserted 1 ns after an edge of its own clock and released 2 ns after one.
  task automatic assert_reset(int d);
    if (d == DSP_TEST) begin
      @(posedge clk_dsp);
      #1;
      rst_dsp_n = 1'b0;
    end else begin
      @(posedge clk_fec);
      #1;
      rst_fec_n = 1'b0;
    end
  endtask

  task automatic release_reset(int d);
    if (d == DSP_TEST) begin
      @(posedge clk_dsp);
      #2;
      rst_dsp_n = 1'b1;
    end else begin
      @(posedge clk_fec);
      #2;
      rst_fec_n = 1'b1;
    end
  endtask

  task automatic pulse_reset(int d, int width_ns);
    assert_reset(d);
    #(width_ns);
    release_reset(d);
  endtask

  // SAMPLES, SETTINGS AND DRAM CHECKS
  int offset_now = CASE_SYM_OFFSET;

  task automatic start_stream(int first);
    u_samples.running = 1'b0;
    u_samples.load("tests/cases/loop_samples.hex", CASE_LOOP_SAMPLES);
    u_samples.position = first;
    u_samples.sent = 0;
    @(posedge clk_dsp);
    u_samples.running = 1'b1;
  endtask

  task automatic stop_stream();
    @(posedge clk_dsp);
    u_samples.running = 1'b0;
  endtask

  function automatic int symbols_sent();
    if (u_samples.sent < offset_now)
      return 0;
    return int'((u_samples.sent - offset_now) / SYMBOL_SAMPLES);
  endfunction

  task automatic configure();
    reg_write(REG_NCO_FREQ, CASE_LOOP_NCO);
    reg_write(REG_SYM_OFFSET, CASE_SYM_OFFSET);
    reg_write(REG_SOFT, (CASE_SMOOTH << 4) | CASE_SOFT_SHIFT);
    reg_write(REG_FEC_MODE, CASE_PUNCT);
    reg_write(REG_DRAM_BASE, WINDOW);
    reg_write(REG_SLOT_STRIDE, STRIDE);
    reg_write(REG_SLOTS, (1 << 4) | 2);
    reg_write(REG_CTRL, 0);
  endtask

  function automatic logic [31:0] slot_address(int slot);
    return WINDOW + slot * STRIDE;
  endfunction

  // The decode of slots 6 and 7, whose read-back order the DRAM model checks.
  task automatic command_decode(bit expect_now = 1'b1);
    if (expect_now)
      u_dram.expect_reads(slot_address(6), 1'b1, slot_address(7));
    reg_write(REG_DEC_CMD, DEC_START | (1 << 8) | (7 << 4) | 6);
  endtask

  logic [63:0] loop_soft [CASE_STREAM_SYMBOLS * ROW_WORDS];
  logic [31:0] decoded_both [CASE_FRAME_WORDS];
  int          index_at [ROWS * COLUMNS];            // coded bit at a matrix position, -1 outside P1

  // The plan's P1 interleaver, forward.
  function automatic void build_interleaver();
    int partitions [20] = '{10, 2, 18, 6, 14, 8, 16, 0, 12, 4, 11, 3, 19, 7, 15, 9, 17, 1, 13, 5};
    foreach (index_at[n])
      index_at[n] = -1;
    for (int i = 0; i < int'(CASE_CODED_BITS); i++) begin
      int p;
      int b;
      int k;
      int row;
      int col;
      p = partitions[i % 20];
      b = (i / 20 + 7 * p) % 16;
      k = i / 320;
      row = 32 * b + (11 * k) % 32;
      col = 36 * p + (11 * k + k / 288) % 36;
      index_at[row * COLUMNS + col] = i;
    end
  endfunction

  // Rows of a frame in slot 0 against the model's soft bits of stream symbols 0 onwards.
  task automatic check_rows(string what, int count);
    int bad = 0;
    int soft_bits = 15;
    int columns = COLUMNS;
    for (int r = 0; r < count; r++) begin
      for (int col = 0; col < columns; col++) begin
        logic [63:0] word;
        logic [3:0]  value;
        logic [7:0]  wanted;
        int          i;
        i = index_at[r * COLUMNS + col];
        if (i < 0)
          continue;
        word = loop_soft[r * ROW_WORDS + col / soft_bits];
        value = word[4 * (col % soft_bits) +: 4];
        wanted = {{4{value[3]}}, value};
        if (u_dram.written(slot_address(0) + i) != 1 || u_dram.peek(slot_address(0) + i) != wanted) begin
          if (bad < 8)
            fail($sformatf("%s: row %0d column %0d written %0d times, holds %02h, expected %02h", what, r, col,
                           u_dram.written(slot_address(0) + i), u_dram.peek(slot_address(0) + i), wanted));
          bad++;
        end
      end
    end
    if (bad > 0)
      fail($sformatf("%s: %0d wrong bytes in %0d rows", what, bad, count));
  endtask

  task automatic check_decode(string what, int count, int limit_cycles);
    int waited = 0;
    int bad = 0;
    while (u_stream.words.size() < count && waited < limit_cycles) begin
      @(posedge clk_fec);
      waited++;
    end
    if (u_stream.words.size() < count) begin
      fail($sformatf("%s: %0d decoded words after %0d cycles, expected %0d", what, u_stream.words.size(),
                     limit_cycles, count));
      return;
    end
    for (int n = 0; n < count; n++)
      if (u_stream.words[n] !== decoded_both[n])
        bad++;
    if (bad > 0)
      fail($sformatf("%s: %0d of the first %0d decoded words differ from the model", what, bad, count));
  endtask

  // Ends a running decode with a decoder reset, so that the next case starts from an empty queue.
  task automatic end_decode();
    pulse_reset(FEC_TEST, 1000);
    wait_open(32'h3);
    u_stream.clear();
    u_dram.clear_records();
    reads_armed = 1'b0;
    first_read_time = -1.0;
  endtask

  // SET-UP
  // The ring leaves reset first, and the settings are written while both fast domains are held.
  task automatic reset_all();
    #68;
    rst_dsp_n = 1'b0;
    rst_fec_n = 1'b0;
    rst_ring_n = 1'b0;
    #200;
    @(posedge clk_ring);
    #2;
    rst_ring_n = 1'b1;
    repeat (4) @(posedge clk_ring);
    wait_ring_open();
    configure();
  endtask

  // CASE: STARTS WRITTEN IN RESET AND RELOAD
  // Both starts are written while both domains are held. The FEC domain is released first and gets
  // a second start during its reload, and the DSP domain a second one while still held. Each pair
  // must merge into one start, delivered after its domain opens, and the FEC test must wait for the
  // lock while rst_dsp_n is held. A DEC_CMD start during the FEC test's run is queued and starts
  // after its DONE.
  task automatic case_start_in_reset();
    logic [31:0] value;
    realtime     released;
    realtime     written;
    realtime     fec_done_time;
    real         dsp_delivery;
    real         fec_delivery;
    real         read_after;
    bit          seen;
    bit          fec_waited = 1'b0;
    case_begin("start_in_reset");
    reg_write(REG_MBIST_START, 32'h3);
    reg_expect("MBIST_DSP after a start written in reset", REG_MBIST_DSP, BUSY);
    reg_expect("MBIST_FEC after a start written in reset", REG_MBIST_FEC, BUSY);

    release_reset(FEC_TEST);
    released = $realtime;
    reg_write(REG_MBIST_START, 32'h2);
    written = u_ring.packet_ended;
    reg_write(REG_MBIST_START, 32'h1);

    // The FEC test waits without a limit while rst_dsp_n is held.
    repeat (8) begin
      reg_read(REG_MBIST_FEC, value);
      if (value == (BUSY | WAITING))
        fec_waited = 1'b1;
      else if (value != BUSY)
        fail($sformatf("MBIST_FEC reads %08h while the DSP domain is held", value));
    end
    if (!fec_waited)
      fail("MBIST_FEC never showed WAITING while the DSP domain was held");
    if (windows[FEC_TEST].size() != 0 || in_window[FEC_TEST])
      fail("the FEC test ran while the DSP domain was held");
    reg_expect("MBIST_DSP while its domain is held", REG_MBIST_DSP, BUSY);
    release_reset(DSP_TEST);
    wait_open(32'h3);
    $display("rst_fec_n released at %0.0f ns, second FEC start ended at %0.0f ns, FEC domain open at %0.0f ns",
             released, written, fec_open_time);
    if (!(fec_open_time > written))
      fail("the second FEC start did not land in the FEC domain's reload");

    wait_window_open(FEC_TEST, 20.0);
    wait_fec(100);
    command_decode();
    reads_armed = 1'b1;
    first_read_time = -1.0;
    @(done_rose[FEC_TEST]);
    fec_done_time = $realtime;
    wait_window(DSP_TEST, 150.0, seen);
    poll_until_idle(DSP_TEST, 20.0, value);
    if (value !== DONE)
      fail($sformatf("MBIST_DSP reads %08h after its test, %08h expected (one merged start)", value, DONE));
    poll_until_idle(FEC_TEST, 20.0, value);
    if (value !== DONE)
      fail($sformatf("MBIST_FEC reads %08h after its test, %08h expected (one merged start)", value, DONE));
    if (dsp_start_strobes != 1 || fec_start_strobes != 1)
      fail($sformatf("%0d DSP and %0d FEC start strobes, one each expected", dsp_start_strobes, fec_start_strobes));
    if (windows[DSP_TEST].size() != 1 || windows[FEC_TEST].size() != 1 || full_tests[DSP_TEST] != 1
        || full_tests[FEC_TEST] != 1)
      fail("each domain must run exactly one whole test");
    if (!(dsp_start_time > dsp_open_time && dsp_start_time - dsp_open_time < 1000.0))
      fail($sformatf("DSP start delivered %0.0f ns after its domain opened", dsp_start_time - dsp_open_time));
    if (!(fec_start_time > fec_open_time && fec_start_time - fec_open_time < 1000.0))
      fail($sformatf("FEC start delivered %0.0f ns after its domain opened", fec_start_time - fec_open_time));

    // the decode commanded during the FEC test
    if (first_read_time < 0.0)
      wait_fec(2000);
    if (first_read_time < 0.0 || first_read_time < fec_done_time)
      fail($sformatf("the decode commanded during the FEC test read first at %0.0f ns, DONE at %0.0f ns",
                     first_read_time, fec_done_time));
    dsp_delivery = dsp_start_time - dsp_open_time;
    fec_delivery = fec_start_time - fec_open_time;
    read_after = first_read_time - fec_done_time;
    for (int a = 16; a <= 23; a++)
      reg_expect($sformatf("register %02h after both tests", a), 5'(a), 0);
    check_decode("decode commanded during the FEC test", CASE_MARK_WORDS, 100000);
    end_decode();
    case_end($sformatf("starts delivered %0.0f ns (DSP) and %0.0f ns (FEC) after their domains opened, FEC first read %0.0f ns after its DONE",
                       dsp_delivery, fec_delivery, read_after));
  endtask

  // CASE: THE DOMAIN'S OWN RESET ONE CYCLE BEFORE DONE
  // The reset is asserted 1 ns into the last cycle of LEAVE, the cycle before the one in which DONE
  // would show, once the status port still shows BUSY without DONE.
  bit wrong_expectation = 1'b0;

  task automatic case_reset_before_done(int d);
    logic [31:0] value;
    longint      last;
    int          dones;
    int          tests;
    bit          seen;
    string       name;
    name = d == DSP_TEST ? "dsp" : "fec";
    case_begin({"reset_before_done_", name});
    dones = full_tests[d];
    tests = windows[d].size();
    reg_write(REG_MBIST_START, d == DSP_TEST ? 32'h1 : 32'h2);
    wait_window(d, 150.0, seen);
    last = windows[d][$].last;

    // BIST_EN was last high in cycle "last", so DONE would show in cycle last + 3. The reset comes at
    // the falling edge inside cycle last + 2, the last cycle of LEAVE.
    while (cycle[d] < last + 2)
      if (d == DSP_TEST)
        @(negedge clk_dsp);
      else
        @(negedge clk_fec);
    if (cycle[d] != last + 2)
      fail($sformatf("reset placed in cycle %0d, %0d intended", cycle[d], last + 2));
    if (d == DSP_TEST ? (dut.u_mbist_dsp.st_busy !== 1'b1 || dut.u_mbist_dsp.st_done !== 1'b0)
                      : (dut.u_mbist_fec.st_busy !== 1'b1 || dut.u_mbist_fec.st_done !== 1'b0))
      fail("the status port does not show a busy test in the last cycle of LEAVE");
    if (d == DSP_TEST)
      rst_dsp_n = 1'b0;
    else
      rst_fec_n = 1'b0;
    $display("%s reset asserted in cycle %0d, BIST_EN last high in cycle %0d", name, cycle[d], last);
    #3000;
    reg_read(status_register(d), value);
    if (value !== BUSY && value !== 0)
      fail($sformatf("status word reads %08h during the reset, its last copy (BUSY) or 0 expected", value));
    release_reset(d);
    wait_open(32'h3);
    reg_read(status_register(d), value);
    if (value !== (wrong_expectation && d == DSP_TEST ? DONE : 32'h0))
      fail($sformatf("status word reads %08h once the domain is open, %08h expected", value,
                     wrong_expectation && d == DSP_TEST ? DONE : 32'h0));
    if (full_tests[d] != dones)
      fail("DONE rose for the test that the reset ended");
    case_end($sformatf("reset at the falling edge in clk_%s cycle %0d, BIST_EN last high in %0d, status then %08h", name, last + 2,
                       last, value));
  endtask

  // CASE: FEC TEST WAITING WHILE DSP_ENABLE IS SET
  // The FEC test is started while the receiver takes samples and waits. A DEC_CMD start during the
  // wait is queued and no decode starts. Clearing DSP_ENABLE lets the chain drain and the test run,
  // during which FEC_ENABLE is set. The decode then starts after DONE.
  task automatic case_fec_waits_for_dsp_enable();
    logic [31:0] value;
    realtime     fec_done_time;
    realtime     cleared;
    real         read_after;
    int          waiting_polls = 0;
    bit          seen;
    case_begin("fec_waits_for_dsp_enable");
    reg_write(REG_CTRL, CTRL_DSP);
    start_stream(0);
    while (symbols_sent() < 1)
      @(posedge clk_dsp);
    reg_write(REG_MBIST_START, 32'h2);
    command_decode();
    reads_armed = 1'b1;
    first_read_time = -1.0;
    repeat (12) begin
      reg_read(REG_MBIST_FEC, value);
      if (value == (BUSY | WAITING))
        waiting_polls++;
      else if (value != BUSY)
        fail($sformatf("MBIST_FEC reads %08h while DSP_ENABLE is set", value));
    end
    reg_read(REG_STATUS, value);
    if (value[2])
      fail("a decode runs while the FEC test waits");
    if (first_read_time >= 0.0)
      fail("the queued decode read while the FEC test waited");
    if (waiting_polls == 0 || in_window[FEC_TEST])
      fail("the FEC test did not wait while DSP_ENABLE was set");

    reg_write(REG_CTRL, 0);
    cleared = u_ring.packet_ended;
    wait_window_open(FEC_TEST, 200.0);
    $display("fec test left its wait %0.1f us after DSP_ENABLE was cleared", ($realtime - cleared) / 1000.0);
    reg_write(REG_CTRL, CTRL_FEC);
    @(done_rose[FEC_TEST]);
    fec_done_time = $realtime;
    stop_stream();
    poll_until_idle(FEC_TEST, 20.0, value);
    if (value !== DONE)
      fail($sformatf("MBIST_FEC reads %08h after its test, %08h expected", value, DONE));
    if (first_read_time < 0.0)
      wait_fec(2000);
    if (first_read_time < 0.0 || first_read_time < fec_done_time)
      fail($sformatf("the decode queued during the wait read first at %0.0f ns, DONE at %0.0f ns", first_read_time,
                     fec_done_time));
    read_after = first_read_time - fec_done_time;
    check_decode("decode queued while the FEC test waited", CASE_MARK_WORDS, 100000);
    reg_write(REG_CTRL, 0);
    end_decode();
    case_end($sformatf("%0d polls with WAITING, decode read first %0.0f ns after DONE", waiting_polls, read_after));
  endtask

  // CASE: DSP_ENABLE SET DURING A DSP TEST
  // Samples arrive from the middle of the stream and CTRL enables both domains while the test
  // runs. The samples stop at the end of FLUSH and the stream restarts from its first sample once
  // the port opens, so the stored rows match the model only if no sample was taken during the test
  // and the framer counts from stream sample 0 again.
  task automatic case_dsp_enable_during_dsp_test();
    logic [31:0] value;
    longint      done_cycle;
    longint      open_cycle;
    bit          seen;
    case_begin("dsp_enable_during_dsp_test");
    u_dram.clear_records();
    reg_write(REG_MBIST_START, 32'h1);
    wait_window_open(DSP_TEST, 20.0);
    start_stream(1234);
    reg_write(REG_CTRL, CTRL_DSP | CTRL_FEC);
    wait_window(DSP_TEST, 150.0, seen);
    stop_stream();
    while (dut.u_framer.cfg_dsp_enable !== 1'b1 && cycle[DSP_TEST] < windows[DSP_TEST][$].last + 100)
      @(negedge clk_dsp);
    open_cycle = cycle[DSP_TEST];
    #1;
    done_cycle = windows[DSP_TEST][$].done;
    if (dut.u_framer.cfg_dsp_enable !== 1'b1)
      fail("the sample port did not open after the test");
    else if (done_cycle < 0 || open_cycle != done_cycle)
      fail($sformatf("the sample port opened in cycle %0d, DONE in cycle %0d", open_cycle, done_cycle));
    start_stream(0);
    while (symbols_sent() < 3)
      @(posedge clk_dsp);
    check_rows("rows after a DSP test with DSP_ENABLE set", 2);
    poll_until_idle(DSP_TEST, 5.0, value);
    if (value !== DONE)
      fail($sformatf("MBIST_DSP reads %08h after its test, %08h expected", value, DONE));
    reg_expect("SYM_DROPPED", REG_SYM_DROPPED, 0);
    reg_expect("FIFO_OVERFLOW", REG_FIFO_OVERFLOW, 0);
    reg_write(REG_CTRL, 0);
    stop_stream();
    wait_quiet();
    case_end($sformatf("sample port opened in the cycle of DONE (%0d), two rows from stream sample 0 stored", open_cycle));
  endtask

  task automatic wait_quiet();
    int waited = 0;
    while (`LOCK.dsp_free !== 1'b1 && waited < 200000) begin
      @(posedge clk_dsp);
      waited++;
    end
    if (`LOCK.dsp_free !== 1'b1)
      fail("the DSP side did not become free");
  endtask

  // CASE: DSP_ENABLE IN THE CYCLE OF THE GRANT
  // A FEC test waits for the lock while a DSP test runs. The DSP side becomes free in the cycle in
  // which the DSP test shows DONE, so the grant flop would rise at the next edge, known to the cycle
  // once the DSP test has left its wait. CTRL with DSP_ENABLE is written so that the enable reaches
  // clk_dsp at that edge. The enable arrives only at the end of a link round, so the write is moved
  // by each miss and the attempt repeated.
  localparam int MEETING_ATTEMPTS = 30;

  bit     meeting_armed = 1'b0;
  longint enable_cycle = -1;
  longint grant_cycle = -1;

  always @(negedge clk_dsp) begin
    if (meeting_armed) begin
      if (enable_cycle < 0 && `LINK.cfg_dsp_enable === 1'b1)
        enable_cycle = cycle[DSP_TEST];
      if (grant_cycle < 0 && `LOCK.grant === 1'b1)
        grant_cycle = cycle[DSP_TEST];
    end
  end

  // The grant came first: samples arriving now must wait until the FEC test ends.
  task automatic expect_grant_first();
    logic [31:0] value;
    bit          seen;
    start_stream(0);
    wait_window(FEC_TEST, 150.0, seen);
    if (`LINK.cfg_dsp_enable !== 1'b1)
      fail("DSP_ENABLE is not in effect in clk_dsp");
    poll_until_idle(FEC_TEST, 20.0, value);
    if (value !== DONE)
      fail($sformatf("MBIST_FEC reads %08h after the test that took the grant, %08h expected", value, DONE));
    while (`LOCK.grant === 1'b1)
      @(posedge clk_dsp);
    wait_dsp(4);
    if (dut.u_framer.cfg_dsp_enable !== 1'b1)
      fail("the sample port did not open after the FEC test released the lock");
    reg_expect("SYM_DROPPED", REG_SYM_DROPPED, 0);
    stop_stream();
  endtask

  // The enable came first: the FEC test must wait until DSP_ENABLE is cleared.
  task automatic expect_enable_first();
    logic [31:0] value;
    bit          seen;
    repeat (10) begin
      reg_read(REG_MBIST_FEC, value);
      if (value !== (BUSY | WAITING) && value !== BUSY)
        fail($sformatf("MBIST_FEC reads %08h while DSP_ENABLE holds it", value));
    end
    if (value !== (BUSY | WAITING))
      fail("the FEC test does not show WAITING after the enable was taken first");
    if (in_window[FEC_TEST] || `LOCK.grant === 1'b1)
      fail("the FEC test took the lock while DSP_ENABLE was set");
    reg_write(REG_CTRL, 0);
    wait_window(FEC_TEST, 150.0, seen);
    poll_until_idle(FEC_TEST, 20.0, value);
    if (value !== DONE)
      fail($sformatf("MBIST_FEC reads %08h after its wait and test, %08h expected", value, DONE));
  endtask

  // Attempts go on until the enable meets the grant's cycle, or until the nearest attempt on each
  // side (within a link round) has had its outcome checked.
  task automatic case_grant_meeting();
    real     latency = 700.0;                      // from the call of the write to the enable in clk_dsp
    int      attempts = 0;
    int      offset = 0;
    longint  would_grant;
    longint  first;
    realtime target;
    bit      hit = 1'b0;
    bit      near;
    bit      grant_first_seen = 1'b0;
    bit      enable_first_seen = 1'b0;
    string   offsets = "";
    string   outcomes = "";
    case_begin("dsp_enable_in_grant_cycle");
    while (!hit && !(grant_first_seen && enable_first_seen) && attempts < MEETING_ATTEMPTS) begin
      attempts++;
      enable_cycle = -1;
      grant_cycle = -1;
      reg_write(REG_MBIST_START, 32'h1);
      wait_window_open(DSP_TEST, 20.0);
      first = current[DSP_TEST].first;
      reg_write(REG_MBIST_START, 32'h2);
      meeting_armed = 1'b1;

      // DONE shows in cycle first + 12,294, and the grant flop would take the free side at the next edge.
      would_grant = first + DONE_CYCLES + 1;
      target = edge_at[DSP_TEST][0] + (would_grant - cycle[DSP_TEST]) * DSP_PERIOD;
      #(target - latency - $realtime);
      reg_write(REG_CTRL, CTRL_DSP);
      while (!(enable_cycle >= 0 && cycle[DSP_TEST] > would_grant + 2) && $realtime < target + 5000.0)
        @(negedge clk_dsp);
      meeting_armed = 1'b0;
      if (request_high_from < 0 || request_high_from > would_grant - 2)
        fail($sformatf("attempt %0d: the FEC request was not synchronized before cycle %0d", attempts, would_grant));
      if (enable_cycle < 0) begin
        fail($sformatf("attempt %0d: the enable never reached clk_dsp", attempts));
        break;
      end
      offset = int'(enable_cycle - would_grant);
      offsets = {offsets, offsets == "" ? "" : " ", $sformatf("%0d", offset)};
      $display("grant meeting attempt %0d: enable in clk_dsp cycle %0d, grant due in %0d (offset %0d), grant %0s",
               attempts, enable_cycle, would_grant, offset, grant_cycle >= 0 ? $sformatf("in %0d", grant_cycle) : "not given");
      hit = offset == 0;
      near = offset >= -20 && offset <= 20;
      if (grant_cycle >= 0 && grant_cycle != would_grant)
        fail($sformatf("grant rose in cycle %0d, due in %0d", grant_cycle, would_grant));
      if (grant_cycle == would_grant && (hit || (near && !grant_first_seen))) begin
        expect_grant_first();
        grant_first_seen = 1'b1;
        outcomes = {outcomes, $sformatf(" grant first at offset %0d;", offset)};
      end else if (grant_cycle < 0 && (hit || (near && !enable_first_seen))) begin
        expect_enable_first();
        enable_first_seen = 1'b1;
        outcomes = {outcomes, $sformatf(" enable first at offset %0d;", offset)};
      end else begin
        // an attempt that is not kept: end the FEC test or its wait
        reg_write(REG_CTRL, 0);
        pulse_reset(FEC_TEST, 500);
        wait_open(32'h3);
      end
      reg_write(REG_CTRL, 0);
      wait_quiet();
      latency = latency + offset * DSP_PERIOD;
    end
    if (!hit && !(grant_first_seen && enable_first_seen))
      fail($sformatf("no attempt within a link round on both sides in %0d attempts", attempts));
    case_end($sformatf("%0d attempts, offsets %s,%s meeting %s", attempts, offsets, outcomes,
                       hit ? "forced" : "not forced"));
  endtask

  // CASE: FEC START AND DEC_CMD DELIVERED TOGETHER
  // Both are written while the FEC domain is held, so that they leave the ring one link round apart
  // right after the reload, DEC_CMD first. The start is judged with the decode already queued.
  task automatic case_decode_meets_start();
    logic [31:0] value;
    int          tests;
    case_begin("fec_start_with_decode_entering_queue");
    tests = windows[FEC_TEST].size();
    decode_cycle = -1;
    fec_start_cycle = -1;
    assert_reset(FEC_TEST);
    u_stream.clear();
    command_decode(1'b0);
    reg_write(REG_MBIST_START, 32'h2);
    #1000;
    release_reset(FEC_TEST);
    u_dram.expect_reads(slot_address(6), 1'b1, slot_address(7));
    wait_open(32'h3);
    wait_fec(200);
    if (decode_cycle < 0 || fec_start_cycle < 0)
      fail($sformatf("decode strobe in cycle %0d, start strobe in %0d", decode_cycle, fec_start_cycle));
    poll_until_idle(FEC_TEST, 5.0, value, 1'b0);
    if (fec_start_cycle == decode_cycle) begin
      if (value !== BUSY && value !== DONE)
        fail($sformatf("MBIST_FEC reads %08h after a start in the cycle the decode entered the queue", value));
    end else if (fec_start_cycle > decode_cycle) begin
      if (value !== REFUSED)
        fail($sformatf("MBIST_FEC reads %08h after a start that came behind a queued decode, %08h expected", value,
                       REFUSED));
    end
    reg_read(REG_STATUS, value);
    if (!value[2])
      fail("the commanded decode does not run");
    if (windows[FEC_TEST].size() != tests || in_window[FEC_TEST])
      fail("a FEC test ran beside the decode");
    end_decode();
    case_end($sformatf("start strobe %0d clk_fec cycles after the decode strobe, refused", fec_start_cycle - decode_cycle));
  endtask

  // CASE: RING RESET ONE CYCLE BEFORE DONE
  // The test goes on, and its result reads once the link is up.
  task automatic case_ring_reset_before_done();
    logic [31:0] value;
    longint      last;
    int          dones;
    int          tries = 0;
    bit          seen;
    case_begin("ring_reset_before_done");
    dones = full_tests[DSP_TEST];
    reg_write(REG_MBIST_START, 32'h1);
    wait_window(DSP_TEST, 150.0, seen);
    last = windows[DSP_TEST][$].last;
    while (cycle[DSP_TEST] < last + 2)
      @(negedge clk_dsp);
    if (cycle[DSP_TEST] != last + 2 || dut.u_mbist_dsp.st_busy !== 1'b1 || dut.u_mbist_dsp.st_done !== 1'b0)
      fail($sformatf("ring reset placed in cycle %0d, %0d intended, or the test not in LEAVE", cycle[DSP_TEST], last + 2));
    rst_ring_n = 1'b0;
    #3000;
    @(posedge clk_ring);
    #2;
    rst_ring_n = 1'b1;
    repeat (4) @(posedge clk_ring);
    wait_ring_open();
    if (full_tests[DSP_TEST] != dones + 1)
      fail("the DSP test did not reach DONE through the ring reset");
    do begin
      reg_read(REG_MBIST_DSP, value);
      tries++;
    end while (value === 0 && tries < 20);
    if (value !== DONE)
      fail($sformatf("MBIST_DSP reads %08h after the ring reset, %08h expected", value, DONE));
    configure();
    case_end($sformatf("ring reset at the falling edge in clk_dsp cycle %0d, MBIST_DSP %08h after %0d reads", last + 2, value, tries));
  endtask

  // CASE: START LOST TO A RING RESET
  // A start held for a domain in reset is dropped with the other pending commands.
  task automatic case_start_lost_to_ring_reset();
    logic [31:0] value;
    int          strobes;
    int          tests;
    case_begin("start_lost_to_ring_reset");
    strobes = dsp_start_strobes;
    tests = windows[DSP_TEST].size();
    assert_reset(DSP_TEST);
    reg_write(REG_MBIST_START, 32'h1);
    reg_expect("MBIST_DSP with a start held", REG_MBIST_DSP, BUSY);
    @(posedge clk_ring);
    #5;
    rst_ring_n = 1'b0;
    #3000;
    @(posedge clk_ring);
    #2;
    rst_ring_n = 1'b1;
    repeat (4) @(posedge clk_ring);
    wait_ring_open();
    release_reset(DSP_TEST);
    wait_open(32'h3);
    #20000;
    reg_expect("MBIST_DSP after the ring reset", REG_MBIST_DSP, 0);
    if (dsp_start_strobes != strobes || windows[DSP_TEST].size() != tests || in_window[DSP_TEST])
      fail("the start written before the ring reset was delivered");
    configure();
    case_end("no start strobe and no test in 20 us after the domain opened");
  endtask

  // FAIL DEMONSTRATIONS
  // +demo=expectation expects DONE after the DSP reset one cycle before DONE. +demo=lock forces the
  // grant low for ten clk_dsp cycles in the middle of the first FEC test.
  string demo = "";

  task automatic lock_demo();
    wait (in_window[FEC_TEST]);
    wait_fec(3000);
    $display("lock demo: grant forced low at %0t", $time);
    force `LOCK.grant = 1'b0;
    wait_dsp(10);
    release `LOCK.grant;
  endtask

  // RUN
  initial begin
    void'($value$plusargs("demo=%s", demo));
    wrong_expectation = demo == "expectation";
    if (demo == "lock")
      fork
        lock_demo();
      join_none
    fork
      begin
        #50ms;
        fail("watchdog: still running after 50 ms");
        finish_run();
      end
    join_none
    build_interleaver();
    $readmemh("tests/cases/loop_soft.hex", loop_soft);
    $readmemh("tests/cases/decoded_both.hex", decoded_both);
    u_dram.read_latency = 40;
    u_dram.write_latency = 40;
    u_dram.window_base = WINDOW;
    u_dram.fill(64'ha5c3_5a3c_9669_f00f);
    u_dram.clear_records();
    u_dram.slot_base = WINDOW;
    u_dram.slot_stride = STRIDE;
    u_dram.slot_count = 8;
    u_dram.load("tests/cases/copy_a.hex", slot_address(6));
    u_dram.load("tests/cases/copy_b.hex", slot_address(7));

    reset_all();
    case_start_in_reset();
    case_reset_before_done(DSP_TEST);
    case_reset_before_done(FEC_TEST);
    case_fec_waits_for_dsp_enable();
    case_dsp_enable_during_dsp_test();
    case_grant_meeting();
    case_decode_meets_start();
    case_ring_reset_before_done();
    case_start_lost_to_ring_reset();
    finish_run();
  end

  task automatic finish_run();
    int total;
    case_name = "summary";
    for (int d = 0; d < 2; d++) begin
      if (in_window[d])
        fail($sformatf("%s test still running at the end", domain_name[d]));
      if (memory_checks[d] != full_tests[d])
        fail($sformatf("%s: %0d memory checks for %0d whole tests", domain_name[d], memory_checks[d], full_tests[d]));
    end
    if (handshakes == 0)
      fail("lock: no handshake was seen");
    total = errors + u_ring.errors + u_dram.errors;
    foreach (results[k])
      $display("mbist_cases: result %s", results[k]);
    $display("mbist_cases: dsp %0d whole tests of %0d cycles with BIST_EN and DONE %0d cycles after the first, fec %0d",
             full_tests[DSP_TEST], ENABLED_CYCLES, DONE_CYCLES, full_tests[FEC_TEST]);
    for (int d = 0; d < 2; d++)
      foreach (windows[d][n]) begin
        string note;
        note = "";
        if (windows[d][n].cut)
          note = ", cut by a reset";
        if (windows[d][n].done >= 0)
          note = $sformatf(", DONE %0d cycles after its first", windows[d][n].done - windows[d][n].first);
        $display("mbist_cases: %s window %0d: %0d cycles with BIST_EN%s", domain_name[d], n,
                 windows[d][n].last - windows[d][n].first + 1, note);
      end
    $display("mbist_cases: lock %0d grants, %0d handshakes, %0d samples checked, %0d violations", grants, handshakes,
             lock_checks, lock_errors);
    $display("mbist_cases: %0d cases, %0d failed, %0d errors, %0.3f ms simulated", results.size(), failed_cases, total,
             $realtime / 1.0e6);
    if (total == 0)
      $display("MBIST CASES PASS");
    else
      $display("MBIST CASES FAIL: %0d errors", total);
    $finish;
  endtask

endmodule
