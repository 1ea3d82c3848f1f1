// Channel estimator: reference smoothing, interpolation, equalization and soft bits.
module chest (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  cfg_soft_shift,
  input  logic [1:0]  cfg_smooth,
  input  logic        bins_valid,
  input  logic        bins_frame_start,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  bins_row,             // the frame tag follows bins_frame_start alone
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        bin_rd_en,
  output logic [10:0] bin_rd_index,
  input  logic        bin_rd_valid,
  input  logic [31:0] bin_rd_data,
  output logic        bins_release,
  output logic        sb_valid,
  output logic [63:0] sb_word,

  // self-test
  output logic        quiet,
  input  logic        forget,               // the self-test has overwritten the estimates
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [5:0]  bist_addr,
  input  logic [1:0]  bist_data,
  input  logic [1:0]  bist_mask,
  input  logic        bist_capture,
  input  logic        bist_compare,
  input  logic [1:0]  bist_expect,
  output logic        bist_fail
);

  localparam logic [5:0] LAST_REFERENCE  = 6'd60;
  localparam logic [5:0] UPPER_FIRST     = 6'd50;  // reference at subcarrier 356
  localparam logic [4:0] LAST_OFFSET     = 5'd17;
  localparam logic [3:0] LAST_PARTITION  = 4'd9;

  typedef enum logic [2:0] {
    IDLE,
    REFERENCES,
    SIDEBAND,
    DATA,
    DRAIN
  } state_t;

  state_t      state;
  logic        phase;                       // slots start on phase 0 only
  logic        start;
  logic        slot;
  logic [5:0]  reference;
  logic [5:0]  write_reference;
  logic        upper;
  logic [3:0]  partition;
  logic [4:0]  offset;
  logic [4:0]  next_offset;
  logic        sideband_step;
  logic [2:1]  refill;
  logic [7:1]  stage_valid;
  logic [7:1]  stage_reference;
  logic        primed;
  logic [3:0]  soft_shift;
  logic [1:0]  smooth;

  logic [2:0]  buffer_fill;
  logic        bin_ready;
  logic [31:0] buffer_head;
  logic [5:0]  side_base;
  logic        read_en;
  logic        interp_read;
  logic [5:0]  read_address;
  logic        write_en;
  logic [63:0] estimate_rdata;              // bits 63:40 are written as zero
  logic [39:0] estimate;
  logic [31:0] channel;
  logic [31:0] operand_channel;
  logic [31:0] operand_bin;
  logic [32:0] weighted;
  logic [39:0] updated;
  logic [3:0]  soft_bit;
  logic        soft_bit_valid;
  logic        interpolating;

  logic        sequence_load;
  logic        sequence_clk;
  logic        settings_load;
  logic        settings_clk;
  logic        write_address_load;
  logic        write_address_clk;
  logic        estimate_load;
  logic        estimate_clk;
  logic [63:40] estimate_upper;             // taken only by the self-test
  logic        upper_clk;

  assign start = (state == IDLE) && bins_valid;
  // A slot claims the oldest bin at its start and takes it two cycles later.
  assign bin_ready = (buffer_fill > {2'd0, stage_valid[2]});
  assign slot = bin_ready && !phase
             && ((state == REFERENCES) || ((state == DATA) && (refill == 2'b00)));
  assign side_base = upper ? UPPER_FIRST : 6'd0;

  // BIN REQUESTS AND RETURNS
  chest_reader u_reader (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .start        (start),
    .claim        (slot),
    .bin_rd_en    (bin_rd_en),
    .bin_rd_index (bin_rd_index)
  );

  chest_bin_buffer u_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (bin_rd_valid),
    .push_data (bin_rd_data),
    .pop       (stage_valid[2]),
    .fill      (buffer_fill),
    .head      (buffer_head)
  );

  // SEQUENCE
  // Every sequence and stage register holds while the estimator is idle, and start is
  // the only way out of idle.
  assign sequence_load = start || (state != IDLE) || forget;
  assign settings_load = start;

  clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (sequence_load),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gclk        (sequence_clk)
  );

  clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (settings_load),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gclk        (settings_clk)
  );

  always_comb begin
    next_offset = offset;
    if (start) begin
      next_offset = '0;
    end else if ((state == DATA) && slot) begin
      next_offset = (offset == LAST_OFFSET) ? 5'd0 : offset + 5'd1;
    end
  end

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      offset <= '0;
    end else begin
      offset <= next_offset;
    end
  end

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      phase <= 1'b0;
      reference <= '0;
      upper <= 1'b0;
      partition <= '0;
      sideband_step <= 1'b0;
      primed <= 1'b0;
      bins_release <= 1'b0;
    end else begin
      phase <= start ? 1'b0 : !phase;
      bins_release <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= REFERENCES;
            reference <= '0;
            upper <= 1'b0;
            partition <= '0;
          end else if (forget) begin
            primed <= 1'b0;
          end
        end
        REFERENCES: begin
          if (slot) begin
            reference <= reference + 6'd1;
            if (reference == LAST_REFERENCE) begin
              state <= SIDEBAND;
              sideband_step <= 1'b0;
            end
          end
        end
        SIDEBAND: begin
          if (!phase) begin
            sideband_step <= 1'b1;
            if (sideband_step) begin
              state <= DATA;
            end
          end
        end
        DATA: begin
          if (slot) begin
            if (offset == LAST_OFFSET) begin
              if (partition == LAST_PARTITION) begin
                partition <= '0;
                if (upper) begin
                  state <= DRAIN;
                  bins_release <= 1'b1;
                end else begin
                  upper <= 1'b1;
                  state <= SIDEBAND;
                  sideband_step <= 1'b0;
                end
              end else begin
                partition <= partition + 4'd1;
              end
            end
          end
        end
        DRAIN: begin
          if (stage_valid == '0) begin
            state <= IDLE;
            primed <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_shift <= '0;
      smooth <= '0;
    end else begin
      soft_shift <= cfg_soft_shift;
      smooth <= cfg_smooth;
    end
  end

  // SLOT PIPELINE
  // Stage 2 takes the operands, 3 and 4 multiply, 5 and 6 quantize or update,
  // 6 and 7 pack, and 7 writes an updated estimate back.
  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_reference <= '0;
      refill <= '0;
    end else begin
      stage_valid <= {stage_valid[6:1], slot};
      stage_reference <= {stage_reference[6:1], state == REFERENCES};
      refill <= {refill[1], interp_read};
    end
  end

  // ESTIMATE MEMORY
  // Reads fall on phase 0 and write-backs on phase 1, so the single port never collides.
  always_comb begin
    read_en = 1'b0;
    interp_read = 1'b0;
    read_address = reference;
    case (state)
      REFERENCES: begin
        read_en = slot;
      end
      SIDEBAND: begin
        read_en = !phase;
        interp_read = !phase;
        read_address = side_base + {5'd0, sideband_step};
      end
      DATA: begin
        read_en = slot && (offset == LAST_OFFSET) && (partition != LAST_PARTITION);
        interp_read = read_en;
        read_address = side_base + {2'd0, partition} + 6'd2;
      end
      default: begin
        read_en = 1'b0;
      end
    endcase
  end

  assign write_en = stage_valid[7] && stage_reference[7];
  assign write_address_load = start || write_en;

  clock_gate u_write_address_gate (
    .clk         (clk),
    .enable      (write_address_load),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gclk        (write_address_clk)
  );

  always_ff @(posedge write_address_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_reference <= '0;
    end else if (start) begin
      write_reference <= '0;
    end else begin
      write_reference <= write_reference + 6'd1;
    end
  end

  sram_sp_64x64 u_estimates (
    .clk   (clk),
    .en    (read_en || write_en),
    .we    (write_en),
    .addr  (write_en ? write_reference : read_address),
    .wdata ({24'd0, updated}),
    .wmask ({64{1'b1}}),
    .rdata (estimate_rdata),

    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .bist_mask (bist_mask)
  );

  // The read data is taken in the cycle after a read, which refill[1] marks for the
  // bounds and stage 1 for a reference.
  assign estimate_load = refill[1] || (stage_valid[1] && stage_reference[1]);

  clock_gate u_estimate_gate (
    .clk         (clk),
    .enable      (estimate_load | bist_capture),
    .test_enable (scan_en),
    .reset_n     (1'b1),
    .gclk        (estimate_clk)
  );

  always_ff @(posedge estimate_clk) begin
    estimate <= estimate_rdata[39:0];
  end

  // The upper bits are written as zero in use, so only the self-test reads them.
  clock_gate u_upper_gate (
    .clk         (clk),
    .enable      (bist_capture),
    .test_enable (scan_en),
    .reset_n     (1'b1),
    .gclk        (upper_clk)
  );

  always_ff @(posedge upper_clk) begin
    estimate_upper <= estimate_rdata[63:40];
  end

  mbist_compare #(.WIDTH(64)) u_compare (
    .data        ({estimate_upper, estimate}),
    .compare     (bist_compare),
    .expect_bits (bist_expect),
    .fail        (bist_fail)
  );

  assign quiet = (state == IDLE) && (stage_valid == '0) && !sb_valid;

  // INTERPOLATION
  // The weighted slope of a slot is formed from the cycle before it starts to its
  // stage 1, which may fall after the state has left DATA.
  assign interpolating = (state == DATA) || stage_valid[1];

  chest_interp u_interp (
    .clk           (clk),
    .scan_en       (scan_en),
    .interpolating (interpolating),
    .advance       (refill[2]),
    .estimate      (estimate),
    .phase         (phase),
    .next_offset   (next_offset),
    .channel       (channel)
  );

  // EQUALIZER
  // A reference is multiplied by its stored estimate, whose real part gives the decision.
  assign operand_channel = stage_reference[2] ? {estimate[39:24], estimate[19:4]} : channel;

  chest_cmul u_cmul (
    .clk         (clk),
    .scan_en     (scan_en),
    .stage_valid (stage_valid[5:2]),
    .bin         (buffer_head),
    .channel     (operand_channel),
    .operand_bin (operand_bin),
    .sum         (weighted)
  );

  // REFERENCE UPDATE
  chest_smoother u_smoother (
    .clk         (clk),
    .scan_en     (scan_en),
    .capture     (stage_valid[2] && stage_reference[2]),
    .estimate    (estimate),
    .forward     (stage_valid[4] && stage_reference[4]),
    .received    (operand_bin),
    .error_step  (stage_valid[5] && stage_reference[5]),
    .update_step (stage_valid[6] && stage_reference[6]),
    .negative    (weighted[32]),
    .primed      (primed),
    .smooth      (smooth),
    .updated     (updated)
  );

  // SOFT BITS AND FIFO WORDS
  // A real soft bit is formed in stage 5 and an imaginary one in stage 6.
  chest_quant u_quant (
    .clk        (clk),
    .scan_en    (scan_en),
    .load       (stage_valid[5] || stage_valid[6]),
    .value      (weighted),
    .soft_shift (soft_shift),
    .soft_bit   (soft_bit)
  );

  assign soft_bit_valid = (stage_valid[6] && !stage_reference[6])
                   || (stage_valid[7] && !stage_reference[7]);

  chest_packer u_packer (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .start          (start),
    .frame_start    (bins_frame_start),
    .soft_bit_valid (soft_bit_valid),
    .soft_bit       (soft_bit),
    .sb_valid       (sb_valid),
    .sb_word        (sb_word)
  );

endmodule
