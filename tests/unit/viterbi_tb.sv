// Unit testbench of the decoder and the stream packer against the model's files.
module viterbi_tb;

  parameter int ACS_UNITS = 64;

  localparam int MAX_STEPS = 1 << 20;
  localparam int MAX_WORDS = 1 << 16;

  logic        clk;
  logic        rst_n;
  logic        fec_open;
  logic        bm_valid;
  logic [14:0] bm_soft;
  logic        bm_first;
  logic        bm_last;
  logic        bm_ready;
  logic        bit_valid;
  logic        bit_value;
  logic        bit_last;
  logic        bit_ready;
  logic        busy;
  logic        dec_valid;
  logic [31:0] dec_data;
  logic        dec_last;
  logic        dec_ready;

  viterbi #(
    .ACS_UNITS(ACS_UNITS)
  ) u_viterbi (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .bm_valid (bm_valid),
    .bm_soft  (bm_soft),
    .bm_first (bm_first),
    .bm_last  (bm_last),
    .bm_ready (bm_ready),
    .bit_valid(bit_valid),
    .bit_value(bit_value),
    .bit_last (bit_last),
    .bit_ready(bit_ready),
    .busy     (busy),
    .bist_en     (1'b0),
    .bist_men    (1'b0),
    .bist_wen    (1'b0),
    .bist_ren    (1'b0),
    .bist_addr   (8'd0),
    .bist_data   (2'd0),
    .bist_mask   (2'd0),
    .bist_capture(1'b0),
    .bist_compare(1'b0),
    .bist_expect (2'd0),
    .bist_fail   ()
  );

  outstream u_outstream (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .fec_open   (fec_open),
    .bit_valid  (bit_valid),
    .bit_value  (bit_value),
    .bit_last   (bit_last),
    .bit_ready  (bit_ready),
    .dec_valid_o(dec_valid),
    .dec_data_o (dec_data),
    .dec_last_o (dec_last),
    .dec_ready_i(dec_ready)
  );

  initial clk = 1'b0;
  always #4 clk = ~clk;

  // STIMULUS AND EXPECTED WORDS
  logic [16:0] steps [MAX_STEPS];
  logic [32:0] words [MAX_WORDS];
  int          step_count;
  int          word_count;
  int          input_gap;               // percent of cycles without a new step
  int          output_stall;            // percent of cycles with dec_ready low
  int          reset_at;                // cycle of a reset in mid-frame, 0 for none

  initial begin
    string steps_file;
    string words_file;
    int    handle;
    int    value;
    int    last_flag;
    int    word;
    if (!$value$plusargs("steps=%s", steps_file) || !$value$plusargs("words=%s", words_file)) begin
      $fatal(1, "usage: +steps=FILE +words=FILE [+gap=PERCENT] [+stall=PERCENT] [+reset_at=CYCLE]");
    end
    if (!$value$plusargs("gap=%d", input_gap)) begin
      input_gap = 0;
    end
    if (!$value$plusargs("stall=%d", output_stall)) begin
      output_stall = 0;
    end
    if (!$value$plusargs("reset_at=%d", reset_at)) begin
      reset_at = 0;
    end
    handle = $fopen(steps_file, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s", steps_file);
    end
    step_count = 0;
    while ($fscanf(handle, "%h\n", value) == 1) begin
      steps[step_count] = value[16:0];
      step_count++;
    end
    $fclose(handle);
    handle = $fopen(words_file, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s", words_file);
    end
    word_count = 0;
    while ($fscanf(handle, "%h %h\n", last_flag, word) == 2) begin
      words[word_count] = {last_flag[0], word};
      word_count++;
    end
    $fclose(handle);
    if (step_count == 0 || word_count == 0) begin
      $fatal(1, "empty stimulus");
    end
  end

  // DRIVERS
  logic driving = 1'b0;
  int  next_step;
  int  cycle = 0;
  int  start_cycle;
  int  end_cycle = 0;
  int  first_cycles [$];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bm_valid <= 1'b0;
      next_step <= 0;
      dec_ready <= 1'b0;
    end else begin
      if (!bm_valid || bm_ready) begin
        if (driving && next_step < step_count && $urandom_range(99) >= input_gap) begin
          bm_valid <= 1'b1;
          {bm_last, bm_first, bm_soft} <= steps[next_step];
          next_step <= next_step + 1;
        end else begin
          bm_valid <= 1'b0;
        end
      end
      dec_ready <= $urandom_range(99) >= output_stall;
    end
  end

  // CHECKER
  int received = 0;
  int mismatches = 0;
  int frames = 0;

  // A reset restarts the stimulus, so checking restarts with it.
  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      received <= 0;
      frames <= 0;
      end_cycle <= cycle + 1;
      first_cycles.delete();
    end
    if (rst_n && bm_valid && bm_ready && bm_first) begin
      first_cycles.push_back(cycle);
    end
    if (rst_n && !fec_open) begin
      assert (!bit_ready) else $error("bit_ready high while fec_open is low");
    end
    if (rst_n && dec_valid && dec_ready) begin
      if (received >= word_count) begin
        $error("word %0d beyond the expected %0d", received, word_count);
        mismatches <= mismatches + 1;
      end else if ({dec_last, dec_data} !== words[received]) begin
        if (mismatches < 10) begin
          $display("word %0d: got %0d %08x, expected %0d %08x", received, dec_last, dec_data,
                   words[received][32], words[received][31:0]);
        end
        mismatches <= mismatches + 1;
      end
      received <= received + 1;
      if (dec_last) begin
        start_cycle = first_cycles.pop_front();
        if (start_cycle < end_cycle) begin
          start_cycle = end_cycle;
        end
        $display("frame %0d decoded in %0d cycles", frames, cycle - start_cycle + 1);
        end_cycle <= cycle + 1;
        frames <= frames + 1;
      end
    end
  end

  // dec_valid holds its word until taken
  logic        previous_valid;
  logic        previous_ready;
  logic [32:0] previous_word;
  logic        previous_reset_n = 1'b0;

  always_ff @(posedge clk) begin
    previous_valid <= dec_valid;
    previous_ready <= dec_ready;
    previous_word <= {dec_last, dec_data};
    previous_reset_n <= rst_n;
    if (rst_n && previous_reset_n && previous_valid && !previous_ready) begin
      assert (dec_valid && {dec_last, dec_data} == previous_word)
        else $error("dec_valid dropped or its word changed before it was taken");
    end
  end

  // METRICS AT A FRAME START
  // The clear after each frame is not seen in the stream, because the wrap
  // of 64 steps hides the starting metrics, so it is checked here.
  int metric_errors = 0;

  always @(posedge clk) begin
    if (rst_n && u_viterbi.frame_start) begin
      for (int s = 0; s < 64; s++) begin
        if (u_viterbi.u_array.metric[s] !== '0) begin
          if (metric_errors < 10) begin
            $display("cycle %0d: metric of state %0d is %0d at a frame start", cycle, s, u_viterbi.u_array.metric[s]);
          end
          metric_errors++;
        end
      end
    end
  end

  // GATED CLOCKS
  localparam int ARRAY_GATES = ACS_UNITS == 64 ? 2 : 5;
  localparam int GATES = 13 + ARRAY_GATES;

  logic [GATES-1:0] gated_clock;
  string            gate_name [GATES];
  int               edge_count [GATES];
  int               gate_errors = 0;

  assign gated_clock[0] = u_viterbi.u_branch.head_clk;
  assign gated_clock[1] = u_viterbi.u_branch.tail_clk;
  assign gated_clock[2] = u_viterbi.u_branch.step_clk;
  assign gated_clock[3] = u_viterbi.u_traceback.store_clk;
  assign gated_clock[4] = u_viterbi.u_traceback.block_clk;
  assign gated_clock[5] = u_viterbi.u_traceback.walk_clk;
  assign gated_clock[6] = u_viterbi.u_traceback.setup_clk;
  assign gated_clock[7] = u_viterbi.u_traceback.issue_clk;
  assign gated_clock[8] = u_viterbi.u_traceback.held_clk;
  assign gated_clock[9] = u_viterbi.u_traceback.state_clk;
  assign gated_clock[10] = u_viterbi.u_reorder.buffer_clk;
  assign gated_clock[11] = u_viterbi.u_reorder.fill_clk;
  assign gated_clock[12] = u_viterbi.u_reorder.drain_clk;

  initial begin
    gate_name[0] = "head";
    gate_name[1] = "tail";
    gate_name[2] = "step";
    gate_name[3] = "store";
    gate_name[4] = "block";
    gate_name[5] = "walk";
    gate_name[6] = "setup";
    gate_name[7] = "issue";
    gate_name[8] = "held";
    gate_name[9] = "state";
    gate_name[10] = "buffer";
    gate_name[11] = "fill";
    gate_name[12] = "drain";
  end

  if (ACS_UNITS == 64) begin : g_full_clocks
    assign gated_clock[13] = u_viterbi.u_array.g_full.metric_clk;
    assign gated_clock[14] = u_viterbi.u_array.g_full.decision_clk;
    initial begin
      gate_name[13] = "metric";
      gate_name[14] = "decision";
    end
  end else begin : g_half_clocks
    assign gated_clock[13] = u_viterbi.u_array.g_half.phase_clk;
    assign gated_clock[14] = u_viterbi.u_array.g_half.metric_first_clk;
    assign gated_clock[15] = u_viterbi.u_array.g_half.metric_second_clk;
    assign gated_clock[16] = u_viterbi.u_array.g_half.first_cycle_clk;
    assign gated_clock[17] = u_viterbi.u_array.g_half.second_cycle_clk;
    initial begin
      gate_name[13] = "phase";
      gate_name[14] = "metric_first";
      gate_name[15] = "metric_second";
      gate_name[16] = "first_cycle";
      gate_name[17] = "second_cycle";
    end
  end

  // From the first reset on, no gated clock may be unknown.
  logic clocks_known = 1'b0;
  int   unknown_clocks = 0;

  for (genvar g = 0; g < GATES; g++) begin : g_edges
    int edges = 0;

    always @(posedge gated_clock[g]) begin
      edges++;
    end

    always @(gated_clock[g]) begin
      if (clocks_known && $isunknown(gated_clock[g])) begin
        $display("gate %s: clock unknown at cycle %0d", gate_name[g], cycle);
        unknown_clocks++;
      end
    end

    assign edge_count[g] = edges;
  end

  // Every gate must stay closed while the decoder has no step and no frame.
  task automatic idle_window(input int cycles, input string moment);
    int opening [GATES];
    for (int g = 0; g < GATES; g++) begin
      opening[g] = edge_count[g];
    end
    repeat (cycles) @(posedge clk);
    #1;
    for (int g = 0; g < GATES; g++) begin
      if (edge_count[g] != opening[g]) begin
        $display("gate %s: %0d clock edges in %0d idle cycles %s", gate_name[g], edge_count[g] - opening[g],
                 cycles, moment);
        gate_errors++;
      end
    end
  endtask

  // RESET IN MID-FRAME
  logic reset_done = 1'b0;

  initial begin
    @(posedge driving);
    if (reset_at > 0) begin
      while (cycle < reset_at) begin
        @(posedge clk);
      end
      #1 rst_n = 1'b0;
      fec_open = 1'b0;
      repeat (3) @(posedge clk);
      #1 rst_n = 1'b1;
      repeat (10) @(posedge clk);
      fec_open = 1'b1;
      $display("reset at cycle %0d, stimulus restarted", reset_at);
    end
    reset_done = 1'b1;
  end

  // SEQUENCE
  initial begin
    int limit;
    // The reset falls after time 0, so that a two-state simulator sees the
    // edge that resets registers whose gate stays closed.
    rst_n = 1'b1;
    fec_open = 1'b0;
    #1 rst_n = 1'b0;
    repeat (3) @(posedge clk);
    clocks_known = 1'b1;
    #1 rst_n = 1'b1;
    if (!u_viterbi.u_traceback.all_done || u_viterbi.u_traceback.ahead != -10'sd64
        || u_viterbi.u_traceback.base_addr != 8'd64) begin
      $fatal(1, "FAIL: traceback registers not at their reset values");
    end
    idle_window(40, "after reset");
    driving = 1'b1;
    repeat (10) @(posedge clk);
    fec_open = 1'b1;
    limit = 6 * step_count + 20000 + reset_at;
    while ((received < word_count || !reset_done) && cycle < limit) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    if (received != word_count) begin
      $fatal(1, "FAIL: %0d of %0d words after %0d cycles", received, word_count, cycle);
    end
    if (mismatches != 0) begin
      $fatal(1, "FAIL: %0d of %0d words differ from the model", mismatches, word_count);
    end
    if (busy) begin
      $fatal(1, "FAIL: busy still high after the last word");
    end
    idle_window(200, "after the last frame");
    if (metric_errors != 0) begin
      $fatal(1, "FAIL: %0d path metrics not cleared at a frame start", metric_errors);
    end
    if (unknown_clocks != 0) begin
      $fatal(1, "FAIL: %0d changes of a gated clock to an unknown value", unknown_clocks);
    end
    if (gate_errors != 0) begin
      $fatal(1, "FAIL: %0d gated clocks ran in an idle window", gate_errors);
    end
    $display("PASS: %0d words in %0d frames match the model, gates closed when idle (ACS_UNITS = %0d)", word_count,
             frames, ACS_UNITS);
    $finish;
  end

endmodule
