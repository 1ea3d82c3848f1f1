// Settings receiver and status counters of the clk_dsp domain.
module cfg_rx_dsp (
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
  output logic [58:0] snapshot,       // self-test, fifo_overflow, sym_dropped

  output logic        cfg_dsp_enable,
  output logic [31:0] cfg_nco_freq,
  output logic [11:0] cfg_sym_offset,
  output logic [8:0]  cfg_frame_align,
  output logic        cfg_frame_align_stb,
  output logic [3:0]  cfg_soft_shift,
  output logic [1:0]  cfg_smooth,
  output logic        dsp_open,
  output logic        cfg_mbist_start,

  input  logic        st_sym_dropped_inc,
  input  logic        st_fifo_overflow_inc,
  input  logic [26:0] st_mbist           // address, port, element, fail bits, flags
);

  localparam logic [3:0] CTRL        = 4'd0;
  localparam logic [3:0] NCO_FREQ    = 4'd1;
  localparam logic [3:0] SYM_OFFSET  = 4'd2;
  localparam logic [3:0] FRAME_ALIGN = 4'd3;
  localparam logic [3:0] SOFT        = 4'd4;
  localparam logic [3:0] MBIST_START = 4'd5;

  logic                  clear;
  logic                  capture;
  logic [SOFT:NCO_FREQ]  setting_load;
  logic [SOFT:NCO_FREQ]  setting_clk;
  logic                  held_clk;
  logic [26:0]           held;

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
    .open         (dsp_open)
  );

  // QUALIFIED CAPTURE
  // Each register takes the transfer word only when it is the one addressed,
  // so a reload or a write never touches another register. Every register
  // but the one-bit CTRL copy has its own gate, open on the local clear and
  // on a capture of its index.
  for (genvar k = int'(NCO_FREQ); k <= int'(SOFT); k++) begin : g_setting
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
      cfg_dsp_enable <= 1'b0;
    end else if (capture && (xfer_index == CTRL)) begin
      cfg_dsp_enable <= xfer_data[0];
    end
  end

  always_ff @(posedge setting_clk[NCO_FREQ]) begin
    if (clear) begin
      cfg_nco_freq <= 32'd0;
    end else begin
      cfg_nco_freq <= xfer_data;
    end
  end

  always_ff @(posedge setting_clk[SYM_OFFSET]) begin
    if (clear) begin
      cfg_sym_offset <= 12'd0;
    end else begin
      cfg_sym_offset <= xfer_data[11:0];
    end
  end

  always_ff @(posedge setting_clk[FRAME_ALIGN]) begin
    if (clear) begin
      cfg_frame_align <= 9'd0;
    end else begin
      cfg_frame_align <= xfer_data[8:0];
    end
  end

  always_ff @(posedge setting_clk[SOFT]) begin
    if (clear) begin
      cfg_soft_shift <= 4'd0;
      cfg_smooth <= 2'd0;
    end else begin
      cfg_soft_shift <= xfer_data[3:0];
      cfg_smooth <= xfer_data[5:4];
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      cfg_frame_align_stb <= 1'b0;
    end else begin
      cfg_frame_align_stb <= capture && xfer_cmd && (xfer_index == FRAME_ALIGN);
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
  status_tx #(.COUNTERS(2)) u_status (
    .clk       (clk),
    .clear     (clear),
    .scan_en   (scan_en),
    .increment ({st_fifo_overflow_inc, st_sym_dropped_inc}),
    .load      (capture),
    .snapshot  (snapshot[31:0])
  );

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .reset_n     (1'b1),
    .gclk        (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held <= st_mbist;
  end

  assign snapshot[58:32] = held;

endmodule
