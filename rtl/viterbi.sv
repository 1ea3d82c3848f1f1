// Tail-biting Viterbi decoder for the K = 7 rate 1/3 mother code.
module viterbi #(
  parameter int ACS_UNITS = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        bm_valid,
  input  logic [14:0] bm_soft,
  input  logic        bm_first,
  input  logic        bm_last,
  output logic        bm_ready,
  output logic        bit_valid,
  output logic        bit_value,
  output logic        bit_last,
  input  logic        bit_ready,
  output logic        busy,

  // self-test of the decision memory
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

  localparam int WRAP = 64;             // steps sent again on each side of a frame
  localparam int METRIC_BITS = 9;

  // BRANCH METRICS
  logic        step_valid;
  logic [47:0] step_branch;
  logic [55:0] step_difference;
  logic        step_first;
  logic        step_last;
  logic        step_take;
  logic        holding;

  viterbi_branch_metric u_branch (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .bm_valid       (bm_valid),
    .bm_soft        (bm_soft),
    .bm_first       (bm_first),
    .bm_last        (bm_last),
    .bm_ready       (bm_ready),
    .step_valid     (step_valid),
    .step_branch    (step_branch),
    .step_difference(step_difference),
    .step_first     (step_first),
    .step_last      (step_last),
    .step_take      (step_take),
    .holding        (holding)
  );

  // FRAME CONTROL
  // A frame runs from the step marked first to the acceptance of its last
  // decoded bit. Steps arriving outside a frame are dropped, and a new first
  // step waits until the previous frame has left.
  logic frame_active;
  logic steps_done;
  logic metrics_clear;
  logic array_ready;
  logic step_done;
  logic word_valid;
  logic word_last;
  logic word_taken;
  logic word_free;
  logic advance;
  logic drop;
  logic frame_start;
  logic frame_end;

  assign word_free = ~word_valid | word_taken;
  assign advance = step_valid & array_ready & word_free & (frame_active ? ~steps_done : step_first);
  assign drop = step_valid & ~step_first & (~frame_active | steps_done);
  assign step_take = step_done | drop;
  assign frame_start = advance & ~frame_active;
  assign frame_end = bit_valid & bit_ready & bit_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      steps_done <= 1'b0;
    end else if (frame_start) begin
      frame_active <= 1'b1;
      steps_done <= 1'b0;
    end else begin
      if (frame_end) begin
        frame_active <= 1'b0;
      end
      if (step_done & step_last) begin
        steps_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_last <= 1'b0;
    end else if (step_done) begin
      word_valid <= 1'b1;
      word_last <= step_last;
    end else if (word_taken) begin
      word_valid <= 1'b0;
    end
  end

  // ADD-COMPARE-SELECT
  // The metrics clear while the last decision word of a frame waits to be
  // written, once rather than for the whole idle time, so that the array's
  // gates stay closed between frames.
  logic [63:0] decision_word;

  assign metrics_clear = word_valid & word_last;

  viterbi_pm_array #(
    .ACS_UNITS  (ACS_UNITS),
    .METRIC_BITS(METRIC_BITS)
  ) u_array (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .clear            (metrics_clear),
    .advance          (advance),
    .branch           (step_branch),
    .branch_difference(step_difference),
    .ready            (array_ready),
    .step_done        (step_done),
    .decision_word    (decision_word)
  );

  // TRACEBACK
  logic reorder_idle;
  logic fill_valid;
  logic fill_bit;
  logic fill_end;
  logic fill_final;

  viterbi_traceback #(
    .WRAP(WRAP)
  ) u_traceback (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .frame_start (frame_start),
    .word_valid  (word_valid),
    .word        (decision_word),
    .word_last   (word_last),
    .word_taken  (word_taken),
    .reorder_idle(reorder_idle),
    .fill_valid  (fill_valid),
    .fill_bit    (fill_bit),
    .fill_end    (fill_end),
    .fill_final  (fill_final),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_mask   (bist_mask),
    .bist_capture(bist_capture),
    .bist_compare(bist_compare),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail)
  );

  // OUTPUT ORDER
  viterbi_reorder u_reorder (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .fill_valid(fill_valid),
    .fill_bit  (fill_bit),
    .fill_end  (fill_end),
    .fill_final(fill_final),
    .idle      (reorder_idle),
    .bit_valid (bit_valid),
    .bit_value (bit_value),
    .bit_last  (bit_last),
    .bit_ready (bit_ready)
  );

  assign busy = frame_active | holding;

endmodule
