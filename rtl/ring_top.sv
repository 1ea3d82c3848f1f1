// Register ring node with its settings shadows and the links into both fast domains.
module ring_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  input  logic        clk_dsp,
  input  logic        rst_dsp_n,
  input  logic        clk_fec,
  input  logic        rst_fec_n,

  output logic        cfg_dsp_enable,
  output logic [31:0] cfg_nco_freq,
  output logic [11:0] cfg_sym_offset,
  output logic [8:0]  cfg_frame_align,
  output logic        cfg_frame_align_stb,
  output logic [3:0]  cfg_soft_shift,
  output logic [1:0]  cfg_smooth,
  output logic        dsp_open,
  output logic        cfg_mbist_dsp_start,

  output logic        cfg_fec_enable,
  output logic        cfg_auto_decode,
  output logic [31:0] cfg_dram_base,
  output logic [31:0] cfg_slot_stride,
  output logic [2:0]  cfg_num_slots,
  output logic [1:0]  cfg_div_delay,
  output logic [5:0]  cfg_punct,
  output logic        cfg_dec_cmd_stb,
  output logic [2:0]  cfg_dec_slot_a,
  output logic [2:0]  cfg_dec_slot_b,
  output logic        cfg_dec_use_b,
  output logic        fec_open,
  output logic        cfg_mbist_fec_start,

  input  logic        st_sym_dropped_inc,
  input  logic        st_fifo_overflow_inc,

  input  logic        st_frame_written_inc,
  input  logic        st_frame_decoded_inc,
  input  logic        st_frame_dropped_inc,
  input  logic        st_axi_error_inc,
  input  logic [31:0] st_last_decode_cycles,
  input  logic        st_dec_busy,
  input  logic [6:0]  st_failed_slots,
  input  logic [26:0] st_mbist_dsp,
  input  logic [23:0] st_mbist_fec
);

  localparam int DSP_ENTRIES = 6;
  localparam int FEC_ENTRIES = 7;

  logic                      ring_rst_q;
  logic                      ring_clear;

  logic [4:0]                reg_address;
  logic [31:0]               reg_read_data;
  logic                      reg_mapped;
  logic                      reg_writable;
  logic                      reg_write;
  logic [4:0]                reg_write_address;
  logic [31:0]               reg_write_data;

  logic [32*DSP_ENTRIES-1:0] dsp_values;
  logic [DSP_ENTRIES-1:0]    dsp_written;
  logic [DSP_ENTRIES-1:0]    dsp_command;
  logic [32*FEC_ENTRIES-1:0] fec_values;
  logic [FEC_ENTRIES-1:0]    fec_written;
  logic [FEC_ENTRIES-1:0]    fec_command;

  logic                      dsp_req;
  logic [3:0]                dsp_index;
  logic [31:0]               dsp_data;
  logic                      dsp_cmd;
  logic                      dsp_ring_enable;
  logic                      dsp_ack;
  logic                      dsp_rx_ready;
  logic                      dsp_rx_enable;
  logic                      dsp_load;
  logic                      dsp_open_ring;
  logic                      dsp_settled;
  logic [58:0]               dsp_snapshot;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [DSP_ENTRIES-1:0]    dsp_unanswered;     // the self-test start alone is tracked
  /* verilator lint_on UNUSEDSIGNAL */

  logic                      fec_req;
  logic [3:0]                fec_index;
  logic [31:0]               fec_data;
  logic                      fec_cmd;
  logic                      fec_ring_enable;
  logic                      fec_ack;
  logic                      fec_rx_ready;
  logic                      fec_rx_enable;
  logic                      fec_load;
  logic                      fec_open_ring;
  logic                      fec_settled;
  logic [127:0]              fec_snapshot;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [FEC_ENTRIES-1:0]    fec_unanswered;
  /* verilator lint_on UNUSEDSIGNAL */

  // RING RESET
  // Assertion is synchronized as well as release, so the node's outputs and
  // shadows clear on a clock edge. Test mode takes the pin directly.
  sync_2ff #(.WIDTH(1)) u_ring_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (ring_rst_q)
  );

  assign ring_clear = test_mode ? ~rst_n : ~ring_rst_q;

  // PACKET NODE
  ring_node u_node (
    .clk                (clk),
    .clear              (ring_clear),
    .scan_en            (scan_en),
    .ready              (dsp_settled & fec_settled),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .reg_address        (reg_address),
    .reg_read_data      (reg_read_data),
    .reg_mapped         (reg_mapped),
    .reg_writable       (reg_writable),
    .reg_write          (reg_write),
    .reg_write_address  (reg_write_address),
    .reg_write_data     (reg_write_data)
  );

  // REGISTER MAP
  regs u_regs (
    .clk                (clk),
    .clear              (ring_clear),
    .scan_en            (scan_en),
    .address            (reg_address),
    .read_data          (reg_read_data),
    .mapped             (reg_mapped),
    .writable           (reg_writable),
    .write              (reg_write),
    .write_address      (reg_write_address),
    .write_data         (reg_write_data),
    .dsp_values         (dsp_values),
    .dsp_written        (dsp_written),
    .dsp_command        (dsp_command),
    .fec_values         (fec_values),
    .fec_written        (fec_written),
    .fec_command        (fec_command),
    .dsp_snapshot       (dsp_snapshot),
    .dsp_load           (dsp_load),
    .fec_snapshot       (fec_snapshot),
    .fec_load           (fec_load),
    .dsp_open           (dsp_open_ring),
    .fec_open           (fec_open_ring),
    .dsp_mbist_unanswered (dsp_unanswered[5]),
    .fec_mbist_unanswered (fec_unanswered[6])
  );

  // SENDERS, RING SIDE
  // The self-test start is a command alone, so a reload does not send it.
  cfg_tx #(
    .ENTRIES  (DSP_ENTRIES),
    .CMD_MASK (6'b101000),
    .RELOAD   (6'b011111),
    .ANSWER   (6'b100000)
  ) u_tx_dsp (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .clear        (ring_clear),
    .values       (dsp_values),
    .written      (dsp_written),
    .command      (dsp_command),
    .xfer_req     (dsp_req),
    .xfer_index   (dsp_index),
    .xfer_data    (dsp_data),
    .xfer_cmd     (dsp_cmd),
    .ring_enable  (dsp_ring_enable),
    .xfer_ack     (dsp_ack),
    .rx_ready     (dsp_rx_ready),
    .rx_enable    (dsp_rx_enable),
    .status_load  (dsp_load),
    .open         (dsp_open_ring),
    .settled      (dsp_settled),
    .unanswered   (dsp_unanswered)
  );

  cfg_tx #(
    .ENTRIES  (FEC_ENTRIES),
    .CMD_MASK (7'b1100000),
    .RELOAD   (7'b0111111),
    .ANSWER   (7'b1000000)
  ) u_tx_fec (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .clear        (ring_clear),
    .values       (fec_values),
    .written      (fec_written),
    .command      (fec_command),
    .xfer_req     (fec_req),
    .xfer_index   (fec_index),
    .xfer_data    (fec_data),
    .xfer_cmd     (fec_cmd),
    .ring_enable  (fec_ring_enable),
    .xfer_ack     (fec_ack),
    .rx_ready     (fec_rx_ready),
    .rx_enable    (fec_rx_enable),
    .status_load  (fec_load),
    .open         (fec_open_ring),
    .settled      (fec_settled),
    .unanswered   (fec_unanswered)
  );

  // RECEIVERS, FAST SIDE
  cfg_rx_dsp u_rx_dsp (
    .clk                  (clk_dsp),
    .rst_n                (rst_dsp_n),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .xfer_req             (dsp_req),
    .xfer_index           (dsp_index),
    .xfer_data            (dsp_data),
    .xfer_cmd             (dsp_cmd),
    .ring_enable          (dsp_ring_enable),
    .xfer_ack             (dsp_ack),
    .rx_ready             (dsp_rx_ready),
    .rx_enable            (dsp_rx_enable),
    .snapshot             (dsp_snapshot),
    .cfg_dsp_enable       (cfg_dsp_enable),
    .cfg_nco_freq         (cfg_nco_freq),
    .cfg_sym_offset       (cfg_sym_offset),
    .cfg_frame_align      (cfg_frame_align),
    .cfg_frame_align_stb  (cfg_frame_align_stb),
    .cfg_soft_shift       (cfg_soft_shift),
    .cfg_smooth           (cfg_smooth),
    .dsp_open             (dsp_open),
    .cfg_mbist_start      (cfg_mbist_dsp_start),
    .st_sym_dropped_inc   (st_sym_dropped_inc),
    .st_fifo_overflow_inc (st_fifo_overflow_inc),
    .st_mbist             (st_mbist_dsp)
  );

  cfg_rx_fec u_rx_fec (
    .clk                   (clk_fec),
    .rst_n                 (rst_fec_n),
    .test_mode             (test_mode),
    .scan_en               (scan_en),
    .xfer_req              (fec_req),
    .xfer_index            (fec_index),
    .xfer_data             (fec_data),
    .xfer_cmd              (fec_cmd),
    .ring_enable           (fec_ring_enable),
    .xfer_ack              (fec_ack),
    .rx_ready              (fec_rx_ready),
    .rx_enable             (fec_rx_enable),
    .snapshot              (fec_snapshot),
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
    .cfg_mbist_start       (cfg_mbist_fec_start),
    .st_frame_written_inc  (st_frame_written_inc),
    .st_frame_decoded_inc  (st_frame_decoded_inc),
    .st_frame_dropped_inc  (st_frame_dropped_inc),
    .st_axi_error_inc      (st_axi_error_inc),
    .st_last_decode_cycles (st_last_decode_cycles),
    .st_dec_busy           (st_dec_busy),
    .st_failed_slots       (st_failed_slots),
    .st_mbist              (st_mbist_fec)
  );

endmodule
