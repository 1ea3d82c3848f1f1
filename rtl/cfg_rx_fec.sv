// Settings receiver, decode command and status counters of the clk_fec domain.
module cfg_rx_fec (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        xfer_req,
  input  logic [3:0]  xfer_index,
  input  logic [31:0] xfer_data,
  input  logic        xfer_cmd,
  input  logic        ring_enable,
  output logic        xfer_ack,
  output logic        rx_ready,
  output logic        rx_enable,
  output logic [127:0] snapshot,      // self-test, failed slots, dec_busy, last_decode_cycles, four frame counters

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
  output logic        cfg_mbist_start,

  input  logic        st_frame_written_inc,
  input  logic        st_frame_decoded_inc,
  input  logic        st_frame_dropped_inc,
  input  logic        st_axi_error_inc,
  input  logic [31:0] st_last_decode_cycles,
  input  logic        st_dec_busy,
  input  logic [6:0]  st_failed_slots,
  input  logic [23:0] st_mbist           // address, port, element, fail bits, flags
);

  localparam logic [3:0] CTRL        = 4'd0;
  localparam logic [3:0] FEC_MODE    = 4'd1;
  localparam logic [3:0] DRAM_BASE   = 4'd2;
  localparam logic [3:0] SLOT_STRIDE = 4'd3;
  localparam logic [3:0] SLOTS       = 4'd4;
  localparam logic [3:0] DEC_CMD     = 4'd5;
  localparam logic [3:0] MBIST_START = 4'd6;

  localparam logic [5:0] PUNCT_DEFAULT = 6'b011111;

  logic                    clear;
  logic                    capture;
  logic [DEC_CMD:FEC_MODE] setting_load;
  logic [DEC_CMD:FEC_MODE] setting_clk;
  logic                    held_clk;
  logic [63:0]             held;

  // LINK
  cfg_link_rx u_link (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .xfer_req     (xfer_req),
    .xfer_index   (xfer_index),
    .ring_enable  (ring_enable),
    .xfer_ack     (xfer_ack),
    .rx_ready     (rx_ready),
    .rx_enable    (rx_enable),
    .clear        (clear),
    .capture      (capture),
    .open         (fec_open)
  );

  // QUALIFIED CAPTURE
  // As in the dsp receiver, every register but the CTRL copy has its own gate.
  for (genvar k = int'(FEC_MODE); k <= int'(DEC_CMD); k++) begin : g_setting
    assign setting_load[k] = clear || (capture && (xfer_index == 4'(k)));

    clock_gate u_setting_gate (
      .clk         (clk),
      .enable      (setting_load[k]),
      .test_enable (scan_en),
      .reset_n     (1'b1),
      .gclk        (setting_clk[k])
    );
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      cfg_fec_enable <= 1'b0;
      cfg_auto_decode <= 1'b0;
    end else if (capture && (xfer_index == CTRL)) begin
      cfg_fec_enable <= xfer_data[1];
      cfg_auto_decode <= xfer_data[2];
    end
  end

  always_ff @(posedge setting_clk[FEC_MODE]) begin
    if (clear) begin
      cfg_punct <= PUNCT_DEFAULT;
    end else begin
      cfg_punct <= xfer_data[5:0];
    end
  end

  always_ff @(posedge setting_clk[DRAM_BASE]) begin
    if (clear) begin
      cfg_dram_base <= 32'd0;
    end else begin
      cfg_dram_base <= xfer_data;
    end
  end

  always_ff @(posedge setting_clk[SLOT_STRIDE]) begin
    if (clear) begin
      cfg_slot_stride <= 32'd0;
    end else begin
      cfg_slot_stride <= xfer_data;
    end
  end

  always_ff @(posedge setting_clk[SLOTS]) begin
    if (clear) begin
      cfg_num_slots <= 3'd0;
      cfg_div_delay <= 2'd0;
    end else begin
      cfg_num_slots <= xfer_data[2:0];
      cfg_div_delay <= xfer_data[5:4];
    end
  end

  always_ff @(posedge setting_clk[DEC_CMD]) begin
    if (clear) begin
      cfg_dec_slot_a <= 3'd0;
      cfg_dec_slot_b <= 3'd0;
      cfg_dec_use_b <= 1'b0;
    end else begin
      cfg_dec_slot_a <= xfer_data[2:0];
      cfg_dec_slot_b <= xfer_data[6:4];
      cfg_dec_use_b <= xfer_data[8];
    end
  end

  // The start strobe comes with the slot fields of the same capture.
  always_ff @(posedge clk) begin
    if (clear) begin
      cfg_dec_cmd_stb <= 1'b0;
    end else begin
      cfg_dec_cmd_stb <= capture && xfer_cmd && (xfer_index == DEC_CMD);
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      cfg_mbist_start <= 1'b0;
    end else begin
      cfg_mbist_start <= capture && xfer_cmd && (xfer_index == MBIST_START);
    end
  end

  // STATUS
  status_tx #(.COUNTERS(4)) u_status (
    .clk       (clk),
    .clear     (clear),
    .scan_en   (scan_en),
    .increment ({st_axi_error_inc, st_frame_dropped_inc, st_frame_decoded_inc, st_frame_written_inc}),
    .load      (capture),
    .snapshot  (snapshot[63:0])
  );

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .reset_n     (1'b1),
    .gclk        (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held <= {st_mbist, st_failed_slots, st_dec_busy, st_last_decode_cycles};
  end

  assign snapshot[127:64] = held;

endmodule
