// Register map of the ring node: settings shadows, status copies and read-back.
module regs (
  input  logic          clk,
  input  logic          clear,
  input  logic          scan_en,

  input  logic [4:0]    address,
  output logic [31:0]   read_data,
  output logic          mapped,
  output logic          writable,

  input  logic          write,
  input  logic [4:0]    write_address,
  input  logic [31:0]   write_data,

  output logic [191:0]  dsp_values,     // six entries in register layout, entry 0 lowest
  output logic [5:0]    dsp_written,
  output logic [5:0]    dsp_command,
  output logic [223:0]  fec_values,     // seven entries in register layout, entry 0 lowest
  output logic [6:0]    fec_written,
  output logic [6:0]    fec_command,

  input  logic [58:0]   dsp_snapshot,
  input  logic          dsp_load,
  input  logic [127:0]  fec_snapshot,
  input  logic          fec_load,
  input  logic          dsp_open,
  input  logic          fec_open,
  input  logic          dsp_mbist_unanswered,
  input  logic          fec_mbist_unanswered
);

  localparam logic [4:0] ID                 = 5'h00;
  localparam logic [4:0] CTRL               = 5'h01;
  localparam logic [4:0] NCO_FREQ           = 5'h02;
  localparam logic [4:0] SYM_OFFSET         = 5'h03;
  localparam logic [4:0] FRAME_ALIGN        = 5'h04;
  localparam logic [4:0] SOFT               = 5'h05;
  localparam logic [4:0] FEC_MODE           = 5'h06;
  localparam logic [4:0] DRAM_BASE          = 5'h07;
  localparam logic [4:0] SLOT_STRIDE        = 5'h08;
  localparam logic [4:0] SLOTS              = 5'h09;
  localparam logic [4:0] DEC_CMD            = 5'h0A;
  localparam logic [4:0] STATUS             = 5'h0B;
  localparam logic [4:0] MBIST_START        = 5'h0C;
  localparam logic [4:0] MBIST_DSP          = 5'h0D;
  localparam logic [4:0] MBIST_FEC          = 5'h0E;
  localparam logic [4:0] SYM_DROPPED        = 5'h10;
  localparam logic [4:0] FIFO_OVERFLOW      = 5'h11;
  localparam logic [4:0] FRAMES_WRITTEN     = 5'h12;
  localparam logic [4:0] FRAMES_DECODED     = 5'h13;
  localparam logic [4:0] FRAMES_DROPPED     = 5'h14;
  localparam logic [4:0] AXI_ERRORS         = 5'h15;
  localparam logic [4:0] LAST_DECODE_CYCLES = 5'h16;
  localparam logic [4:0] FAILED_SLOTS       = 5'h17;

  localparam logic [31:0] ID_VALUE      = 32'h0BB5_0002;
  localparam logic [3:0]  MODE_MP1      = 4'd1;
  localparam logic [5:0]  PUNCT_DEFAULT = 6'b011111;

  logic        dsp_enable;
  logic        fec_enable;
  logic        auto_decode;
  logic [31:0] nco_freq;
  logic [11:0] sym_offset;
  logic [8:0]  frame_align;
  logic [3:0]  soft_shift;
  logic [1:0]  smooth;
  logic [5:0]  punct;
  logic [31:0] dram_base;
  logic [31:0] slot_stride;
  logic [2:0]  num_slots;
  logic [1:0]  div_delay;
  logic [2:0]  slot_a;
  logic [2:0]  slot_b;
  logic        use_b;

  logic [58:0] dsp_status;      // self-test, fifo_overflow, sym_dropped
  logic [127:0] fec_status;     // self-test, failed slots, dec_busy, last_decode_cycles, four frame counters

  logic [31:0] ctrl_value;
  logic [31:0] soft_value;
  logic [31:0] fec_mode_value;
  logic [31:0] slots_value;
  logic [31:0] dec_cmd_value;
  logic [31:0] status_value;
  logic [31:0] mbist_dsp_value;
  logic [31:0] mbist_fec_value;

  logic [DEC_CMD:CTRL] shadow_load;
  logic [DEC_CMD:CTRL] shadow_clk;
  logic                dsp_status_load;
  logic                dsp_status_clk;
  logic                fec_status_load;
  logic                fec_status_clk;

  // SHADOWS
  // Settings addresses are contiguous, and each shadow has a gate of its own
  // that opens on the ring reset and on a write to its address.
  for (genvar a = int'(CTRL); a <= int'(DEC_CMD); a++) begin : g_shadow
    assign shadow_load[a] = clear || (write && (write_address == 5'(a)));

    clock_gate u_shadow_gate (
      .clk         (clk),
      .enable      (shadow_load[a]),
      .test_enable (scan_en),
      .reset_n     (1'b1),
      .gclk        (shadow_clk[a])
    );
  end

  always_ff @(posedge shadow_clk[CTRL]) begin
    if (clear) begin
      dsp_enable <= 1'b0;
      fec_enable <= 1'b0;
      auto_decode <= 1'b0;
    end else begin
      dsp_enable <= write_data[0];
      fec_enable <= write_data[1];
      auto_decode <= write_data[2];
    end
  end

  always_ff @(posedge shadow_clk[NCO_FREQ]) begin
    if (clear) begin
      nco_freq <= 32'd0;
    end else begin
      nco_freq <= write_data;
    end
  end

  always_ff @(posedge shadow_clk[SYM_OFFSET]) begin
    if (clear) begin
      sym_offset <= 12'd0;
    end else begin
      sym_offset <= write_data[11:0];
    end
  end

  always_ff @(posedge shadow_clk[FRAME_ALIGN]) begin
    if (clear) begin
      frame_align <= 9'd0;
    end else begin
      frame_align <= write_data[8:0];
    end
  end

  always_ff @(posedge shadow_clk[SOFT]) begin
    if (clear) begin
      soft_shift <= 4'd0;
      smooth <= 2'd0;
    end else begin
      soft_shift <= write_data[3:0];
      smooth <= write_data[5:4];
    end
  end

  always_ff @(posedge shadow_clk[FEC_MODE]) begin
    if (clear) begin
      punct <= PUNCT_DEFAULT;
    end else begin
      punct <= write_data[5:0];
    end
  end

  always_ff @(posedge shadow_clk[DRAM_BASE]) begin
    if (clear) begin
      dram_base <= 32'd0;
    end else begin
      dram_base <= write_data;
    end
  end

  always_ff @(posedge shadow_clk[SLOT_STRIDE]) begin
    if (clear) begin
      slot_stride <= 32'd0;
    end else begin
      slot_stride <= write_data;
    end
  end

  always_ff @(posedge shadow_clk[SLOTS]) begin
    if (clear) begin
      num_slots <= 3'd0;
      div_delay <= 2'd0;
    end else begin
      num_slots <= write_data[2:0];
      div_delay <= write_data[5:4];
    end
  end

  always_ff @(posedge shadow_clk[DEC_CMD]) begin
    if (clear) begin
      slot_a <= 3'd0;
      slot_b <= 3'd0;
      use_b <= 1'b0;
    end else begin
      slot_a <= write_data[2:0];
      slot_b <= write_data[6:4];
      use_b <= write_data[8];
    end
  end

  // REGISTER LAYOUT
  assign ctrl_value = {29'd0, auto_decode, fec_enable, dsp_enable};
  assign soft_value = {26'd0, smooth, soft_shift};
  assign fec_mode_value = {20'd0, MODE_MP1, 2'd0, punct};
  assign slots_value = {26'd0, div_delay, 1'b0, num_slots};
  assign dec_cmd_value = {23'd0, use_b, 1'b0, slot_b, 1'b0, slot_a};
  assign status_value = {29'd0, fec_status[96], fec_open, dsp_open};

  // Self-test words come as address, port, element, fail bits and the four flags, lowest last. Until
  // the copy answers a start written for its domain, the word reads as BUSY alone.
  assign mbist_dsp_value = {dsp_status[58:43], 1'b0, dsp_status[42:36], 4'd0, dsp_status[35:32]};
  assign mbist_fec_value = {fec_status[127:112], 4'd0, fec_status[111:108], 4'd0, fec_status[107:104]};

  // The self-test entries are commands only and carry no value.
  assign dsp_values = {32'd0, soft_value, 23'd0, frame_align, 20'd0, sym_offset, nco_freq, ctrl_value};
  assign fec_values = {32'd0, dec_cmd_value, slots_value, slot_stride, dram_base, fec_mode_value, ctrl_value};

  // TRANSFER REQUESTS
  // CTRL feeds both domains. FRAME_ALIGN always strobes, DEC_CMD only with start.
  assign dsp_written[0] = write && (write_address == CTRL);
  assign dsp_written[1] = write && (write_address == NCO_FREQ);
  assign dsp_written[2] = write && (write_address == SYM_OFFSET);
  assign dsp_written[3] = write && (write_address == FRAME_ALIGN);
  assign dsp_written[4] = write && (write_address == SOFT);
  assign dsp_written[5] = write && (write_address == MBIST_START) && write_data[0];
  assign dsp_command = {dsp_written[5], 1'b0, dsp_written[3], 3'b000};

  assign fec_written[0] = write && (write_address == CTRL);
  assign fec_written[1] = write && (write_address == FEC_MODE);
  assign fec_written[2] = write && (write_address == DRAM_BASE);
  assign fec_written[3] = write && (write_address == SLOT_STRIDE);
  assign fec_written[4] = write && (write_address == SLOTS);
  assign fec_written[5] = write && (write_address == DEC_CMD);
  assign fec_written[6] = write && (write_address == MBIST_START) && write_data[1];
  assign fec_command = {fec_written[6], fec_written[5] && write_data[31], 5'b00000};

  // STATUS COPIES
  // Loaded only when a link round trip completes, while the snapshot is held.
  assign dsp_status_load = clear || dsp_load;

  clock_gate u_dsp_status_gate (
    .clk         (clk),
    .enable      (dsp_status_load),
    .test_enable (scan_en),
    .reset_n     (1'b1),
    .gclk        (dsp_status_clk)
  );

  always_ff @(posedge dsp_status_clk) begin
    if (clear) begin
      dsp_status <= 59'd0;
    end else begin
      dsp_status <= dsp_snapshot;
    end
  end

  assign fec_status_load = clear || fec_load;

  clock_gate u_fec_status_gate (
    .clk         (clk),
    .enable      (fec_status_load),
    .test_enable (scan_en),
    .reset_n     (1'b1),
    .gclk        (fec_status_clk)
  );

  always_ff @(posedge fec_status_clk) begin
    if (clear) begin
      fec_status <= 128'd0;
    end else begin
      fec_status <= fec_snapshot;
    end
  end

  // READ BACK
  always_comb begin
    read_data = 32'd0;
    mapped = 1'b1;
    writable = 1'b1;
    case (address)
      ID: begin
        read_data = ID_VALUE;
        writable = 1'b0;
      end
      CTRL: begin
        read_data = ctrl_value;
      end
      NCO_FREQ: begin
        read_data = nco_freq;
      end
      SYM_OFFSET: begin
        read_data = {20'd0, sym_offset};
      end
      FRAME_ALIGN: begin
        read_data = {23'd0, frame_align};
      end
      SOFT: begin
        read_data = soft_value;
      end
      FEC_MODE: begin
        read_data = fec_mode_value;
      end
      DRAM_BASE: begin
        read_data = dram_base;
      end
      SLOT_STRIDE: begin
        read_data = slot_stride;
      end
      SLOTS: begin
        read_data = slots_value;
      end
      DEC_CMD: begin
        read_data = dec_cmd_value;
      end
      STATUS: begin
        read_data = status_value;
        writable = 1'b0;
      end
      MBIST_START: begin
        read_data = 32'd0;
      end
      MBIST_DSP: begin
        read_data = dsp_mbist_unanswered ? 32'd1 : mbist_dsp_value;
        writable = 1'b0;
      end
      MBIST_FEC: begin
        read_data = fec_mbist_unanswered ? 32'd1 : mbist_fec_value;
        writable = 1'b0;
      end
      SYM_DROPPED: begin
        read_data = {16'd0, dsp_status[15:0]};
        writable = 1'b0;
      end
      FIFO_OVERFLOW: begin
        read_data = {16'd0, dsp_status[31:16]};
        writable = 1'b0;
      end
      FRAMES_WRITTEN: begin
        read_data = {16'd0, fec_status[15:0]};
        writable = 1'b0;
      end
      FRAMES_DECODED: begin
        read_data = {16'd0, fec_status[31:16]};
        writable = 1'b0;
      end
      FRAMES_DROPPED: begin
        read_data = {16'd0, fec_status[47:32]};
        writable = 1'b0;
      end
      AXI_ERRORS: begin
        read_data = {16'd0, fec_status[63:48]};
        writable = 1'b0;
      end
      LAST_DECODE_CYCLES: begin
        read_data = fec_status[95:64];
        writable = 1'b0;
      end
      FAILED_SLOTS: begin
        read_data = {25'd0, fec_status[103:97]};
        writable = 1'b0;
      end
      default: begin
        mapped = 1'b0;
        writable = 1'b0;
      end
    endcase
  end

endmodule
