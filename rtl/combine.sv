// Combiner: adds the two staged copies, depunctures and sends trellis steps to the decoder.
module combine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [5:0]  cfg_punct,
  input  logic        decode_start,
  input  logic        decode_use_a,
  input  logic        decode_use_b,
  input  logic [14:0] stage_written_a,
  input  logic [14:0] stage_written_b,
  output logic [14:0] stage_freed,
  output logic        stage_rd_req,
  output logic [8:0]  stage_rd_addr,
  input  logic        stage_rd_grant,
  input  logic [63:0] stage_rdata,
  output logic        bm_valid,
  output logic [14:0] bm_soft,
  output logic        bm_first,
  output logic        bm_last,
  input  logic        bm_ready,

  // self-test of the staging macro
  input  logic        bist_capture,
  input  logic        bist_compare,
  input  logic [1:0]  bist_expect,
  output logic        bist_fail
);

  localparam int WRAP = 64;
  localparam int STEPS = 146176;
  localparam int SENT_STEPS = STEPS + 2 * WRAP;
  localparam int STREAM_WORDS = (STEPS * 5 / 2 + WRAP * 5) / 16;

  typedef enum logic [1:0] {
    F_IDLE,
    F_READ_A,
    F_READ_B,
    F_WAIT
  } fetch_state_t;

  logic        active;
  logic        use_a;
  logic        use_b;
  logic [5:0]  keep;
  logic [2:0]  offset [6];

  // FETCH
  fetch_state_t fetch_state;
  logic [14:0] fetch_index;
  logic        available;
  logic        tag1_valid;
  logic        tag1_first;
  logic        tag1_last;
  logic        tag2_valid;
  logic        tag2_first;
  logic        tag2_last;
  logic [63:0] stage_q;
  logic [4:0]  next_sum [16];
  logic [4:0]  cur_sum [16];
  logic        next_valid;
  logic        cur_valid;
  logic        busy_load;
  logic        busy_clk;
  logic        stage_clk;

  assign stage_freed = fetch_index;
  assign available = (fetch_index != 15'(STREAM_WORDS))
                     && (!use_a || stage_written_a > fetch_index)
                     && (!use_b || stage_written_b > fetch_index);
  assign stage_rd_req = (fetch_state == F_READ_A) || (fetch_state == F_READ_B);
  assign stage_rd_addr = {fetch_state == F_READ_B, fetch_index[7:0]};

  // The fetch, the read tags and the window flags move from the decode start
  // until the last step has left and the last fetch has landed.
  assign busy_load = decode_start || active || (fetch_state != F_IDLE) || tag1_valid || tag2_valid
                     || bm_valid || (next_valid && !cur_valid);

  clock_gate u_busy_gate (
    .clk         (clk),
    .enable      (busy_load),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gclk        (busy_clk)
  );

  always_ff @(posedge busy_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_state <= F_IDLE;
      fetch_index <= 15'd0;
      tag1_valid <= 1'b0;
      tag1_first <= 1'b0;
      tag1_last <= 1'b0;
      tag2_valid <= 1'b0;
      tag2_first <= 1'b0;
      tag2_last <= 1'b0;
    end else begin
      tag1_valid <= 1'b0;
      tag2_valid <= tag1_valid;
      tag2_first <= tag1_first;
      tag2_last <= tag1_last;
      if (decode_start) begin
        fetch_state <= F_IDLE;
        fetch_index <= 15'd0;
      end else begin
        case (fetch_state)
          F_IDLE: begin
            if (active && !next_valid && available) begin
              if (use_a || use_b) begin
                fetch_state <= use_a ? F_READ_A : F_READ_B;
              end else begin
                fetch_index <= fetch_index + 15'd1;
              end
            end
          end

          F_READ_A: begin
            if (stage_rd_grant) begin
              tag1_valid <= 1'b1;
              tag1_first <= 1'b1;
              tag1_last <= !use_b;
              fetch_state <= use_b ? F_READ_B : F_WAIT;
              if (!use_b) begin
                fetch_index <= fetch_index + 15'd1;
              end
            end
          end

          F_READ_B: begin
            if (stage_rd_grant) begin
              tag1_valid <= 1'b1;
              tag1_first <= !use_a;
              tag1_last <= 1'b1;
              fetch_state <= F_WAIT;
              fetch_index <= fetch_index + 15'd1;
            end
          end

          F_WAIT: begin
            if (tag2_valid && tag2_last) begin
              fetch_state <= F_IDLE;
            end
          end

          default: fetch_state <= F_IDLE;
        endcase
      end
    end
  end

  // Staging read data is registered with no logic in front, as the macro timing requires.
  // The gate opens only in the cycle after a granted read.
  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (tag1_valid | bist_capture),
    .test_enable (scan_en),
    .reset_n     (1'b1),
    .gclk        (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_q <= stage_rdata;
  end

  mbist_compare #(.WIDTH(64)) u_compare (
    .data        (stage_q),
    .compare     (bist_compare),
    .expect_bits (bist_expect),
    .fail        (bist_fail)
  );

  // STEP SELECTION
  logic        half;                       // second step of a pair
  logic [3:0]  pointer;                    // first sum of the pair in cur_sum
  logic [17:0] step_count;
  logic        step_ok;
  logic        load;
  logic [4:0]  window [20];
  logic [4:0]  pair_end;
  logic [4:0]  selected [3];
  logic [4:0]  index [3];
  logic [5:0]  punct_keep;
  logic [2:0]  punct_offset [6];
  logic [2:0]  rank [7];
  logic [4:0]  value [16];
  logic        config_clk;
  logic        step_load;
  logic        step_clk;
  logic        output_clk;
  logic        sum_load;
  logic        sum_clk;
  logic        window_load;
  logic        window_clk;

  // PUNCTURE PATTERN
  // Bit k keeps output k mod 3 of step k div 3 of a pair. Kept outputs take the
  // pair's five sums in order, and a sixth kept output reads as zero.
  always_comb begin
    rank[0] = 3'd0;
    for (int k = 0; k < 6; k++) begin
      punct_keep[k] = cfg_punct[k] && (rank[k] < 3'd5);
      punct_offset[k] = rank[k];
      rank[k + 1] = rank[k] + {2'd0, punct_keep[k]};
    end
  end

  always_comb begin
    for (int n = 0; n < 16; n++) begin
      window[n] = cur_sum[n];
    end
    for (int n = 0; n < 4; n++) begin
      window[16 + n] = next_sum[n];
    end
  end

  always_comb begin
    for (int g = 0; g < 3; g++) begin
      index[g] = {1'b0, pointer} + {2'b00, offset[3 * half + g]};
      selected[g] = 5'd0;
      if (keep[3 * half + g]) begin
        for (int n = 0; n < 20; n++) begin
          if (index[g] == 5'(n)) begin
            selected[g] = window[n];
          end
        end
      end
    end
  end

  // Even steps read at most two sums past the pointer, odd steps four.
  assign step_ok = active && cur_valid
                   && (next_valid || (half ? (pointer <= 4'd11) : (pointer <= 4'd13)));
  assign load = step_ok && (!bm_valid || bm_ready);
  assign pair_end = {1'b0, pointer} + 5'd5;

  // Pattern and copies, taken at the decode start
  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (decode_start),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gclk        (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      use_a <= 1'b0;
      use_b <= 1'b0;
      keep <= '0;
      for (int k = 0; k < 6; k++) begin
        offset[k] <= 3'd0;
      end
    end else begin
      use_a <= decode_use_a;
      use_b <= decode_use_b;
      keep <= punct_keep;
      for (int k = 0; k < 6; k++) begin
        offset[k] <= punct_offset[k];
      end
    end
  end

  // Step position
  assign step_load = decode_start || load;

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step_load),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gclk        (step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      half <= 1'b0;
      pointer <= 4'd0;
      step_count <= 18'd0;
    end else if (decode_start) begin
      active <= 1'b1;
      half <= 1'b0;
      pointer <= 4'd0;
      step_count <= 18'd0;
    end else begin
      active <= step_count != 18'(SENT_STEPS - 1);
      half <= !half;
      step_count <= step_count + 18'd1;
      if (half) begin
        pointer <= pair_end[3:0];
      end
    end
  end

  // Window flags and step valid
  always_ff @(posedge busy_clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_valid <= 1'b0;
      next_valid <= 1'b0;
      bm_valid <= 1'b0;
    end else begin
      if (bm_valid && bm_ready) begin
        bm_valid <= 1'b0;
      end

      if (decode_start) begin
        cur_valid <= 1'b0;
        next_valid <= 1'b0;
      end else begin
        if (active && !next_valid && available && !use_a && !use_b && fetch_state == F_IDLE) begin
          next_valid <= 1'b1;
        end
        if (tag2_valid && tag2_last) begin
          next_valid <= 1'b1;
        end

        if (load) begin
          bm_valid <= 1'b1;
          if (half && pair_end[4]) begin
            if (next_valid) begin
              next_valid <= 1'b0;
            end else begin
              cur_valid <= 1'b0;
            end
          end
        end else if (!cur_valid && next_valid) begin
          cur_valid <= 1'b1;
          next_valid <= 1'b0;
        end
      end
    end
  end

  // Step output
  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gclk        (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      bm_first <= 1'b0;
      bm_last <= 1'b0;
    end else begin
      bm_first <= (step_count == 18'd0);
      bm_last <= (step_count == 18'(SENT_STEPS - 1));
    end
  end

  always_ff @(posedge output_clk) begin
    bm_soft <= {selected[2], selected[1], selected[0]};
  end

  // SUM AND WINDOW REGISTERS
  // A stored -8 is read as -7 so that every sum stays within -14..+14.
  always_comb begin
    for (int n = 0; n < 16; n++) begin
      if (stage_q[4 * n +: 4] == 4'b1000) begin
        value[n] = 5'b11001;
      end else begin
        value[n] = {stage_q[4 * n + 3], stage_q[4 * n +: 4]};
      end
    end
  end

  // With no copy in use nothing is fetched, so the clear at the decode start
  // keeps the sums at zero for the whole decode.
  assign sum_load = tag2_valid || decode_start;
  assign window_load = next_valid && (load ? (half && pair_end[4]) : !cur_valid);

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_load),
    .test_enable (scan_en),
    .reset_n     (1'b1),
    .gclk        (sum_clk)
  );

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_load),
    .test_enable (scan_en),
    .reset_n     (1'b1),
    .gclk        (window_clk)
  );

  always_ff @(posedge sum_clk) begin
    for (int n = 0; n < 16; n++) begin
      if (!tag2_valid) begin
        next_sum[n] <= 5'd0;
      end else if (tag2_first) begin
        next_sum[n] <= value[n];
      end else begin
        next_sum[n] <= next_sum[n] + value[n];
      end
    end
  end

  always_ff @(posedge window_clk) begin
    for (int n = 0; n < 16; n++) begin
      cur_sum[n] <= next_sum[n];
    end
  end

endmodule
