// Deinterleaver: FIFO soft_value-bit words to decode-order byte writes into a frame slot.
module deint (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        fec_open,
  input  logic        cfg_fec_enable,
  input  logic [31:0] cfg_dram_base,
  input  logic [31:0] cfg_slot_stride,
  input  logic        rd_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] rd_word,            // bit 63 is always zero
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        rd_ready,
  input  logic        event_ready,
  output logic        frame_open,
  output logic        frame_close,
  output logic        close_ok,
  input  logic        open_done,
  input  logic        open_stored,
  input  logic [2:0]  open_slot,
  output logic        wr_valid,
  output logic [31:0] wr_addr,
  output logic [3:0]  wr_soft,
  input  logic        wr_ready,
  input  logic        wr_idle
);

  localparam int WORDS_PER_ROW = 48;
  localparam int LAST_ROW = 511;
  localparam int BLOCK_K = 1142;          // k = i div 320 runs 0..1141

  typedef enum logic [2:0] {
    IDLE,
    DECIDE,
    OPEN_WAIT,
    BASE_WAIT,
    EMIT,
    DRAIN
  } state_t;

  state_t      state;
  logic [59:0] soft_word;
  logic        tag_row;
  logic        tag_frame;
  logic        tag_lost;
  logic [3:0]  bit_index;
  logic        in_frame;
  logic [8:0]  row;
  logic [5:0]  row_words;                  // words of the current row taken so far
  logic [4:0]  partition;                  // column div 36
  logic [5:0]  part_column;                // column mod 36

  logic        base_start;
  logic        base_done;
  logic [31:0] slot_base;

  logic        advance;
  logic        emit;
  logic        bad_sequence;
  logic        cut_frame;
  logic        cut_held;                   // a cut taken, kept while its writes drain
  logic        enable_fall;                // FEC_ENABLE low with a frame open or being opened
  logic        cut_idle;                   // FEC_ENABLE fell with a frame open and no word taken
  logic        last_word_of_frame;
  logic        writes_drained;
  logic [3:0]  soft_value;

  logic        s1_valid;
  logic [3:0]  s1_soft;
  logic [4:0]  s1_k0;
  logic [5:0]  s1_d;
  logic [3:0]  s1_m;
  logic [4:0]  s1_lane;
  logic        s2_valid;
  logic [3:0]  s2_soft;
  logic [10:0] s2_k;
  logic [8:0]  s2_mj;
  logic        s3_valid;
  logic [3:0]  s3_soft;
  logic [18:0] s3_index;
  logic        s4_valid;
  logic [3:0]  s4_soft;
  logic [31:0] s4_address;

  logic [4:0]  row_in_block;
  logic [5:0]  shift;
  logic [4:0]  lane;
  logic [3:0]  step;
  logic [6:0]  column_minus_shift;
  logic [5:0]  d;
  logic [3:0]  m;
  logic [5:0]  t;
  logic [10:0] k;

  logic        word_take;
  logic        word_clk;
  logic        control_load;
  logic        control_clk;
  logic        pipe_load;
  logic        pipe_clk;

  // INPUT SIDE
  assign rd_ready = fec_open && (state == IDLE);

  assign bad_sequence = tag_row ? (row_words != 6'(WORDS_PER_ROW)) : (row_words == 6'(WORDS_PER_ROW));
  assign cut_frame = in_frame && (!cfg_fec_enable || tag_frame || tag_lost || bad_sequence);
  assign enable_fall = !cfg_fec_enable && (in_frame || (state == OPEN_WAIT) || (state == BASE_WAIT))
                       && (state != DRAIN);
  assign cut_idle = (state == IDLE) && !word_take && in_frame && (!cfg_fec_enable || cut_held);
  assign last_word_of_frame = (row == 9'(LAST_ROW)) && (row_words == 6'(WORDS_PER_ROW));
  assign emit = (state == EMIT) && advance;
  assign writes_drained = !s1_valid && !s2_valid && !s3_valid && !s4_valid && wr_idle;

  always_comb begin
    soft_value = 4'd0;
    for (int j = 0; j < 15; j++) begin
      if (bit_index == 4'(j)) begin
        soft_value = soft_word[4 * j +: 4];
      end
    end
  end

  // WORD STATE MACHINE
  // Outside IDLE something moves on most cycles. In IDLE only a word, a cut
  // while FEC_ENABLE is low, or the clearing of the frame_close pulse that
  // DRAIN leaves, changes a register.
  assign word_take = rd_valid & rd_ready;
  assign control_load = word_take | (state != IDLE) | frame_close | cut_idle;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_load),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gclk        (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      bit_index <= 4'd0;
      in_frame <= 1'b0;
      row <= 9'd0;
      row_words <= 6'd0;
      partition <= 5'd0;
      part_column <= 6'd0;
      frame_open <= 1'b0;
      frame_close <= 1'b0;
      close_ok <= 1'b0;
      cut_held <= 1'b0;
      base_start <= 1'b0;
    end else begin
      frame_open <= 1'b0;
      frame_close <= 1'b0;
      close_ok <= 1'b0;
      base_start <= 1'b0;

      // A fall of FEC_ENABLE is kept in every state until the frame closes, because
      // FEC_ENABLE can rise again while writes are held back.
      if (enable_fall) begin
        cut_held <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (word_take) begin
            state <= DECIDE;
          end else if (cut_idle) begin
            // FEC_ENABLE fell between words: the frame is cut as in DECIDE, and
            // the cut is held in case FEC_ENABLE rises during the wait.
            if (event_ready && writes_drained) begin
              frame_close <= 1'b1;
              in_frame <= 1'b0;
              cut_held <= 1'b0;
            end else begin
              cut_held <= 1'b1;
            end
          end
        end

        DECIDE: begin
          if (frame_open || frame_close) begin
            state <= DECIDE;
          end else if (cut_frame || cut_held) begin
            // A cut frame closes only with its writes out of the pipeline, so that the
            // slot logic counts every response still owed to it. The cut is held, because
            // cfg_fec_enable can rise again during the wait.
            if (event_ready && writes_drained) begin
              frame_close <= 1'b1;
              in_frame <= 1'b0;
              cut_held <= 1'b0;
            end else begin
              cut_held <= 1'b1;
            end
          end else if (!cfg_fec_enable) begin
            state <= IDLE;
          end else if (tag_frame) begin
            if (event_ready) begin
              frame_open <= 1'b1;
              state <= OPEN_WAIT;
            end
          end else if (in_frame) begin
            bit_index <= 4'd0;
            state <= EMIT;
            if (tag_row) begin
              row <= row + 9'd1;
              row_words <= 6'd1;
              partition <= 5'd0;
              part_column <= 6'd0;
            end else begin
              row_words <= row_words + 6'd1;
            end
          end else begin
            state <= IDLE;
          end
        end

        OPEN_WAIT: begin
          if (open_done) begin
            if (open_stored) begin
              base_start <= 1'b1;
              state <= BASE_WAIT;
            end else begin
              cut_held <= 1'b0;
              state <= IDLE;
            end
          end
        end

        BASE_WAIT: begin
          if (base_done) begin
            in_frame <= 1'b1;
            row <= 9'd0;
            row_words <= 6'd1;
            partition <= 5'd0;
            part_column <= 6'd0;
            bit_index <= 4'd0;
            state <= (cut_held || !cfg_fec_enable) ? IDLE : EMIT;
          end
        end

        // A fall mid-word drops the rest of the word, and IDLE takes the cut.
        EMIT: begin
          if (!cfg_fec_enable) begin
            state <= IDLE;
          end else if (advance) begin
            bit_index <= bit_index + 4'd1;
            if (part_column == 6'd35) begin
              part_column <= 6'd0;
              partition <= partition + 5'd1;
            end else begin
              part_column <= part_column + 6'd1;
            end
            if (bit_index == 4'd14) begin
              state <= last_word_of_frame ? DRAIN : IDLE;
            end
          end
        end

        DRAIN: begin
          if (writes_drained && event_ready && !frame_close) begin
            frame_close <= 1'b1;
            close_ok <= 1'b1;
            in_frame <= 1'b0;
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // WORD REGISTER
  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_take),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gclk        (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_row <= 1'b0;
      tag_frame <= 1'b0;
      tag_lost <= 1'b0;
    end else begin
      tag_row <= rd_word[60];
      tag_frame <= rd_word[61];
      tag_lost <= rd_word[62];
    end
  end

  always_ff @(posedge word_clk) begin
    soft_word <= rd_word[59:0];
  end

  // SLOT BASE
  slot_address u_slot_address (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .start           (base_start),
    .slot            (open_slot),
    .cfg_dram_base   (cfg_dram_base),
    .cfg_slot_stride (cfg_slot_stride),
    .done            (base_done),
    .address         (slot_base)
  );

  // INVERSE INTERLEAVER
  // Row 32 b + r holds k = 32 t + k0 with k0 = 3 r mod 32. The column condition
  // (11 k + k div 288) mod 36 = c fixes t = 9 q + s from d = (c - 11 k0) mod 36.
  assign advance = !s4_valid || wr_ready;
  assign row_in_block = row[4:0];

  deint_tables u_tables (
    .row_in_block (row_in_block),
    .partition    (partition),
    .quarter      (s1_d[5:2]),
    .shift        (shift),
    .lane         (lane),
    .step         (step)
  );

  assign column_minus_shift = {1'b0, part_column} - {1'b0, shift};
  assign d = column_minus_shift[6] ? 6'(column_minus_shift + 7'd36) : column_minus_shift[5:0];
  assign m = row[8:5] + {partition[0], 3'b000} + partition[3:0];
  assign t = 6'({s1_d[1:0], 3'b000} + {4'b0000, s1_d[1:0]} + {2'b00, step});
  assign k = {t, s1_k0};

  // The pipeline moves only while a stage holds a bit or EMIT feeds one, and
  // stands still while the write port refuses its last stage.
  assign pipe_load = advance & ((state == EMIT) | s1_valid | s2_valid | s3_valid | s4_valid);

  clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (pipe_load),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gclk        (pipe_clk)
  );

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      s1_valid <= emit;
      s2_valid <= s1_valid && (k < 11'(BLOCK_K));
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    s1_soft <= soft_value;
    s1_k0 <= 5'({row_in_block, 1'b0} + row_in_block);
    s1_d <= d;
    s1_m <= m;
    s1_lane <= lane;
    s2_soft <= s1_soft;
    s2_k <= k;
    s2_mj <= {1'b0, s1_m, 4'b0000} + {3'b000, s1_m, 2'b00} + {4'b0000, s1_lane};
    s3_soft <= s2_soft;
    s3_index <= {s2_k, 8'd0} + {2'b00, s2_k, 6'd0} + {10'd0, s2_mj};
    s4_soft <= s3_soft;
    s4_address <= slot_base + {13'd0, s3_index};
  end

  // BYTE WRITE REQUEST
  assign wr_valid = s4_valid;
  assign wr_addr = s4_address;
  assign wr_soft = s4_soft;

endmodule
