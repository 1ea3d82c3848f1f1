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
    .bm_valid (bm_valid),
    .bm_soft  (bm_soft),
    .bm_first (bm_first),
    .bm_last  (bm_last),
    .bm_ready (bm_ready),
    .bit_valid(bit_valid),
    .bit_value(bit_value),
    .bit_last (bit_last),
    .bit_ready(bit_ready),
    .busy     (busy)
  );

  outstream u_outstream (
    .clk        (clk),
    .rst_n      (rst_n),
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

  initial begin
    string steps_file;
    string words_file;
    int    handle;
    int    value;
    int    last_flag;
    int    word;
    if (!$value$plusargs("steps=%s", steps_file) || !$value$plusargs("words=%s", words_file)) begin
      $fatal(1, "usage: +steps=FILE +words=FILE [+gap=PERCENT] [+stall=PERCENT]");
    end
    if (!$value$plusargs("gap=%d", input_gap)) begin
      input_gap = 0;
    end
    if (!$value$plusargs("stall=%d", output_stall)) begin
      output_stall = 0;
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
        if (next_step < step_count && $urandom_range(99) >= input_gap) begin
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

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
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

  always_ff @(posedge clk) begin
    previous_valid <= dec_valid;
    previous_ready <= dec_ready;
    previous_word <= {dec_last, dec_data};
    if (rst_n && previous_valid && !previous_ready) begin
      assert (dec_valid && {dec_last, dec_data} == previous_word)
        else $error("dec_valid dropped or its word changed before it was taken");
    end
  end

  // SEQUENCE
  initial begin
    int limit;
    rst_n = 1'b0;
    fec_open = 1'b0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (50) @(posedge clk);
    fec_open = 1'b1;
    limit = 6 * step_count + 20000;
    while (received < word_count && cycle < limit) begin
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
    $display("PASS: %0d words in %0d frames match the model (ACS_UNITS = %0d)", word_count, frames, ACS_UNITS);
    $finish;
  end

endmodule
