// Testbench of the soft-bit FIFO: order, overflow, and flushes in mid-traffic.
`timescale 1ns/1ps
module xfifo_tb;

  localparam realtime DSP_HALF = 4.199;
  localparam realtime FEC_HALF = 4.3475;
  localparam int      ROW      = 48;
  localparam int      ROWS     = 3;          // rows a frame, short to keep the run brief

  logic        clk_dsp = 1'b0;
  logic        clk_fec = 1'b0;
  logic        rst_n = 1'b0;
  logic        sb_valid = 1'b0;
  logic [63:0] sb_word = '0;
  logic        overflow_inc;
  logic        rd_valid;
  logic [63:0] rd_word;
  logic        rd_ready = 1'b0;

  always #(DSP_HALF) clk_dsp = ~clk_dsp;
  always #(FEC_HALF) clk_fec = ~clk_fec;

  xfifo u_dut (
    .wr_clk               (clk_dsp),
    .rd_clk               (clk_fec),
    .scan_en              (1'b0),
    .rst_n                (rst_n),
    .test_mode            (1'b0),
    .sb_valid             (sb_valid),
    .sb_word              (sb_word),
    .st_fifo_overflow_inc (overflow_inc),
    .rd_valid             (rd_valid),
    .rd_word              (rd_word),
    .rd_ready             (rd_ready),
    .wr_quiet             (),
    .a_bist_en            (1'b0),
    .a_bist_men           (1'b0),
    .a_bist_wen           (1'b0),
    .a_bist_ren           (1'b0),
    .a_bist_addr          (9'd0),
    .a_bist_data          (2'd0),
    .a_bist_mask          (2'd0),
    .a_bist_capture       (1'b0),
    .a_bist_compare       (1'b0),
    .a_bist_expect        (2'd0),
    .a_bist_fail          (),
    .rd_quiet             (),
    .rd_hold              (1'b0),
    .b_bist_en            (1'b0),
    .b_bist_men           (1'b0),
    .b_bist_wen           (1'b0),
    .b_bist_ren           (1'b0),
    .b_bist_addr          (9'd0),
    .b_bist_data          (2'd0),
    .b_bist_mask          (2'd0),
    .b_bist_capture       (1'b0),
    .b_bist_compare       (1'b0),
    .b_bist_expect        (2'd0),
    .b_bist_fail          ()
  );

  // SOURCE
  // Each word carries its sequence number, so every loss, repeat or stale
  // word shows at the reader.
  int unsigned seq = 1;
  int unsigned seq_at_reset;
  int          ready_percent = 100;
  bit          stop_source;

  task automatic send_row(input int row);
    for (int k = 0; k < ROW; k++) begin
      @(posedge clk_dsp);
      sb_valid <= 1'b1;
      sb_word  <= {1'b0, 1'b0, (row == 0 && k == 0), (k == 0), 28'd0, seq};
      seq++;
    end
    @(posedge clk_dsp);
    sb_valid <= 1'b0;
  endtask

  initial begin
    int row = 0;
    @(posedge rst_n);
    repeat (20) @(posedge clk_dsp);
    while (!stop_source) begin
      send_row(row);
      row = (row + 1) % ROWS;
      repeat ($urandom_range(0, 60)) @(posedge clk_dsp);
    end
  end

  // SINK
  always @(posedge clk_fec) begin
    rd_ready <= ($urandom_range(1, 100) <= ready_percent);
  end

  int unsigned last_seq;
  int unsigned received;
  int unsigned marked;
  int unsigned overflows;
  int unsigned flushes;
  int unsigned flushes_seen;
  int          errors;
  bit          after_flush;
  bit          held_valid;
  logic [63:0] held_word;
  bit          reset_recent;

  always @(posedge clk_dsp) begin
    if (overflow_inc) begin
      overflows++;
    end
  end

  always @(posedge clk_fec) begin
    // valid holds until taken, except when a flush withdraws the word
    if (held_valid && !reset_recent && (!rd_valid || rd_word != held_word)) begin
      $error("rd_valid or rd_word changed before the transfer");
      errors++;
    end
    held_valid <= rd_valid & ~rd_ready;
    held_word  <= rd_word;

    if (rd_valid && rd_ready) begin
      logic [31:0] got;
      got = rd_word[31:0];
      received++;
      if (rd_word[62]) begin
        marked++;
      end
      if (got <= last_seq) begin
        $error("word %0d after word %0d: repeated or out of order", got, last_seq);
        errors++;
      end else if (got != last_seq + 1) begin
        // a gap needs a drop or a flush, and ends on a frame start
        if (!rd_word[61] || !(rd_word[62] || after_flush)) begin
          $error("word %0d after word %0d without a flush or drop mark (tag %b)", got, last_seq, rd_word[63:60]);
          errors++;
        end
      end
      if (after_flush) begin
        if (!rd_word[61]) begin
          $error("first word %0d after a flush is no frame start", got);
          errors++;
        end
        if (got < seq_at_reset) begin
          $error("stale word %0d after a flush that began at word %0d", got, seq_at_reset);
          errors++;
        end
        flushes_seen++;
      end
      after_flush = 1'b0;
      last_seq = got;
    end
  end

  // GATE ACTIVITY
  // Rising edges of every gated clock, counted while gate_window is set.
  localparam int GATES = 6;

  logic [GATES-1:0] gated_clocks;
  logic [GATES-1:0] gated_previous = '0;
  int               gate_edges[GATES];
  bit               gate_window;
  string            gate_names[GATES] = '{"input word", "write pointer", "write tail", "output word",
                                          "read pointer", "read tail"};

  assign gated_clocks = {u_dut.in_word_clk, u_dut.wptr_clk, u_dut.wr_tail_clk, u_dut.out_word_clk,
                         u_dut.rptr_clk, u_dut.rd_tail_clk};

  always @(gated_clocks) begin
    for (int i = 0; i < GATES; i++) begin
      if (gate_window && gated_previous[i] === 1'b0 && gated_clocks[i] === 1'b1) begin
        gate_edges[i]++;
      end
    end
    gated_previous = gated_clocks;
  end

  task automatic count_gate_edges(input realtime window);
    foreach (gate_edges[i]) begin
      gate_edges[i] = 0;
    end
    gate_window = 1'b1;
    #(window);
    gate_window = 1'b0;
  endtask

  function automatic int edges_of(input string name);
    for (int i = 0; i < GATES; i++) begin
      if (gate_names[i] == name) begin
        return gate_edges[GATES - 1 - i];
      end
    end
    return -1;
  endfunction

  // RESETS
  // Words may still pass for three clk_fec cycles after the reset falls,
  // until the flush request has crossed its synchronizer.
  task automatic pulse_reset(input realtime width);
    seq_at_reset = seq;
    reset_recent = 1'b1;
    rst_n = 1'b0;
    fork
      #(40.0) after_flush = 1'b1;
      #(width) rst_n = 1'b1;
    join
    flushes++;
    #(400.0);
    reset_recent = 1'b0;
  endtask

  initial begin
    #(100.0);
    rst_n = 1'b1;

    // steady traffic
    #(20_000.0);

    // overflow: the reader stalls
    ready_percent = 0;
    #(25_000.0);
    ready_percent = 60;
    #(40_000.0);

    // flushes, short and long, at assorted phases
    for (int n = 0; n < 12; n++) begin
      #(3_000.0 + 137.3 * n);
      pulse_reset((n % 3 == 0) ? 200.0 : 1.0);
    end
    #(20_000.0);

    // flush in the middle of an overflow
    ready_percent = 0;
    #(25_000.0);
    pulse_reset(1.0);
    ready_percent = 100;
    #(20_000.0);

    stop_source = 1'b1;
    #(20_000.0);

    // no traffic: every gate stays shut
    count_gate_edges(5_000.0);
    foreach (gate_names[i]) begin
      if (edges_of(gate_names[i]) != 0) begin
        $error("%s gate opened %0d times without traffic", gate_names[i], edges_of(gate_names[i]));
        errors++;
      end
    end

    // flush without traffic: only the flush opens the pointer and tail gates
    if (u_dut.wptr_bin == 10'd0 || u_dut.rptr_bin == 10'd0) begin
      $error("pointers already zero before the idle flush");
      errors++;
    end
    fork
      begin
        rst_n = 1'b0;
        #(1.0);
        rst_n = 1'b1;
      end
      count_gate_edges(400.0);
    join
    if (u_dut.wptr_bin != 10'd0 || u_dut.wptr_gray != 10'd0 || u_dut.rptr_bin != 10'd0 || u_dut.rptr_gray != 10'd0) begin
      $error("pointers not cleared by a flush without traffic");
      errors++;
    end
    if (u_dut.wr_tail != 3'd0 || u_dut.rd_tail != 3'd0 || u_dut.wr_flush || u_dut.rd_flush) begin
      $error("flush did not end");
      errors++;
    end
    if (edges_of("input word") != 0 || edges_of("output word") != 0) begin
      $error("word registers loaded in a flush without traffic");
      errors++;
    end
    // the request stays for one edge after the pin, then seven tail cycles
    if (edges_of("write tail") != 8 || edges_of("read tail") != 8) begin
      $error("tail gates opened %0d and %0d times in a flush, not 8", edges_of("write tail"), edges_of("read tail"));
      errors++;
    end
    $display("flush without traffic: pointer gates opened %0d (write) and %0d (read) times",
             edges_of("write pointer"), edges_of("read pointer"));

    if (overflows == 0 || marked == 0) begin
      $error("overflow was never exercised (%0d events, %0d marked words)", overflows, marked);
      errors++;
    end
    if (marked > overflows) begin
      $error("%0d marked words for %0d overflow events", marked, overflows);
      errors++;
    end
    if (flushes_seen != flushes) begin
      $error("%0d flushes but %0d restarts seen at the reader", flushes, flushes_seen);
      errors++;
    end
    // Traffic after the last flush never overflows, so the reader must end on the last word sent.
    if (last_seq != seq - 1) begin
      $error("reader stopped at word %0d of %0d", last_seq, seq - 1);
      errors++;
    end
    $display("received %0d words, %0d overflow events, %0d marked, %0d flushes", received, overflows, marked, flushes);
    if (errors == 0) begin
      $display("XFIFO PASS");
    end else begin
      $error("XFIFO FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
