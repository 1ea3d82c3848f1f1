// Unit testbench of chest against the model's FIFO words.
module chest_tb;

  localparam int MAX_SYMBOLS = 16;
  localparam int POINTS      = 2048;
  localparam int ROW_WORDS   = 48;
  localparam int REQUESTS    = 421;
  localparam int CYCLE_LIMIT = 1500;
  localparam int QUEUE_DEPTH = 64;
  localparam int GATES       = 27;
  localparam int IDLE_CYCLES = 400;
  localparam int FRAME_CASES = 5;
  localparam int FRAME_GAP   = 16;

  logic        clk;
  logic        rst_n;
  logic [3:0]  cfg_soft_shift;
  logic [1:0]  cfg_smooth;
  logic        bins_valid;
  logic        bins_frame_start;
  logic [8:0]  bins_row;
  logic        bin_rd_en;
  logic [10:0] bin_rd_index;
  logic        bin_rd_valid;
  logic [31:0] bin_rd_data;
  logic        bins_release;
  logic        sb_valid;
  logic [63:0] sb_word;

  logic [63:0] plan [MAX_SYMBOLS + 1];
  logic [31:0] symbol_bins [MAX_SYMBOLS * POINTS];
  logic [63:0] words [MAX_SYMBOLS * ROW_WORDS];

  int cycle;
  int symbol;
  int errors;
  int word_index;
  int symbol_words;
  int symbol_requests;
  int symbol_start;
  int worst_cycles;
  int jitter;
  int latency;
  int releases;
  bit cut;

  // Frame tag cases: the tag at the start, inverted after the start, started without a gap
  bit case_frame [FRAME_CASES] = '{1'b1, 1'b0, 1'b1, 1'b0, 1'b1};
  bit case_inverted [FRAME_CASES] = '{1'b0, 1'b0, 1'b0, 1'b1, 1'b1};
  bit case_follows [FRAME_CASES] = '{1'b0, 1'b1, 1'b1, 1'b0, 1'b0};
  bit directed;
  int frame_case;
  bit start_frame;                          // bins_frame_start at the symbol start
  bit next_ready;                           // the next symbol is waiting at the release
  bit next_frame;

  int queue_index [QUEUE_DEPTH];
  int queue_due [QUEUE_DEPTH];
  int queue_head;
  int queue_tail;
  int last_due;

  bit idle_window;
  int idle_cycles;
  int restarts;
  bit started;
  logic [GATES-1:0] gated_clock;
  int gate_edges [GATES];
  int idle_edges [GATES];
  string gate_name [GATES] = '{
    "sequence", "settings", "write_address", "estimate",
    "reader requests", "reader credits", "reader index",
    "buffer entry 0", "buffer entry 1", "buffer entry 2", "buffer entry 3", "buffer pointers",
    "cmul operands", "cmul factors", "cmul products", "cmul sum",
    "interp bounds", "interp weight", "interp slope",
    "smoother first", "smoother second", "smoother error", "smoother updated",
    "quant soft bit", "packer shifter", "packer count", "packer tag"
  };

  chest dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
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
    .quiet            (),
    .forget           (1'b0),
    .bist_en          (1'b0),
    .bist_men         (1'b0),
    .bist_wen         (1'b0),
    .bist_ren         (1'b0),
    .bist_addr        (6'd0),
    .bist_data        (2'd0),
    .bist_mask        (2'd0),
    .bist_capture     (1'b0),
    .bist_compare     (1'b0),
    .bist_expect      (2'd0),
    .bist_fail        ()
  );

  // CLOCK
  initial begin
    clk = 1'b0;
    forever #4 clk = !clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // SYMBOL BUFFER READ PORT
  // Requests return in order after a fixed latency plus an optional random delay.
  always @(posedge clk) begin
    bin_rd_valid <= 1'b0;
    if (!rst_n) begin
      queue_head <= 0;
      queue_tail <= 0;
    end else begin
      if (bin_rd_en) begin
        if (!bins_valid) begin
          $error("read request without a symbol at cycle %0d", cycle);
          errors++;
        end
        queue_index[queue_tail % QUEUE_DEPTH] = int'(bin_rd_index);
        last_due = (cycle + latency > last_due) ? cycle + latency : last_due;
        if (jitter != 0) begin
          last_due = last_due + ($urandom % (jitter + 1));
        end
        queue_due[queue_tail % QUEUE_DEPTH] = last_due;
        last_due = last_due + 1;
        queue_tail <= queue_tail + 1;
        symbol_requests++;
      end
      if (queue_head != queue_tail && queue_due[queue_head % QUEUE_DEPTH] <= cycle) begin
        bin_rd_valid <= 1'b1;
        bin_rd_data <= symbol_bins[symbol * POINTS + queue_index[queue_head % QUEUE_DEPTH]];
        queue_head <= queue_head + 1;
      end
    end
  end

  // RELEASE
  always @(posedge clk) begin
    if (bins_release) begin
      releases++;
      if (!bins_valid) begin
        $error("release without a symbol at cycle %0d", cycle);
        errors++;
      end
      if (symbol_requests != REQUESTS || queue_head != queue_tail) begin
        $error("release after %0d requests with %0d outstanding", symbol_requests,
               queue_tail - queue_head);
        errors++;
      end

      // A waiting symbol keeps bins_valid high and shows its own tag from the next cycle on,
      // as the symbol buffer does when it moves its out pointer.
      if (next_ready) begin
        if (symbol_words >= ROW_WORDS) begin
          $error("frame case %0d: release after the last word", frame_case);
          errors++;
        end
        bins_frame_start <= next_frame;
        symbol_requests = 0;
      end else begin
        bins_valid <= 1'b0;
      end
    end
  end

  // FIFO WORDS
  always @(posedge clk) begin
    if (rst_n && sb_valid && cut) begin
      symbol_words++;
    end else if (rst_n && sb_valid && directed) begin
      if (sb_word[63:60] !== {2'b00, start_frame && (symbol_words == 0), symbol_words == 0}) begin
        $error("frame case %0d word %0d: tag %b, expected %b with frame tag %b from the start",
               frame_case, symbol_words, sb_word[63:60],
               {2'b00, start_frame && (symbol_words == 0), symbol_words == 0}, start_frame);
        errors++;
      end
      symbol_words++;
    end else if (rst_n && sb_valid) begin
      if (sb_word !== words[word_index]) begin
        $error("symbol %0d word %0d: got %016x, expected %016x", symbol, symbol_words,
               sb_word, words[word_index]);
        errors++;
      end
      word_index++;
      symbol_words++;
    end
  end

  // ESTIMATE MEMORY PORT
  always @(posedge clk) begin
    if (rst_n && dut.read_en && dut.write_en) begin
      $error("estimate memory read and write in one cycle at %0d", cycle);
      errors++;
    end
  end

  // ESTIMATE MACRO ENABLES
  // Each enable of the macro is asserted only in a cycle with a read or a write.
  always @(posedge clk) begin
    if (rst_n) begin
      if (dut.u_estimates.u_macro.A_MEN !== (dut.read_en || dut.write_en)
          || dut.u_estimates.u_macro.A_WEN !== dut.write_en
          || dut.u_estimates.u_macro.A_REN !== dut.read_en) begin
        $error("estimate macro enables MEN %b WEN %b REN %b with read %b write %b at cycle %0d",
               dut.u_estimates.u_macro.A_MEN, dut.u_estimates.u_macro.A_WEN,
               dut.u_estimates.u_macro.A_REN, dut.read_en, dut.write_en, cycle);
        errors++;
      end
    end
  end

  // GATED CLOCKS
  // Every edge of a gated clock is counted, and an edge inside an idle window is an error.
  assign gated_clock = {
    dut.u_packer.tag_clk, dut.u_packer.count_clk, dut.u_packer.shifter_clk, dut.u_quant.soft_bit_clk,
    dut.u_smoother.updated_clk, dut.u_smoother.error_clk, dut.u_smoother.second_clk,
    dut.u_smoother.first_clk,
    dut.u_interp.slope_clk, dut.u_interp.weight_clk, dut.u_interp.bounds_clk,
    dut.u_cmul.sum_clk, dut.u_cmul.products_clk, dut.u_cmul.factors_clk, dut.u_cmul.operands_clk,
    dut.u_buffer.pointers_clk, dut.u_buffer.entry_clk[3], dut.u_buffer.entry_clk[2],
    dut.u_buffer.entry_clk[1], dut.u_buffer.entry_clk[0],
    dut.u_reader.index_clk, dut.u_reader.credits_clk, dut.u_reader.requests_clk,
    dut.estimate_clk, dut.write_address_clk, dut.settings_clk, dut.sequence_clk
  };

  for (genvar g = 0; g < GATES; g++) begin : g_edges
    always @(posedge gated_clock[g]) begin
      gate_edges[g]++;
      if (idle_window) begin
        idle_edges[g]++;
      end
    end
  end

  always @(posedge clk) begin
    if (idle_window) begin
      idle_cycles++;
    end
  end

  // RESTART
  // A symbol start clears the request counters, the write address and the packer's counts
  // and takes the settings, with no request, write or soft bit in that cycle. Start is
  // sampled in mid-cycle and the registers are checked half a cycle after its edge.
  always @(negedge clk) begin
    if (rst_n && started) begin
      restarts++;
      if (!dut.u_reader.active || dut.u_reader.count != 0 || dut.u_reader.next_index != 11'd1502
          || dut.write_reference != 0 || dut.u_packer.soft_count != 0 || dut.u_packer.word_count != 0
          || dut.u_packer.frame !== bins_frame_start || dut.soft_shift !== cfg_soft_shift
          || dut.smooth !== cfg_smooth) begin
        $error("restart at cycle %0d: requests %b %0d %0d, write address %0d, packer %0d %0d %b",
               cycle, dut.u_reader.active, dut.u_reader.count, dut.u_reader.next_index,
               dut.write_reference, dut.u_packer.soft_count, dut.u_packer.word_count,
               dut.u_packer.frame);
        errors++;
      end
    end
    started = rst_n && dut.start;
  end

  // SEQUENCE
  initial begin
    int count;
    int gap;
    int abort;
    int elapsed;

    errors = 0;
    directed = 1'b0;
    next_ready = 1'b0;
    next_frame = 1'b0;
    idle_window = 1'b0;
    idle_cycles = 0;
    restarts = 0;
    for (int g = 0; g < GATES; g++) begin
      gate_edges[g] = 0;
      idle_edges[g] = 0;
    end
    word_index = 0;
    worst_cycles = 0;
    releases = 0;
    last_due = 0;
    cycle = 0;
    latency = 4;
    jitter = 0;
    void'($value$plusargs("latency=%d", latency));
    void'($value$plusargs("jitter=%d", jitter));
    $readmemh("chest_plan.hex", plan);
    $readmemh("chest_bins.hex", symbol_bins);
    $readmemh("chest_words.hex", words);
    count = int'(plan[0]);

    // The reset falls after time 0, so that a two-state simulator sees its edge too.
    rst_n = 1'b1;
    bins_valid = 1'b0;
    bins_frame_start = 1'b0;
    bins_row = '0;
    cfg_soft_shift = '0;
    cfg_smooth = '0;
    symbol = 0;
    #1 rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;

    for (int s = 0; s < count; s++) begin
      gap = int'(plan[s + 1][63:48]);
      abort = int'(plan[s + 1][47:32]);
      // The gap before each symbol is an idle window.
      idle_window <= 1'b1;
      repeat (gap) @(posedge clk);
      idle_window <= 1'b0;
      symbol = s;
      symbol_words = 0;
      symbol_requests = 0;
      releases = 0;
      cut = (abort != 0);
      cfg_soft_shift <= plan[s + 1][3:0];
      cfg_smooth <= plan[s + 1][5:4];
      bins_frame_start <= plan[s + 1][8];
      bins_row <= plan[s + 1][24:16];
      bins_valid <= 1'b1;
      @(posedge clk);
      symbol_start = cycle;

      if (abort != 0) begin
        repeat (abort) @(posedge clk);
        rst_n <= 1'b0;
        bins_valid <= 1'b0;
        repeat (2) @(posedge clk);
        #1 rst_n = 1'b1;
        $display("symbol %0d cut by reset after %0d cycles with %0d words out", s, abort,
                 symbol_words);
        repeat (2) @(posedge clk);
        continue;
      end

      while (symbol_words < ROW_WORDS && cycle - symbol_start < 4 * CYCLE_LIMIT) begin
        @(posedge clk);
      end
      elapsed = cycle - symbol_start;
      if (symbol_words != ROW_WORDS) begin
        $error("symbol %0d gave %0d words", s, symbol_words);
        errors++;
      end
      if (releases != 1) begin
        $error("symbol %0d released %0d times", s, releases);
        errors++;
      end
      if (elapsed > CYCLE_LIMIT) begin
        $error("symbol %0d took %0d cycles", s, elapsed);
        errors++;
      end
      worst_cycles = (elapsed > worst_cycles) ? elapsed : worst_cycles;
      repeat (12) @(posedge clk);
      if (symbol_words != ROW_WORDS || dut.state != dut.IDLE) begin
        $error("symbol %0d did not end cleanly", s);
        errors++;
      end
    end

    // FRAME TAGS
    // Every word 0 must carry the frame tag given at its symbol's start. In the first three
    // cases each next symbol waits at the release, so its tag arrives while the last word is
    // still packed and it starts without a gap. The last two invert the tag after the start,
    // which the symbol buffer never does, because the estimator takes it at the start as it
    // takes the settings.
    directed = 1'b1;
    cut = 1'b0;
    symbol = 0;
    for (int c = 0; c < FRAME_CASES; c++) begin
      if (!case_follows[c]) begin
        idle_window <= 1'b1;
        repeat (FRAME_GAP) @(posedge clk);
        idle_window <= 1'b0;
        symbol_requests = 0;
        bins_frame_start <= case_frame[c];
        bins_valid <= 1'b1;
      end
      frame_case = c;
      start_frame = case_frame[c];
      symbol_words = 0;
      releases = 0;
      next_ready = (c + 1 < FRAME_CASES) && case_follows[c + 1];
      next_frame = (c + 1 < FRAME_CASES) && case_frame[c + 1];
      @(posedge clk);
      symbol_start = cycle;

      if (case_inverted[c]) begin
        repeat (2) @(posedge clk);
        bins_frame_start <= !case_frame[c];
      end

      while (symbol_words < ROW_WORDS && cycle - symbol_start < 4 * CYCLE_LIMIT) begin
        @(posedge clk);
      end
      if (symbol_words != ROW_WORDS || releases != 1) begin
        $error("frame case %0d gave %0d words and %0d releases", c, symbol_words, releases);
        errors++;
      end
      if (!next_ready) begin
        repeat (12) @(posedge clk);
        if (symbol_words != ROW_WORDS || dut.state != dut.IDLE) begin
          $error("frame case %0d did not end cleanly", c);
          errors++;
        end
      end
    end
    directed = 1'b0;

    // A long idle stretch, as between the symbols at the real sample rate
    idle_window <= 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);
    idle_window <= 1'b0;
    @(posedge clk);

    for (int g = 0; g < GATES; g++) begin
      if (idle_edges[g] != 0) begin
        $error("gate %s opened %0d times in %0d idle cycles", gate_name[g], idle_edges[g],
               idle_cycles);
        errors++;
      end
      if (gate_edges[g] == 0) begin
        $error("gate %s never opened", gate_name[g]);
        errors++;
      end
    end
    if (restarts != count + FRAME_CASES) begin
      $error("%0d restarts checked for %0d symbols", restarts, count + FRAME_CASES);
      errors++;
    end

    $display("FIGURE chest_symbol_cycles %0d", worst_cycles);
    $display("FIGURE chest_idle_cycles %0d", idle_cycles);
    if (errors == 0 && word_index > 0) begin
      $display("PASS chest_tb %0d symbols, %0d words, %0d frame tag cases", count, word_index,
               FRAME_CASES);
    end else begin
      $error("FAIL chest_tb %0d errors", errors);
    end
    $finish;
  end

endmodule
