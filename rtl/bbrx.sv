// Belturbet-BBRX receive baseband, flat top level.
module bbrx #(
  parameter int ACS_UNITS = 32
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

  // ---------------------------------------------------------------------------
  // CLOCKS
  // ---------------------------------------------------------------------------

  logic clk_dsp_root;
  logic clk_fec_root;
  logic clk_ring_root;
  /* verilator lint_off SYNCASYNCNET */
  // The ring's settings receivers also sample these resets as data, each
  // through a synchronizer of its own.
  logic rst_dsp_sync_n;
  logic rst_fec_sync_n;
  /* verilator lint_on SYNCASYNCNET */
  logic rst_ring_sync_n;

  // Each controller is the root of its tree.
  occ u_occ_dsp (
    .pll_clk   (clk_dsp),
    .scan_clk  (scan_clk),
    .rst_n     (rst_dsp_sync_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .select    (~test_occ_sel),
    .clk_out   (clk_dsp_root)
  );

  occ u_occ_fec (
    .pll_clk   (clk_fec),
    .scan_clk  (scan_clk),
    .rst_n     (rst_fec_sync_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .select    (test_occ_sel),
    .clk_out   (clk_fec_root)
  );

  // The ring captures on scan_clk in both test modes.
  clock_mux u_ring_clock_mux (
    .clk0    (clk_ring),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (clk_ring_root)
  );

  // ---------------------------------------------------------------------------
  // RESETS
  // ---------------------------------------------------------------------------

  logic port_rst_dsp_n;
  logic crossing_rst_n;

  // unit resets
  reset_sync u_rst_dsp (
    .clk       (clk_dsp_root),
    .rst_in_n  (rst_dsp_n),
    .test_mode (test_mode),
    .rst_out_n (rst_dsp_sync_n)
  );

  reset_sync u_rst_fec (
    .clk       (clk_fec_root),
    .rst_in_n  (rst_fec_n),
    .test_mode (test_mode),
    .rst_out_n (rst_fec_sync_n)
  );

  reset_sync u_rst_ring (
    .clk       (clk_ring_root),
    .rst_in_n  (rst_ring_n),
    .test_mode (test_mode),
    .rst_out_n (rst_ring_sync_n)
  );

  // The sample port register clears on a clock edge. The AXI and stream slices
  // take the unit reset instead: AXI4 wants every valid low while ARESETn is low,
  // and a pulse can span a single clk_fec edge.
  reset_edge_sync u_port_rst_dsp (
    .clk       (clk_dsp_root),
    .rst_in_n  (rst_dsp_n),
    .test_mode (test_mode),
    .rst_out_n (port_rst_dsp_n)
  );

  // The FIFO flushes on either fast reset and synchronizes it into each side.
  assign crossing_rst_n = rst_dsp_n & rst_fec_n;

  // ---------------------------------------------------------------------------
  // SETTINGS AND STATUS
  // ---------------------------------------------------------------------------

  logic        cfg_dsp_enable;
  logic [31:0] cfg_nco_freq;
  logic [11:0] cfg_sym_offset;
  logic [8:0]  cfg_frame_align;
  logic        cfg_frame_align_stb;
  logic [3:0]  cfg_soft_shift;
  logic [1:0]  cfg_smooth;
  logic        dsp_open;
  logic        cfg_fec_enable;
  logic        cfg_auto_decode;
  logic [31:0] cfg_dram_base;
  logic [31:0] cfg_slot_stride;
  logic [2:0]  cfg_num_slots;
  logic [1:0]  cfg_div_delay;
  logic [5:0]  cfg_punct;
  logic        cfg_dec_cmd_stb;
  logic [2:0]  cfg_dec_slot_a;
  logic [2:0]  cfg_dec_slot_b;
  logic        cfg_dec_use_b;
  logic        fec_open;
  logic        st_sym_dropped_inc;
  logic        st_fifo_overflow_inc;
  logic        st_frame_written_inc;
  logic        st_frame_decoded_inc;
  logic        st_frame_dropped_inc;
  logic        st_axi_error_inc;
  logic [31:0] st_last_decode_cycles;
  logic        st_dec_busy;
  logic [6:0]  st_failed_slots;
  logic        cfg_mbist_dsp_start;
  logic        cfg_mbist_fec_start;
  logic [26:0] st_mbist_dsp;
  logic [23:0] st_mbist_fec;

  ring_top u_ring (
    .clk                   (clk_ring_root),
    .rst_n                 (rst_ring_sync_n),
    .scan_en               (scan_en),
    .test_mode             (test_mode),
    .ring_in_valid         (ring_in_valid),
    .ring_in_data          (ring_in_data),
    .ring_out_valid        (ring_out_valid),
    .ring_out_data         (ring_out_data),
    .clk_dsp               (clk_dsp_root),
    .rst_dsp_n             (rst_dsp_sync_n),
    .clk_fec               (clk_fec_root),
    .rst_fec_n             (rst_fec_sync_n),
    .cfg_dsp_enable        (cfg_dsp_enable),
    .cfg_nco_freq          (cfg_nco_freq),
    .cfg_sym_offset        (cfg_sym_offset),
    .cfg_frame_align       (cfg_frame_align),
    .cfg_frame_align_stb   (cfg_frame_align_stb),
    .cfg_soft_shift        (cfg_soft_shift),
    .cfg_smooth            (cfg_smooth),
    .dsp_open              (dsp_open),
    .cfg_mbist_dsp_start   (cfg_mbist_dsp_start),
    .cfg_fec_enable        (cfg_fec_enable),
    .cfg_auto_decode       (cfg_auto_decode),
    .cfg_dram_base         (cfg_dram_base),
    .cfg_slot_stride       (cfg_slot_stride),
    .cfg_num_slots         (cfg_num_slots),
    .cfg_div_delay         (cfg_div_delay),
    .cfg_punct             (cfg_punct),
    .cfg_dec_cmd_stb       (cfg_dec_cmd_stb),
    .cfg_dec_slot_a        (cfg_dec_slot_a),
    .cfg_dec_slot_b        (cfg_dec_slot_b),
    .cfg_dec_use_b         (cfg_dec_use_b),
    .fec_open              (fec_open),
    .cfg_mbist_fec_start   (cfg_mbist_fec_start),
    .st_sym_dropped_inc    (st_sym_dropped_inc),
    .st_fifo_overflow_inc  (st_fifo_overflow_inc),
    .st_frame_written_inc  (st_frame_written_inc),
    .st_frame_decoded_inc  (st_frame_decoded_inc),
    .st_frame_dropped_inc  (st_frame_dropped_inc),
    .st_axi_error_inc      (st_axi_error_inc),
    .st_last_decode_cycles (st_last_decode_cycles),
    .st_dec_busy           (st_dec_busy),
    .st_failed_slots       (st_failed_slots),
    .st_mbist_dsp          (st_mbist_dsp),
    .st_mbist_fec          (st_mbist_fec)
  );

  // ---------------------------------------------------------------------------
  // MEMORY SELF-TEST
  // ---------------------------------------------------------------------------

  logic        dsp_bist_en;
  logic        dsp_bist_men_full;
  logic        dsp_bist_men_small;
  logic        dsp_bist_wen;
  logic        dsp_bist_ren;
  logic [8:0]  dsp_bist_addr;
  logic [1:0]  dsp_bist_data;
  logic [1:0]  dsp_bist_mask;
  logic        dsp_capture_full;
  logic        dsp_capture_small;
  logic        dsp_compare_full;
  logic        dsp_compare_small;
  logic [1:0]  dsp_expect;
  logic [3:0]  fft_bist_fail;
  logic        chest_bist_fail;
  logic [1:0]  fifo_a_bist_fail;
  logic        dsp_mbist_hold;
  logic        dsp_mbist_finished;
  logic        dsp_quiet;
  logic        framer_busy;
  logic        fft_quiet;
  logic        chest_quiet;
  logic        fifo_wr_quiet;
  logic        fifo_grant;

  logic        fec_bist_en;
  logic        fec_bist_men_full;
  logic        fec_bist_men_small;
  logic        fec_bist_wen;
  logic        fec_bist_ren;
  logic [8:0]  fec_bist_addr;
  logic [1:0]  fec_bist_data;
  logic [1:0]  fec_bist_mask;
  logic        fec_capture_full;
  logic        fec_capture_small;
  logic        fec_compare_full;
  logic        fec_compare_small;
  logic [1:0]  fec_expect;
  logic [1:0]  fifo_b_bist_fail;
  logic        staging_bist_fail;
  logic        traceback_bist_fail;
  logic        fec_mbist_hold;
  logic        fec_mbist_active;
  logic        fifo_rd_quiet;
  logic        fifo_granted;
  logic        decode_idle;

  // A sample must not reach the symbol buffers while a test holds the DSP chain or the FIFO macros.
  assign dsp_quiet = ~framer_busy & fft_quiet & chest_quiet & fifo_wr_quiet;

  /* verilator lint_off PINCONNECTEMPTY */
  // The DSP side holds no FIFO reads and the FEC side has no estimates to drop.
  mbist_controller #(
    .PORTS      (7),
    .SMALL_BITS (6)
  ) u_mbist_dsp (
    .clk              (clk_dsp_root),
    .rst_n            (rst_dsp_sync_n),
    .scan_en          (scan_en),
    .start            (cfg_mbist_dsp_start),
    .refuse           (cfg_dsp_enable),
    .may_run          (dsp_quiet & ~fifo_grant),
    .hold             (dsp_mbist_hold),
    .active           (),
    .finished         (dsp_mbist_finished),
    .bist_en          (dsp_bist_en),
    .bist_men_full    (dsp_bist_men_full),
    .bist_men_small   (dsp_bist_men_small),
    .bist_wen         (dsp_bist_wen),
    .bist_ren         (dsp_bist_ren),
    .bist_addr        (dsp_bist_addr),
    .bist_data        (dsp_bist_data),
    .bist_mask        (dsp_bist_mask),
    .capture_full     (dsp_capture_full),
    .capture_small    (dsp_capture_small),
    .compare_full     (dsp_compare_full),
    .compare_small    (dsp_compare_small),
    .expect_bits      (dsp_expect),
    .fail             ({fifo_a_bist_fail, chest_bist_fail, fft_bist_fail}),
    .st_busy          (st_mbist_dsp[0]),
    .st_done          (st_mbist_dsp[1]),
    .st_refused       (st_mbist_dsp[2]),
    .st_waiting       (st_mbist_dsp[3]),
    .st_fail          (st_mbist_dsp[10:4]),
    .st_first_element (st_mbist_dsp[14:11]),
    .st_first_port    (st_mbist_dsp[17:15]),
    .st_first_address (st_mbist_dsp[26:18])
  );

  // The FEC test is refused while a decode runs or waits, since it shares the decoder's memories.
  mbist_controller #(
    .PORTS      (4),
    .SMALL_BITS (8)
  ) u_mbist_fec (
    .clk              (clk_fec_root),
    .rst_n            (rst_fec_sync_n),
    .scan_en          (scan_en),
    .start            (cfg_mbist_fec_start),
    .refuse           (cfg_fec_enable | ~decode_idle),
    .may_run          (fifo_granted & fifo_rd_quiet),
    .hold             (fec_mbist_hold),
    .active           (fec_mbist_active),
    .finished         (),
    .bist_en          (fec_bist_en),
    .bist_men_full    (fec_bist_men_full),
    .bist_men_small   (fec_bist_men_small),
    .bist_wen         (fec_bist_wen),
    .bist_ren         (fec_bist_ren),
    .bist_addr        (fec_bist_addr),
    .bist_data        (fec_bist_data),
    .bist_mask        (fec_bist_mask),
    .capture_full     (fec_capture_full),
    .capture_small    (fec_capture_small),
    .compare_full     (fec_compare_full),
    .compare_small    (fec_compare_small),
    .expect_bits      (fec_expect),
    .fail             ({traceback_bist_fail, staging_bist_fail, fifo_b_bist_fail}),
    .st_busy          (st_mbist_fec[0]),
    .st_done          (st_mbist_fec[1]),
    .st_refused       (st_mbist_fec[2]),
    .st_waiting       (st_mbist_fec[3]),
    .st_fail          (st_mbist_fec[7:4]),
    .st_first_element (st_mbist_fec[11:8]),
    .st_first_port    (st_mbist_fec[14:12]),
    .st_first_address (st_mbist_fec[23:15])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  mbist_lock u_mbist_lock (
    .dsp_clk   (clk_dsp_root),
    .dsp_rst_n (rst_dsp_sync_n),
    .dsp_free  (~dsp_mbist_hold & ~cfg_dsp_enable & dsp_quiet),
    .grant     (fifo_grant),
    .fec_clk   (clk_fec_root),
    .fec_rst_n (rst_fec_sync_n),
    .fec_want  (fec_mbist_hold),
    .granted   (fifo_granted)
  );

  // ---------------------------------------------------------------------------
  // DSP CHAIN
  // ---------------------------------------------------------------------------

  logic        smp_valid_q;
  logic [15:0] smp_i_q;
  logic [15:0] smp_q_q;

  // sample port registers
  always_ff @(posedge clk_dsp_root or negedge port_rst_dsp_n) begin
    if (!port_rst_dsp_n) begin
      smp_valid_q <= 1'b0;
    end else begin
      smp_valid_q <= smp_valid;
    end
  end

  always_ff @(posedge clk_dsp_root) begin
    smp_i_q <= smp_i;
    smp_q_q <= smp_q;
  end

  logic        sym_wr_valid;
  logic [10:0] sym_wr_index;
  logic [31:0] sym_wr_data;
  logic        sym_wr_last;
  logic        sym_wr_frame_start;
  logic [8:0]  sym_wr_row;
  logic        sym_buf_ready;

  framer u_framer (
    .clk                 (clk_dsp_root),
    .rst_n               (rst_dsp_sync_n),
    .scan_en             (scan_en),
    .cfg_dsp_enable      (cfg_dsp_enable & ~dsp_mbist_hold & ~fifo_grant),
    .dsp_open            (dsp_open),
    .cfg_nco_freq        (cfg_nco_freq),
    .cfg_sym_offset      (cfg_sym_offset),
    .cfg_frame_align     (cfg_frame_align),
    .cfg_frame_align_stb (cfg_frame_align_stb),
    .smp_valid           (smp_valid_q),
    .smp_i               (smp_i_q),
    .smp_q               (smp_q_q),
    .sym_wr_valid        (sym_wr_valid),
    .sym_wr_index        (sym_wr_index),
    .sym_wr_data         (sym_wr_data),
    .sym_wr_last         (sym_wr_last),
    .sym_wr_frame_start  (sym_wr_frame_start),
    .sym_wr_row          (sym_wr_row),
    .sym_buf_ready       (sym_buf_ready),
    .st_sym_dropped_inc  (st_sym_dropped_inc),
    .busy                (framer_busy)
  );

  logic        bins_valid;
  logic        bins_frame_start;
  logic [8:0]  bins_row;
  logic        bin_rd_en;
  logic [10:0] bin_rd_index;
  logic        bin_rd_valid;
  logic [31:0] bin_rd_data;
  logic        bins_release;

  fft u_fft (
    .clk                (clk_dsp_root),
    .rst_n              (rst_dsp_sync_n),
    .scan_en            (scan_en),
    .sym_wr_valid       (sym_wr_valid),
    .sym_wr_index       (sym_wr_index),
    .sym_wr_data        (sym_wr_data),
    .sym_wr_last        (sym_wr_last),
    .sym_wr_frame_start (sym_wr_frame_start),
    .sym_wr_row         (sym_wr_row),
    .sym_buf_ready      (sym_buf_ready),
    .bins_valid         (bins_valid),
    .bins_frame_start   (bins_frame_start),
    .bins_row           (bins_row),
    .bin_rd_en          (bin_rd_en),
    .bin_rd_index       (bin_rd_index),
    .bin_rd_valid       (bin_rd_valid),
    .bin_rd_data        (bin_rd_data),
    .bins_release       (bins_release),
    .quiet              (fft_quiet),
    .bist_en            (dsp_bist_en),
    .bist_men           (dsp_bist_men_full),
    .bist_wen           (dsp_bist_wen),
    .bist_ren           (dsp_bist_ren),
    .bist_addr          (dsp_bist_addr),
    .bist_data          (dsp_bist_data),
    .bist_mask          (dsp_bist_mask),
    .bist_capture       (dsp_capture_full),
    .bist_compare       (dsp_compare_full),
    .bist_expect        (dsp_expect),
    .bist_fail          (fft_bist_fail)
  );

  logic        sb_valid;
  logic [63:0] sb_word;

  chest u_chest (
    .clk              (clk_dsp_root),
    .rst_n            (rst_dsp_sync_n),
    .scan_en          (scan_en),
    .cfg_soft_shift   (cfg_soft_shift),
    .cfg_smooth       (cfg_smooth),
    .bins_valid       (bins_valid),
    .bins_frame_start (bins_frame_start),
    .bins_row         (bins_row),
    .bin_rd_en        (bin_rd_en),
    .bin_rd_index     (bin_rd_index),
    .bin_rd_valid     (bin_rd_valid),
    .bin_rd_data      (bin_rd_data),
    .bins_release     (bins_release),
    .sb_valid         (sb_valid),
    .sb_word          (sb_word),
    .quiet            (chest_quiet),
    .forget           (dsp_mbist_finished),
    .bist_en          (dsp_bist_en),
    .bist_men         (dsp_bist_men_small),
    .bist_wen         (dsp_bist_wen),
    .bist_ren         (dsp_bist_ren),
    .bist_addr        (dsp_bist_addr[5:0]),
    .bist_data        (dsp_bist_data),
    .bist_mask        (dsp_bist_mask),
    .bist_capture     (dsp_capture_small),
    .bist_compare     (dsp_compare_small),
    .bist_expect      (dsp_expect),
    .bist_fail        (chest_bist_fail)
  );

  // ---------------------------------------------------------------------------
  // SOFT-BIT FIFO
  // ---------------------------------------------------------------------------

  logic        rd_valid;
  logic [63:0] rd_word;
  logic        rd_ready;

  xfifo u_xfifo (
    .wr_clk               (clk_dsp_root),
    .rd_clk               (clk_fec_root),
    .scan_en              (scan_en),
    .rst_n                (crossing_rst_n),
    .test_mode            (test_mode),
    .sb_valid             (sb_valid),
    .sb_word              (sb_word),
    .st_fifo_overflow_inc (st_fifo_overflow_inc),
    .rd_valid             (rd_valid),
    .rd_word              (rd_word),
    .rd_ready             (rd_ready),
    .wr_quiet             (fifo_wr_quiet),
    .a_bist_en            (dsp_bist_en),
    .a_bist_men           (dsp_bist_men_full),
    .a_bist_wen           (dsp_bist_wen),
    .a_bist_ren           (dsp_bist_ren),
    .a_bist_addr          (dsp_bist_addr),
    .a_bist_data          (dsp_bist_data),
    .a_bist_mask          (dsp_bist_mask),
    .a_bist_capture       (dsp_capture_full),
    .a_bist_compare       (dsp_compare_full),
    .a_bist_expect        (dsp_expect),
    .a_bist_fail          (fifo_a_bist_fail),
    .rd_quiet             (fifo_rd_quiet),
    .rd_hold              (fec_mbist_active),
    .b_bist_en            (fec_bist_en),
    .b_bist_men           (fec_bist_men_full),
    .b_bist_wen           (fec_bist_wen),
    .b_bist_ren           (fec_bist_ren),
    .b_bist_addr          (fec_bist_addr),
    .b_bist_data          (fec_bist_data),
    .b_bist_mask          (fec_bist_mask),
    .b_bist_capture       (fec_capture_full),
    .b_bist_compare       (fec_compare_full),
    .b_bist_expect        (fec_expect),
    .b_bist_fail          (fifo_b_bist_fail)
  );

  // ---------------------------------------------------------------------------
  // FEC CHAIN
  // ---------------------------------------------------------------------------

  // AXI4 channels between the master and its slices
  logic [3:0]  axi_awid;
  logic [31:0] axi_awaddr;
  logic [7:0]  axi_awlen;
  logic [2:0]  axi_awsize;
  logic [1:0]  axi_awburst;
  logic        axi_awvalid;
  logic        axi_awready;
  logic [63:0] axi_wdata;
  logic [7:0]  axi_wstrb;
  logic        axi_wlast;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [3:0]  axi_bid;
  logic [1:0]  axi_bresp;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [3:0]  axi_arid;
  logic [31:0] axi_araddr;
  logic [7:0]  axi_arlen;
  logic [2:0]  axi_arsize;
  logic [1:0]  axi_arburst;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [3:0]  axi_rid;
  logic [63:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rlast;
  logic        axi_rvalid;
  logic        axi_rready;

  logic        bm_valid;
  logic [14:0] bm_soft;
  logic        bm_first;
  logic        bm_last;
  logic        bm_ready;
  logic        dec_last_accepted;

  fec_front u_fec_front (
    .clk                   (clk_fec_root),
    .rst_n                 (rst_fec_sync_n),
    .scan_en               (scan_en),
    .fec_open              (fec_open),
    .cfg_fec_enable        (cfg_fec_enable),
    .cfg_auto_decode       (cfg_auto_decode),
    .cfg_dram_base         (cfg_dram_base),
    .cfg_slot_stride       (cfg_slot_stride),
    .cfg_num_slots         (cfg_num_slots),
    .cfg_div_delay         (cfg_div_delay),
    .cfg_punct             (cfg_punct),
    .cfg_dec_cmd_stb       (cfg_dec_cmd_stb),
    .cfg_dec_slot_a        (cfg_dec_slot_a),
    .cfg_dec_slot_b        (cfg_dec_slot_b),
    .cfg_dec_use_b         (cfg_dec_use_b),
    .rd_valid              (rd_valid),
    .rd_word               (rd_word),
    .rd_ready              (rd_ready),
    .m_axi_awid            (axi_awid),
    .m_axi_awaddr          (axi_awaddr),
    .m_axi_awlen           (axi_awlen),
    .m_axi_awsize          (axi_awsize),
    .m_axi_awburst         (axi_awburst),
    .m_axi_awvalid         (axi_awvalid),
    .m_axi_awready         (axi_awready),
    .m_axi_wdata           (axi_wdata),
    .m_axi_wstrb           (axi_wstrb),
    .m_axi_wlast           (axi_wlast),
    .m_axi_wvalid          (axi_wvalid),
    .m_axi_wready          (axi_wready),
    .m_axi_bid             (axi_bid),
    .m_axi_bresp           (axi_bresp),
    .m_axi_bvalid          (axi_bvalid),
    .m_axi_bready          (axi_bready),
    .m_axi_arid            (axi_arid),
    .m_axi_araddr          (axi_araddr),
    .m_axi_arlen           (axi_arlen),
    .m_axi_arsize          (axi_arsize),
    .m_axi_arburst         (axi_arburst),
    .m_axi_arvalid         (axi_arvalid),
    .m_axi_arready         (axi_arready),
    .m_axi_rid             (axi_rid),
    .m_axi_rdata           (axi_rdata),
    .m_axi_rresp           (axi_rresp),
    .m_axi_rlast           (axi_rlast),
    .m_axi_rvalid          (axi_rvalid),
    .m_axi_rready          (axi_rready),
    .bm_valid              (bm_valid),
    .bm_soft               (bm_soft),
    .bm_first              (bm_first),
    .bm_last               (bm_last),
    .bm_ready              (bm_ready),
    .dec_last_accepted     (dec_last_accepted),
    .st_frame_written_inc  (st_frame_written_inc),
    .st_frame_dropped_inc  (st_frame_dropped_inc),
    .st_axi_error_inc      (st_axi_error_inc),
    .st_frame_decoded_inc  (st_frame_decoded_inc),
    .st_last_decode_cycles (st_last_decode_cycles),
    .st_dec_busy           (st_dec_busy),
    .st_failed_slots       (st_failed_slots),
    .mbist_hold            (fec_mbist_hold),
    .decode_idle           (decode_idle),
    .bist_en               (fec_bist_en),
    .bist_men              (fec_bist_men_full),
    .bist_wen              (fec_bist_wen),
    .bist_ren              (fec_bist_ren),
    .bist_addr             (fec_bist_addr),
    .bist_data             (fec_bist_data),
    .bist_mask             (fec_bist_mask),
    .bist_capture          (fec_capture_full),
    .bist_compare          (fec_compare_full),
    .bist_expect           (fec_expect),
    .bist_fail             (staging_bist_fail)
  );

  logic bit_valid;
  logic bit_value;
  logic bit_last;
  logic bit_ready;

  /* verilator lint_off PINCONNECTEMPTY */
  // The frame slots report decoder activity, so busy is left open.
  viterbi #(
    .ACS_UNITS (ACS_UNITS)
  ) u_viterbi (
    .clk       (clk_fec_root),
    .rst_n     (rst_fec_sync_n),
    .scan_en   (scan_en),
    .bm_valid  (bm_valid),
    .bm_soft   (bm_soft),
    .bm_first  (bm_first),
    .bm_last   (bm_last),
    .bm_ready  (bm_ready),
    .bit_valid (bit_valid),
    .bit_value (bit_value),
    .bit_last  (bit_last),
    .bit_ready (bit_ready),
    .busy      (),
    .bist_en      (fec_bist_en),
    .bist_men     (fec_bist_men_small),
    .bist_wen     (fec_bist_wen),
    .bist_ren     (fec_bist_ren),
    .bist_addr    (fec_bist_addr[7:0]),
    .bist_data    (fec_bist_data),
    .bist_mask    (fec_bist_mask),
    .bist_capture (fec_capture_small),
    .bist_compare (fec_compare_small),
    .bist_expect  (fec_expect),
    .bist_fail    (traceback_bist_fail)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  logic        stream_valid;
  logic [31:0] stream_data;
  logic        stream_last;
  logic        stream_ready;

  outstream u_outstream (
    .clk         (clk_fec_root),
    .rst_n       (rst_fec_sync_n),
    .scan_en     (scan_en),
    .fec_open    (fec_open),
    .bit_valid   (bit_valid),
    .bit_value   (bit_value),
    .bit_last    (bit_last),
    .bit_ready   (bit_ready),
    .dec_valid_o (stream_valid),
    .dec_data_o  (stream_data),
    .dec_last_o  (stream_last),
    .dec_ready_i (stream_ready)
  );

  // ---------------------------------------------------------------------------
  // PORT SLICES
  // ---------------------------------------------------------------------------

  axi_slice #(
    .WIDTH (49)
  ) u_slice_aw (
    .clk     (clk_fec_root),
    .rst_n   (rst_fec_sync_n),
    .scan_en (scan_en),
    .s_valid (axi_awvalid),
    .s_data  ({axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst}),
    .s_ready (axi_awready),
    .m_valid (m_axi_awvalid),
    .m_data  ({m_axi_awid, m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst}),
    .m_ready (m_axi_awready)
  );

  axi_slice #(
    .WIDTH (73)
  ) u_slice_w (
    .clk     (clk_fec_root),
    .rst_n   (rst_fec_sync_n),
    .scan_en (scan_en),
    .s_valid (axi_wvalid),
    .s_data  ({axi_wdata, axi_wstrb, axi_wlast}),
    .s_ready (axi_wready),
    .m_valid (m_axi_wvalid),
    .m_data  ({m_axi_wdata, m_axi_wstrb, m_axi_wlast}),
    .m_ready (m_axi_wready)
  );

  axi_slice #(
    .WIDTH (6)
  ) u_slice_b (
    .clk     (clk_fec_root),
    .rst_n   (rst_fec_sync_n),
    .scan_en (scan_en),
    .s_valid (m_axi_bvalid),
    .s_data  ({m_axi_bid, m_axi_bresp}),
    .s_ready (m_axi_bready),
    .m_valid (axi_bvalid),
    .m_data  ({axi_bid, axi_bresp}),
    .m_ready (axi_bready)
  );

  axi_slice #(
    .WIDTH (49)
  ) u_slice_ar (
    .clk     (clk_fec_root),
    .rst_n   (rst_fec_sync_n),
    .scan_en (scan_en),
    .s_valid (axi_arvalid),
    .s_data  ({axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst}),
    .s_ready (axi_arready),
    .m_valid (m_axi_arvalid),
    .m_data  ({m_axi_arid, m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst}),
    .m_ready (m_axi_arready)
  );

  axi_slice #(
    .WIDTH (71)
  ) u_slice_r (
    .clk     (clk_fec_root),
    .rst_n   (rst_fec_sync_n),
    .scan_en (scan_en),
    .s_valid (m_axi_rvalid),
    .s_data  ({m_axi_rid, m_axi_rdata, m_axi_rresp, m_axi_rlast}),
    .s_ready (m_axi_rready),
    .m_valid (axi_rvalid),
    .m_data  ({axi_rid, axi_rdata, axi_rresp, axi_rlast}),
    .m_ready (axi_rready)
  );

  axi_slice #(
    .WIDTH (33)
  ) u_slice_dec (
    .clk     (clk_fec_root),
    .rst_n   (rst_fec_sync_n),
    .scan_en (scan_en),
    .s_valid (stream_valid),
    .s_data  ({stream_data, stream_last}),
    .s_ready (stream_ready),
    .m_valid (dec_valid),
    .m_data  ({dec_data, dec_last}),
    .m_ready (dec_ready)
  );

  // A frame's decode ends when the pins take its last word.
  always_ff @(posedge clk_fec_root or negedge rst_fec_sync_n) begin
    if (!rst_fec_sync_n) begin
      dec_last_accepted <= 1'b0;
    end else begin
      dec_last_accepted <= dec_valid & dec_ready & dec_last;
    end
  end

  // ---------------------------------------------------------------------------
  // TEST
  // ---------------------------------------------------------------------------

  /* verilator lint_off UNUSEDSIGNAL */
  // The chains are stitched after synthesis, from scan_in to scan_out.
  logic [11:0] scan_in_unused;
  assign scan_in_unused = scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_out = '0;

endmodule
