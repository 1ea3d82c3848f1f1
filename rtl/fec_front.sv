// Decoder front end: deinterleaver, frame slots, AXI4 master, staging SRAM and combiner.
module fec_front (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        fec_open,
  input  logic        cfg_fec_enable,
  input  logic        cfg_auto_decode,
  input  logic [31:0] cfg_dram_base,
  input  logic [31:0] cfg_slot_stride,
  input  logic [2:0]  cfg_num_slots,
  input  logic [1:0]  cfg_div_delay,
  input  logic [5:0]  cfg_punct,
  input  logic        cfg_dec_cmd_stb,
  input  logic [2:0]  cfg_dec_slot_a,
  input  logic [2:0]  cfg_dec_slot_b,
  input  logic        cfg_dec_use_b,
  input  logic        rd_valid,
  input  logic [63:0] rd_word,
  output logic        rd_ready,
  output logic [3:0]  m_axi_awid,
  output logic [31:0] m_axi_awaddr,
  output logic [7:0]  m_axi_awlen,
  output logic [2:0]  m_axi_awsize,
  output logic [1:0]  m_axi_awburst,
  output logic        m_axi_awvalid,
  input  logic        m_axi_awready,
  output logic [63:0] m_axi_wdata,
  output logic [7:0]  m_axi_wstrb,
  output logic        m_axi_wlast,
  output logic        m_axi_wvalid,
  input  logic        m_axi_wready,
  input  logic [3:0]  m_axi_bid,
  input  logic [1:0]  m_axi_bresp,
  input  logic        m_axi_bvalid,
  output logic        m_axi_bready,
  output logic [3:0]  m_axi_arid,
  output logic [31:0] m_axi_araddr,
  output logic [7:0]  m_axi_arlen,
  output logic [2:0]  m_axi_arsize,
  output logic [1:0]  m_axi_arburst,
  output logic        m_axi_arvalid,
  input  logic        m_axi_arready,
  input  logic [3:0]  m_axi_rid,
  input  logic [63:0] m_axi_rdata,
  input  logic [1:0]  m_axi_rresp,
  input  logic        m_axi_rlast,
  input  logic        m_axi_rvalid,
  output logic        m_axi_rready,
  output logic        bm_valid,
  output logic [14:0] bm_soft,
  output logic        bm_first,
  output logic        bm_last,
  input  logic        bm_ready,
  input  logic        dec_last_accepted,
  output logic        st_frame_written_inc,
  output logic        st_frame_dropped_inc,
  output logic        st_axi_error_inc,
  output logic        st_frame_decoded_inc,
  output logic [31:0] st_last_decode_cycles,
  output logic        st_dec_busy,
  output logic [6:0]  st_failed_slots,

  // self-test
  input  logic        mbist_hold,
  output logic        decode_idle,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [1:0]  bist_data,
  input  logic [1:0]  bist_mask,
  input  logic        bist_capture,
  input  logic        bist_compare,
  input  logic [1:0]  bist_expect,
  output logic        bist_fail
);

  logic        event_ready;
  logic        frame_open;
  logic        frame_close;
  logic        close_ok;
  logic        open_done;
  logic        open_stored;
  logic [2:0]  open_slot;
  logic        wr_valid;
  logic [31:0] wr_addr;
  logic [3:0]  wr_soft;
  logic        wr_ready;
  logic        wr_idle;
  logic [7:0]  write_outstanding;
  logic        write_response;
  logic        write_error;
  logic        decode_start;
  logic [2:0]  decode_slot_a;
  logic [2:0]  decode_slot_b;
  logic        decode_use_a;
  logic        decode_use_b;
  logic        read_done;
  logic [14:0] stage_written_a;
  logic [14:0] stage_written_b;
  logic [14:0] stage_freed;
  logic        stage_wr_en;
  logic [8:0]  stage_wr_addr;
  logic [63:0] stage_wr_data;
  logic        stage_rd_req;
  logic [8:0]  stage_rd_addr;
  logic        stage_rd_grant;
  logic [63:0] stage_rdata;

  // DEINTERLEAVER
  deint u_deint (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .fec_open        (fec_open),
    .cfg_fec_enable  (cfg_fec_enable),
    .cfg_dram_base   (cfg_dram_base),
    .cfg_slot_stride (cfg_slot_stride),
    .rd_valid        (rd_valid),
    .rd_word         (rd_word),
    .rd_ready        (rd_ready),
    .event_ready     (event_ready),
    .frame_open      (frame_open),
    .frame_close     (frame_close),
    .close_ok        (close_ok),
    .open_done       (open_done),
    .open_stored     (open_stored),
    .open_slot       (open_slot),
    .wr_valid        (wr_valid),
    .wr_addr         (wr_addr),
    .wr_soft         (wr_soft),
    .wr_ready        (wr_ready),
    .wr_idle         (wr_idle)
  );

  // FRAME SLOTS AND DECODE QUEUE
  frame_slots u_frame_slots (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .cfg_fec_enable        (cfg_fec_enable),
    .cfg_auto_decode       (cfg_auto_decode),
    .cfg_num_slots         (cfg_num_slots),
    .cfg_div_delay         (cfg_div_delay),
    .cfg_dec_cmd_stb       (cfg_dec_cmd_stb),
    .cfg_dec_slot_a        (cfg_dec_slot_a),
    .cfg_dec_slot_b        (cfg_dec_slot_b),
    .cfg_dec_use_b         (cfg_dec_use_b),
    .event_ready           (event_ready),
    .frame_open            (frame_open),
    .frame_close           (frame_close),
    .close_ok              (close_ok),
    .open_done             (open_done),
    .open_stored           (open_stored),
    .open_slot             (open_slot),
    .write_outstanding     (write_outstanding),
    .write_response        (write_response),
    .write_error           (write_error),
    .decode_start          (decode_start),
    .decode_slot_a         (decode_slot_a),
    .decode_slot_b         (decode_slot_b),
    .decode_use_a          (decode_use_a),
    .decode_use_b          (decode_use_b),
    .read_done             (read_done),
    .dec_last_done         (dec_last_accepted),
    .st_frame_written_inc  (st_frame_written_inc),
    .st_frame_dropped_inc  (st_frame_dropped_inc),
    .st_frame_decoded_inc  (st_frame_decoded_inc),
    .st_last_decode_cycles (st_last_decode_cycles),
    .st_dec_busy           (st_dec_busy),
    .st_failed_slots       (st_failed_slots),
    .hold                  (mbist_hold),
    .decode_idle           (decode_idle)
  );

  // AXI4 MASTER
  axi_master u_axi_master (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .fec_open          (fec_open),
    .cfg_dram_base     (cfg_dram_base),
    .cfg_slot_stride   (cfg_slot_stride),
    .wr_valid          (wr_valid),
    .wr_addr           (wr_addr),
    .wr_soft           (wr_soft),
    .wr_ready          (wr_ready),
    .wr_idle           (wr_idle),
    .write_outstanding (write_outstanding),
    .write_response    (write_response),
    .write_error       (write_error),
    .decode_start      (decode_start),
    .decode_slot_a     (decode_slot_a),
    .decode_slot_b     (decode_slot_b),
    .decode_use_a      (decode_use_a),
    .decode_use_b      (decode_use_b),
    .read_done         (read_done),
    .stage_written_a   (stage_written_a),
    .stage_written_b   (stage_written_b),
    .stage_freed       (stage_freed),
    .stage_wr_en       (stage_wr_en),
    .stage_wr_addr     (stage_wr_addr),
    .stage_wr_data     (stage_wr_data),
    .st_axi_error_inc  (st_axi_error_inc),
    .m_axi_awid        (m_axi_awid),
    .m_axi_awaddr      (m_axi_awaddr),
    .m_axi_awlen       (m_axi_awlen),
    .m_axi_awsize      (m_axi_awsize),
    .m_axi_awburst     (m_axi_awburst),
    .m_axi_awvalid     (m_axi_awvalid),
    .m_axi_awready     (m_axi_awready),
    .m_axi_wdata       (m_axi_wdata),
    .m_axi_wstrb       (m_axi_wstrb),
    .m_axi_wlast       (m_axi_wlast),
    .m_axi_wvalid      (m_axi_wvalid),
    .m_axi_wready      (m_axi_wready),
    .m_axi_bid         (m_axi_bid),
    .m_axi_bresp       (m_axi_bresp),
    .m_axi_bvalid      (m_axi_bvalid),
    .m_axi_bready      (m_axi_bready),
    .m_axi_arid        (m_axi_arid),
    .m_axi_araddr      (m_axi_araddr),
    .m_axi_arlen       (m_axi_arlen),
    .m_axi_arsize      (m_axi_arsize),
    .m_axi_arburst     (m_axi_arburst),
    .m_axi_arvalid     (m_axi_arvalid),
    .m_axi_arready     (m_axi_arready),
    .m_axi_rid         (m_axi_rid),
    .m_axi_rdata       (m_axi_rdata),
    .m_axi_rresp       (m_axi_rresp),
    .m_axi_rlast       (m_axi_rlast),
    .m_axi_rvalid      (m_axi_rvalid),
    .m_axi_rready      (m_axi_rready)
  );

  // STAGING SRAM
  // Read-data writes win the port; the combiner retries its read a cycle later.
  assign stage_rd_grant = stage_rd_req && !stage_wr_en;

  sram_sp_512x64 u_staging (
    .clk   (clk),
    .en    (stage_wr_en || stage_rd_req),
    .we    (stage_wr_en),
    .addr  (stage_wr_en ? stage_wr_addr : stage_rd_addr),
    .wdata (stage_wr_data),
    .wmask ({64{1'b1}}),
    .rdata (stage_rdata),

    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .bist_mask (bist_mask)
  );

  // COMBINER
  combine u_combine (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .cfg_punct       (cfg_punct),
    .decode_start    (decode_start),
    .decode_use_a    (decode_use_a),
    .decode_use_b    (decode_use_b),
    .stage_written_a (stage_written_a),
    .stage_written_b (stage_written_b),
    .stage_freed     (stage_freed),
    .stage_rd_req    (stage_rd_req),
    .stage_rd_addr   (stage_rd_addr),
    .stage_rd_grant  (stage_rd_grant),
    .stage_rdata     (stage_rdata),
    .bm_valid        (bm_valid),
    .bm_soft         (bm_soft),
    .bm_first        (bm_first),
    .bm_last         (bm_last),
    .bm_ready        (bm_ready),
    .bist_capture    (bist_capture),
    .bist_compare    (bist_compare),
    .bist_expect     (bist_expect),
    .bist_fail       (bist_fail)
  );

endmodule
