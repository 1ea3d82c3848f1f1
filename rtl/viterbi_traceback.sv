// Decision store on the 256-word memory and the block traceback.
module viterbi_traceback #(
  parameter int WRAP = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        frame_start,
  input  logic        word_valid,
  input  logic [63:0] word,
  input  logic        word_last,      // decisions of the last step sent
  output logic        word_taken,
  input  logic        reorder_idle,
  output logic        fill_valid,     // one decoded bit, newest step first
  output logic        fill_bit,
  output logic        fill_end,       // last bit of the block
  output logic        fill_final,     // the block ends the frame

  // self-test
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [1:0]  bist_data,
  input  logic [1:0]  bist_mask,
  input  logic        bist_capture,
  input  logic        bist_compare,
  input  logic [1:0]  bist_expect,
  output logic        bist_fail
);

  // The convergence depth equals WRAP, so that the last traceback of a frame
  // converges over the steps sent again after it and ends on step N - 1.
  localparam int DEPTH = WRAP;
  localparam int BLOCK = 96;
  localparam int WORDS = 256;
  localparam int SPAN = DEPTH + BLOCK;

  // WRITE SIDE
  // ahead counts the steps written beyond the first step not yet decoded. The
  // memory is full at 256, because a word is free only after the traceback that
  // decodes it has read it.
  logic              [7:0] write_addr;
  logic signed       [9:0] ahead;
  logic                    last_written;
  logic                    write;

  // TRACEBACK CONTROL
  logic       [7:0] base_addr;          // first step not yet decoded
  logic             all_done;
  logic             tb_active;
  logic       [7:0] tb_addr;
  logic       [7:0] tb_count;
  logic       [7:0] tb_end;
  logic       [6:0] tb_length;
  logic             tb_final;
  logic             normal_ready;
  logic             start;
  logic       [6:0] start_length;
  logic       [7:0] start_addr;
  logic             start_final;
  logic             read;
  logic             finish;

  assign write = word_valid & (ahead < $signed(10'(WORDS)));
  assign word_taken = write;

  assign normal_ready = ahead >= $signed(10'(SPAN));
  assign start = ~tb_active & ~all_done & (normal_ready | last_written);
  assign start_length = normal_ready ? 7'(BLOCK) : 7'(ahead - 10'(DEPTH));
  assign start_addr = normal_ready ? base_addr + 8'(SPAN - 1) : write_addr - 8'd1;
  assign start_final = last_written & (~normal_ready | (ahead == 10'(SPAN)));

  // The first decoding read waits until the previous block has left the reorder buffer.
  assign read = tb_active & ~write & ((tb_count != 8'(DEPTH)) | reorder_idle);
  assign finish = read & (tb_count == tb_end);

  // CLOCK GATES
  // ahead falls only on a finish, which needs an active traceback. A frame
  // start never meets a traceback, because all_done stays set from the end of
  // the final block until the next frame starts.
  logic store_load;
  logic block_load;
  logic walk_load;
  logic store_clk;
  logic block_clk;
  logic walk_clk;
  logic setup_clk;

  assign store_load = frame_start | write | tb_active;
  assign block_load = frame_start | finish;
  assign walk_load = start | read;

  clock_gate u_store_gate (
    .clk         (clk),
    .enable      (store_load),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gclk        (store_clk)
  );

  clock_gate u_block_gate (
    .clk         (clk),
    .enable      (block_load),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gclk        (block_clk)
  );

  clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (walk_load),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gclk        (walk_clk)
  );

  clock_gate u_setup_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gclk        (setup_clk)
  );

  // WRITE SIDE REGISTERS
  always_ff @(posedge store_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_addr <= 8'd0;
      ahead <= -10'(WRAP);
      last_written <= 1'b0;
    end else if (frame_start) begin
      write_addr <= 8'd0;
      ahead <= -10'(WRAP);
      last_written <= 1'b0;
    end else begin
      write_addr <= write_addr + 8'(write);
      last_written <= last_written | (write & word_last);
      ahead <= ahead + (write ? 10'sd1 : 10'sd0) - (finish ? $signed(10'(tb_length)) : 10'sd0);
    end
  end

  // TRACEBACK REGISTERS
  always_ff @(posedge block_clk or negedge rst_n) begin
    if (!rst_n) begin
      base_addr <= 8'(WRAP);
      all_done <= 1'b1;
    end else if (frame_start) begin
      base_addr <= 8'(WRAP);
      all_done <= 1'b0;
    end else begin
      base_addr <= base_addr + 8'(tb_length);
      all_done <= tb_final;
    end
  end

  always_ff @(posedge walk_clk or negedge rst_n) begin
    if (!rst_n) begin
      tb_active <= 1'b0;
      tb_addr <= 8'd0;
      tb_count <= 8'd0;
    end else if (start) begin
      tb_active <= 1'b1;
      tb_addr <= start_addr;
      tb_count <= 8'd0;
    end else begin
      tb_active <= ~finish;
      tb_addr <= tb_addr - 8'd1;
      tb_count <= tb_count + 8'd1;
    end
  end

  always_ff @(posedge setup_clk or negedge rst_n) begin
    if (!rst_n) begin
      tb_end <= 8'd0;
      tb_length <= 7'd0;
      tb_final <= 1'b0;
    end else begin
      tb_end <= 8'(DEPTH - 1) + 8'(start_length);
      tb_length <= start_length;
      tb_final <= start_final;
    end
  end

  // DECISION MEMORY
  logic [7:0]  ram_addr;
  logic [63:0] ram_rdata;

  assign ram_addr = write ? write_addr : tb_addr;

  sram_sp_256x64 u_decisions (
    .clk  (clk),
    .en   (write | read),
    .we   (write),
    .addr (ram_addr),
    .wdata(word),
    .wmask({64{1'b1}}),
    .rdata(ram_rdata),

    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .bist_mask (bist_mask)
  );

  // READ PIPELINE
  // Stage one is the cycle in which the memory drives the word, stage two holds it.
  logic        issue_valid;
  logic        issue_first;
  logic        issue_decode;
  logic        issue_end;
  logic        issue_final;
  logic        held_valid;
  logic        held_first;
  logic        held_decode;
  logic        held_end;
  logic        held_final;
  logic [63:0] held_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      issue_valid <= read;
      held_valid <= issue_valid;
    end
  end

  // The stage registers load only behind a read, and every use of them is
  // qualified by issue_valid or held_valid.
  logic issue_clk;
  logic held_clk;

  clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (read),
    .test_enable (scan_en),
    .reset_n     (1'b1),
    .gclk        (issue_clk)
  );

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (scan_en),
    .reset_n     (1'b1),
    .gclk        (held_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_first <= tb_count == 8'd0;
    issue_decode <= tb_count >= 8'(DEPTH);
    issue_end <= finish;
    issue_final <= tb_final;
  end

  always_ff @(posedge held_clk) begin
    held_first <= issue_first;
    held_decode <= issue_decode;
    held_end <= issue_end;
    held_final <= issue_final;
  end

  // The read word has a gate of its own, which the self-test's reads open too.
  logic word_clk;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (issue_valid | bist_capture),
    .test_enable (scan_en),
    .reset_n     (1'b1),
    .gclk        (word_clk)
  );

  always_ff @(posedge word_clk) begin
    held_word <= ram_rdata;
  end

  mbist_compare #(.WIDTH(64)) u_compare (
    .data        (held_word),
    .compare     (bist_compare),
    .expect_bits (bist_expect),
    .fail        (bist_fail)
  );

  // STATE RECURSION
  // Every traceback starts from state 0. The decoded bit of a step is the
  // newest input bit of the state that the step leads into.
  logic [5:0] state;
  logic [5:0] current;
  logic       chosen;

  assign current = held_first ? 6'd0 : state;
  assign chosen = held_word[current];

  logic state_clk;

  clock_gate u_state_gate (
    .clk         (clk),
    .enable      (held_valid),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gclk        (state_clk)
  );

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= 6'd0;
    end else begin
      state <= {current[4:0], chosen};
    end
  end

  assign fill_valid = held_valid & held_decode;
  assign fill_bit = current[5];
  assign fill_end = held_valid & held_end;
  assign fill_final = held_final;

endmodule
