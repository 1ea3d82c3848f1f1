// Soft-bit FIFO from clk_dsp to clk_fec on two 512x32 two-port SRAMs.
module xfifo (
  input  logic        wr_clk,
  input  logic        rd_clk,
  input  logic        scan_en,
  input  logic        rst_n,                // either domain's reset pin, asynchronous here
  input  logic        test_mode,

  // write side (wr_clk)
  input  logic        sb_valid,
  input  logic [63:0] sb_word,
  output logic        st_fifo_overflow_inc,

  // read side (rd_clk)
  output logic        rd_valid,
  output logic [63:0] rd_word,
  input  logic        rd_ready,

  // self-test of port A (wr_clk)
  output logic        wr_quiet,
  input  logic        a_bist_en,
  input  logic        a_bist_men,
  input  logic        a_bist_wen,
  input  logic        a_bist_ren,
  input  logic [8:0]  a_bist_addr,
  input  logic [1:0]  a_bist_data,
  input  logic [1:0]  a_bist_mask,
  input  logic        a_bist_capture,
  input  logic        a_bist_compare,
  input  logic [1:0]  a_bist_expect,
  output logic [1:0]  a_bist_fail,     // high macro, low macro

  // self-test of port B (rd_clk)
  output logic        rd_quiet,
  input  logic        rd_hold,
  input  logic        b_bist_en,
  input  logic        b_bist_men,
  input  logic        b_bist_wen,
  input  logic        b_bist_ren,
  input  logic [8:0]  b_bist_addr,
  input  logic [1:0]  b_bist_data,
  input  logic [1:0]  b_bist_mask,
  input  logic        b_bist_capture,
  input  logic        b_bist_compare,
  input  logic [1:0]  b_bist_expect,
  output logic [1:0]  b_bist_fail
);

  localparam int TAG_FRAME_START = 61;
  localparam int TAG_AFTER_DROP  = 62;

  // Each side stays flushed for this many of its own cycles after the reset
  // request leaves its synchronizer, so that both flushes overlap and both
  // pointers are zero before either side moves again.
  localparam logic [2:0] FLUSH_TAIL = 3'd7;

  logic [9:0]  rptr_bin;
  logic [9:0]  rptr_gray;               // crosses to clk_dsp

  // ---------------------------------------------------------------------------
  // WRITE SIDE
  // ---------------------------------------------------------------------------

  logic        wr_request_n;
  logic [2:0]  wr_tail;
  logic        wr_flush;
  logic        in_valid;
  logic [63:0] in_word;
  logic [9:0]  wptr_bin;
  logic [9:0]  wptr_gray;               // crosses to clk_fec
  logic [9:0]  wptr_bin_next;
  logic [9:0]  rptr_gray_sync;
  logic        full;
  logic        wr_drop;
  logic        wr_mark;
  logic        write;
  logic        overflow;
  logic [63:0] wr_data;
  logic        wr_tail_clk;
  logic        in_word_clk;
  logic        wptr_load;
  logic        wptr_clk;

  // flush request on clk_dsp edges
  reset_edge_sync u_wr_reset (
    .clk       (wr_clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (wr_request_n)
  );

  assign wr_flush = ~wr_request_n | (wr_tail != 3'd0);

  clock_gate u_wr_tail_gate (
    .clk         (wr_clk),
    .enable      (wr_flush),
    .test_enable (scan_en),
    .reset_n     (1'b1),
    .gclk        (wr_tail_clk)
  );

  always_ff @(posedge wr_tail_clk) begin
    if (!wr_request_n) begin
      wr_tail <= FLUSH_TAIL;
    end else begin
      wr_tail <= wr_tail - 3'd1;
    end
  end

  // read pointer in clk_dsp
  // Both pointers stay zero through the flush, so the chains settle without a reset.
  sync_2ff #(.WIDTH(10)) u_rptr_sync (
    .clk   (wr_clk),
    .rst_n (1'b1),
    .d     (rptr_gray),
    .q     (rptr_gray_sync)
  );

  // input register
  // The word is used only while in_valid is set, so it loads only with a valid.
  always_ff @(posedge wr_clk) begin
    in_valid <= sb_valid & ~wr_flush;
  end

  clock_gate u_in_word_gate (
    .clk         (wr_clk),
    .enable      (sb_valid),
    .test_enable (scan_en),
    .reset_n     (1'b1),
    .gclk        (in_word_clk)
  );

  always_ff @(posedge in_word_clk) begin
    in_word <= sb_word;
  end

  // full when the pointers differ only in the wrap bit
  assign full = (wptr_gray == {~rptr_gray_sync[9:8], rptr_gray_sync[7:0]});

  assign write    = in_valid & ~wr_flush & ~full & (~wr_drop | in_word[TAG_FRAME_START]);
  assign overflow = in_valid & ~wr_flush & full & ~wr_drop;

  assign wptr_bin_next = wptr_bin + 10'd1;

  assign wptr_load = wr_flush | write;

  clock_gate u_wptr_gate (
    .clk         (wr_clk),
    .enable      (wptr_load),
    .test_enable (scan_en),
    .reset_n     (1'b1),
    .gclk        (wptr_clk)
  );

  always_ff @(posedge wptr_clk) begin
    if (wr_flush) begin
      wptr_bin  <= 10'd0;
      wptr_gray <= 10'd0;
    end else begin
      wptr_bin  <= wptr_bin_next;
      wptr_gray <= wptr_bin_next ^ (wptr_bin_next >> 1);
    end
  end

  // overflow drop
  always_ff @(posedge wr_clk) begin
    if (wr_flush) begin
      wr_drop              <= 1'b0;
      wr_mark              <= 1'b0;
      st_fifo_overflow_inc <= 1'b0;
    end else begin
      st_fifo_overflow_inc <= overflow;
      if (overflow) begin
        wr_drop <= 1'b1;
        wr_mark <= 1'b1;
      end else if (write) begin
        wr_drop <= 1'b0;
        wr_mark <= 1'b0;
      end
    end
  end

  always_comb begin
    wr_data                 = in_word;
    wr_data[TAG_AFTER_DROP] = wr_mark;
  end

  // The self-test may start only with nothing stored and nothing on its way in.
  assign wr_quiet = (wptr_gray == rptr_gray_sync) & ~in_valid;

  // ---------------------------------------------------------------------------
  // MEMORY
  // ---------------------------------------------------------------------------

  logic        rd_issue;
  logic [63:0] ram_data;
  logic [63:0] a_bist_rdata;
  logic [63:0] a_bist_word;
  logic        a_bist_clk;

  sram_2p_512x32 u_ram_low (
    .wr_clk  (wr_clk),
    .wr_en   (write),
    .wr_addr (wptr_bin[8:0]),
    .wr_data (wr_data[31:0]),
    .rd_clk  (rd_clk),
    .rd_en   (rd_issue),
    .rd_addr (rptr_bin[8:0]),
    .rd_data (ram_data[31:0]),

    .a_bist_en    (a_bist_en),
    .a_bist_men   (a_bist_men),
    .a_bist_wen   (a_bist_wen),
    .a_bist_ren   (a_bist_ren),
    .a_bist_addr  (a_bist_addr),
    .a_bist_data  (a_bist_data),
    .a_bist_mask  (a_bist_mask),
    .a_bist_rdata (a_bist_rdata[31:0]),
    .b_bist_en    (b_bist_en),
    .b_bist_men   (b_bist_men),
    .b_bist_wen   (b_bist_wen),
    .b_bist_ren   (b_bist_ren),
    .b_bist_addr  (b_bist_addr),
    .b_bist_data  (b_bist_data),
    .b_bist_mask  (b_bist_mask)
  );

  sram_2p_512x32 u_ram_high (
    .wr_clk  (wr_clk),
    .wr_en   (write),
    .wr_addr (wptr_bin[8:0]),
    .wr_data (wr_data[63:32]),
    .rd_clk  (rd_clk),
    .rd_en   (rd_issue),
    .rd_addr (rptr_bin[8:0]),
    .rd_data (ram_data[63:32]),

    .a_bist_en    (a_bist_en),
    .a_bist_men   (a_bist_men),
    .a_bist_wen   (a_bist_wen),
    .a_bist_ren   (a_bist_ren),
    .a_bist_addr  (a_bist_addr),
    .a_bist_data  (a_bist_data),
    .a_bist_mask  (a_bist_mask),
    .a_bist_rdata (a_bist_rdata[63:32]),
    .b_bist_en    (b_bist_en),
    .b_bist_men   (b_bist_men),
    .b_bist_wen   (b_bist_wen),
    .b_bist_ren   (b_bist_ren),
    .b_bist_addr  (b_bist_addr),
    .b_bist_data  (b_bist_data),
    .b_bist_mask  (b_bist_mask)
  );

  // port A read data, used by the self-test alone
  clock_gate u_a_bist_gate (
    .clk         (wr_clk),
    .enable      (a_bist_capture),
    .test_enable (scan_en),
    .reset_n     (1'b1),
    .gclk        (a_bist_clk)
  );

  always_ff @(posedge a_bist_clk) begin
    a_bist_word <= a_bist_rdata;
  end

  mbist_compare #(.WIDTH(32)) u_a_low_compare (
    .data        (a_bist_word[31:0]),
    .compare     (a_bist_compare),
    .expect_bits (a_bist_expect),
    .fail        (a_bist_fail[0])
  );

  mbist_compare #(.WIDTH(32)) u_a_high_compare (
    .data        (a_bist_word[63:32]),
    .compare     (a_bist_compare),
    .expect_bits (a_bist_expect),
    .fail        (a_bist_fail[1])
  );

  // ---------------------------------------------------------------------------
  // READ SIDE
  // ---------------------------------------------------------------------------

  logic        rd_request_n;
  logic [2:0]  rd_tail;
  logic        rd_flush;
  logic [9:0]  rptr_bin_next;
  logic [9:0]  wptr_gray_sync;
  logic        empty;
  logic        rd_pending;
  logic        out_valid;
  logic [63:0] out_word;
  logic        rd_drop;
  logic        discard;
  logic        out_free;
  logic        rd_tail_clk;
  logic        rptr_load;
  logic        rptr_clk;
  logic        out_word_clk;

  // flush request on clk_fec edges
  reset_edge_sync u_rd_reset (
    .clk       (rd_clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rd_request_n)
  );

  assign rd_flush = ~rd_request_n | (rd_tail != 3'd0);

  clock_gate u_rd_tail_gate (
    .clk         (rd_clk),
    .enable      (rd_flush),
    .test_enable (scan_en),
    .reset_n     (1'b1),
    .gclk        (rd_tail_clk)
  );

  always_ff @(posedge rd_tail_clk) begin
    if (!rd_request_n) begin
      rd_tail <= FLUSH_TAIL;
    end else begin
      rd_tail <= rd_tail - 3'd1;
    end
  end

  // write pointer in clk_fec
  sync_2ff #(.WIDTH(10)) u_wptr_sync (
    .clk   (rd_clk),
    .rst_n (1'b1),
    .d     (wptr_gray),
    .q     (wptr_gray_sync)
  );

  assign empty = (rptr_gray == wptr_gray_sync);

  // Words before the next frame start are dropped after a flush.
  assign discard  = out_valid & rd_drop & ~out_word[TAG_FRAME_START];
  assign rd_valid = out_valid & ~discard;
  assign out_free = ~out_valid | discard | rd_ready;

  // One read is in flight at most, which is ample for one word in 360 cycles.
  // A running self-test of port B holds every read.
  assign rd_issue = ~rd_flush & ~empty & ~rd_pending & out_free & ~rd_hold;

  assign rd_quiet = empty & ~rd_pending & ~out_valid;

  assign rptr_bin_next = rptr_bin + 10'd1;

  assign rptr_load = rd_flush | rd_issue;

  clock_gate u_rptr_gate (
    .clk         (rd_clk),
    .enable      (rptr_load),
    .test_enable (scan_en),
    .reset_n     (1'b1),
    .gclk        (rptr_clk)
  );

  always_ff @(posedge rptr_clk) begin
    if (rd_flush) begin
      rptr_bin  <= 10'd0;
      rptr_gray <= 10'd0;
    end else begin
      rptr_bin  <= rptr_bin_next;
      rptr_gray <= rptr_bin_next ^ (rptr_bin_next >> 1);
    end
  end

  // The output register takes the macro's data with nothing in between, in the
  // cycle after each read. The macro holds its output until the next read, so
  // the register holds the same word as when it loaded on every cycle.
  clock_gate u_out_word_gate (
    .clk         (rd_clk),
    .enable      (rd_pending | b_bist_capture),
    .test_enable (scan_en),
    .reset_n     (1'b1),
    .gclk        (out_word_clk)
  );

  always_ff @(posedge out_word_clk) begin
    out_word <= ram_data;
  end

  always_ff @(posedge rd_clk) begin
    if (rd_flush) begin
      rd_pending <= 1'b0;
      out_valid  <= 1'b0;
      rd_drop    <= 1'b1;
    end else begin
      rd_pending <= rd_issue;
      if (rd_pending) begin
        out_valid <= 1'b1;
      end else if (out_free) begin
        out_valid <= 1'b0;
      end
      if (out_valid && out_word[TAG_FRAME_START]) begin
        rd_drop <= 1'b0;
      end
    end
  end

  assign rd_word = out_word;

  // The self-test reads port B into the same output register, with out_valid left low.
  mbist_compare #(.WIDTH(32)) u_b_low_compare (
    .data        (out_word[31:0]),
    .compare     (b_bist_compare),
    .expect_bits (b_bist_expect),
    .fail        (b_bist_fail[0])
  );

  mbist_compare #(.WIDTH(32)) u_b_high_compare (
    .data        (out_word[63:32]),
    .compare     (b_bist_compare),
    .expect_bits (b_bist_expect),
    .fail        (b_bist_fail[1])
  );

endmodule
