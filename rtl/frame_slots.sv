// DRAM frame slots, complete flags, copy pairing and the decode queue.
module frame_slots (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cfg_fec_enable,
  input  logic        cfg_auto_decode,
  input  logic [2:0]  cfg_num_slots,
  input  logic [1:0]  cfg_div_delay,
  input  logic        cfg_dec_cmd_stb,
  input  logic [2:0]  cfg_dec_slot_a,
  input  logic [2:0]  cfg_dec_slot_b,
  input  logic        cfg_dec_use_b,
  output logic        event_ready,
  input  logic        frame_open,
  input  logic        frame_close,
  input  logic        close_ok,
  output logic        open_done,
  output logic        open_stored,
  output logic [2:0]  open_slot,
  input  logic [7:0]  write_outstanding,
  input  logic        write_response,
  input  logic        write_error,
  output logic        decode_start,
  output logic [2:0]  decode_slot_a,
  output logic [2:0]  decode_slot_b,
  output logic        decode_use_a,
  output logic        decode_use_b,
  input  logic        read_done,
  input  logic        dec_last_done,
  output logic        st_frame_written_inc,
  output logic        st_frame_dropped_inc,
  output logic        st_frame_decoded_inc,
  output logic [31:0] st_last_decode_cycles,
  output logic        st_dec_busy,
  output logic [6:0]  st_failed_slots,

  // self-test
  input  logic        hold,
  output logic        decode_idle
);

  localparam int SLOTS = 7;
  localparam int QUEUE_DEPTH = 8;

  typedef struct packed {
    logic       automatic_decode;          // frees its slots after the read-back
    logic       valid_a;
    logic [2:0] slot_a;
    logic       valid_b;
    logic [2:0] slot_b;
  } request_t;

  logic [SLOTS-1:0] busy;
  logic [SLOTS-1:0] complete;
  logic [SLOTS-1:0] free_mask;
  logic [SLOTS-1:0] alloc_mask;
  logic [SLOTS-1:0] eligible;
  logic             found;
  logic [2:0]       found_slot;

  logic [2:0]  cur_slot;
  logic        cur_stored;
  logic        mark_pending;
  logic        mark_complete;              // the frame behind the mark closed whole
  logic [7:0]  mark;
  logic        mark_clear;

  logic [SLOTS-1:0] failed;
  logic [7:0]       failed_any;            // slot 7 is never written
  logic             failed_load;
  logic             failed_clk;

  logic        period_started;
  logic [2:0]  phase;
  logic [2:0]  phase_next;
  logic [2:0]  finish_phase;
  logic [2:0]  last_phase;
  logic [2:0]  hist_valid;
  logic [2:0]  hist_slot [3];

  logic        finish;
  logic        finish_present;
  logic [2:0]  finish_slot;
  logic        role_alone;
  logic        role_a;
  logic [1:0]  hist_index;
  logic        pair_valid;
  request_t    pair_request;

  request_t    queue [QUEUE_DEPTH];
  logic [3:0]  queue_write;
  logic [3:0]  queue_read;
  logic        queue_full;
  logic        queue_empty;
  logic        auto_push;
  logic        auto_release;
  logic        cmd_pending;
  logic [2:0]  cmd_slot_a;
  logic [2:0]  cmd_slot_b;
  logic        cmd_use_b;
  logic        cmd_push;
  request_t    cmd_request;
  request_t    push_request;
  logic        push;

  logic        running;
  request_t    active;
  logic        read_seen;
  logic        dec_seen;
  logic [31:0] cycles;
  logic        pop;

  logic        slot_load;
  logic        slot_clk;
  logic        queue_load;
  logic        queue_clk;
  logic        request_clk;
  logic        run_load;
  logic        run_clk;
  logic        count_load;
  logic        count_clk;
  logic        result_load;
  logic        result_clk;

  // ALLOCATION
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      eligible[s] = !busy[s] && (3'(s) < cfg_num_slots);
    end
    found = 1'b0;
    found_slot = 3'd0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (eligible[s]) begin
        found = 1'b1;
        found_slot = 3'(s);
      end
    end
  end

  assign alloc_mask = (frame_open && found) ? SLOTS'(1 << found_slot) : '0;

  // FRAME END EVENTS
  assign event_ready = !mark_pending;
  assign mark_clear = mark_pending && (mark == 8'd0);

  always_comb begin
    finish = 1'b0;
    finish_present = 1'b0;
    finish_slot = cur_slot;
    if (frame_open && !found) begin
      finish = 1'b1;
    end else if (frame_close && !(close_ok && cur_stored)) begin
      finish = 1'b1;
    end else if (mark_clear && mark_complete) begin
      finish = 1'b1;
      finish_present = 1'b1;
    end
  end

  // PAIRING
  // Frame n (copy A) pairs with frame n + D (copy B) when n mod 2D < D.
  assign last_phase = {cfg_div_delay, 1'b0} - 3'd1;
  assign phase_next = (!period_started || cfg_div_delay == 2'd0 || phase >= last_phase) ? 3'd0 : phase + 3'd1;
  assign finish_phase = frame_open ? phase_next : phase;
  assign role_alone = (cfg_div_delay == 2'd0);
  assign role_a = !role_alone && (finish_phase < {1'b0, cfg_div_delay});
  assign hist_index = role_a ? finish_phase[1:0] : 2'(finish_phase - {1'b0, cfg_div_delay});

  always_comb begin
    pair_valid = 1'b0;
    pair_request = '0;
    pair_request.automatic_decode = 1'b1;
    if (finish && cfg_fec_enable && !role_a) begin
      if (role_alone) begin
        pair_valid = finish_present;
        pair_request.valid_a = finish_present;
        pair_request.slot_a = finish_slot;
      end else begin
        pair_valid = finish_present || hist_valid[hist_index];
        pair_request.valid_a = hist_valid[hist_index];
        pair_request.slot_a = hist_slot[hist_index];
        pair_request.valid_b = finish_present;
        pair_request.slot_b = finish_slot;
      end
    end
  end

  assign auto_push = pair_valid && cfg_auto_decode && !queue_full;
  assign auto_release = pair_valid && !auto_push;

  // FREE MASK
  always_comb begin
    free_mask = '0;
    if (frame_close && !close_ok && cur_stored) begin
      free_mask[cur_slot] = 1'b1;
    end
    if (finish && finish_present && !cfg_fec_enable) begin
      free_mask[finish_slot] = 1'b1;
    end
    if (finish && cfg_fec_enable && role_a) begin
      if (hist_valid[hist_index]) begin
        free_mask[hist_slot[hist_index]] = 1'b1;
      end
    end
    if (auto_release) begin
      if (pair_request.valid_a) begin
        free_mask[pair_request.slot_a] = 1'b1;
      end
      if (pair_request.valid_b) begin
        free_mask[pair_request.slot_b] = 1'b1;
      end
    end
    if (!cfg_fec_enable) begin
      for (int h = 0; h < 3; h++) begin
        if (hist_valid[h]) begin
          free_mask[hist_slot[h]] = 1'b1;
        end
      end
    end
    if (running && read_done && active.automatic_decode) begin
      if (active.valid_a) begin
        free_mask[active.slot_a] = 1'b1;
      end
      if (active.valid_b) begin
        free_mask[active.slot_b] = 1'b1;
      end
    end
  end

  // SLOT STATE
  // Slots, flags and pairing change only on a frame event, a pending mark, the
  // end of a read-back, the clearing of their own pulses, or while
  // cfg_fec_enable is low with pairing state still to clear.
  assign slot_load = frame_open || frame_close || mark_pending || read_done
                     || open_done || st_frame_written_inc || st_frame_dropped_inc
                     || (!cfg_fec_enable && (period_started || (hist_valid != 3'd0)));

  clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (slot_load),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gclk        (slot_clk)
  );

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= '0;
      complete <= '0;
      cur_slot <= 3'd0;
      cur_stored <= 1'b0;
      mark_pending <= 1'b0;
      mark_complete <= 1'b0;
      mark <= 8'd0;
      open_done <= 1'b0;
      open_stored <= 1'b0;
      open_slot <= 3'd0;
      period_started <= 1'b0;
      phase <= 3'd0;
      hist_valid <= '0;
      st_frame_written_inc <= 1'b0;
      st_frame_dropped_inc <= 1'b0;
      for (int h = 0; h < 3; h++) begin
        hist_slot[h] <= 3'd0;
      end
    end else begin
      busy <= (busy & ~free_mask) | alloc_mask;
      complete <= complete & ~free_mask & ~alloc_mask;
      open_done <= frame_open;
      st_frame_written_inc <= mark_clear && mark_complete;
      st_frame_dropped_inc <= frame_open && !found;

      if (frame_open) begin
        open_stored <= found;
        open_slot <= found_slot;
        cur_slot <= found_slot;
        cur_stored <= found;
        period_started <= 1'b1;
        phase <= phase_next;
      end

      // A cut frame waits for its responses too, so that the next frame starts
      // only when every response belongs to it.
      if (frame_close) begin
        if (cur_stored) begin
          mark_pending <= 1'b1;
          mark_complete <= close_ok;
          mark <= write_outstanding - {7'd0, write_response};
        end
        cur_stored <= 1'b0;
      end else if (mark_clear) begin
        mark_pending <= 1'b0;
        if (mark_complete) begin
          complete[cur_slot] <= 1'b1;
        end
      end else if (mark_pending && write_response) begin
        mark <= mark - 8'd1;
      end

      if (finish && cfg_fec_enable && role_a) begin
        hist_valid[hist_index] <= finish_present;
        hist_slot[hist_index] <= finish_slot;
      end else if (finish && cfg_fec_enable && !role_alone) begin
        hist_valid[hist_index] <= 1'b0;
      end

      if (!cfg_fec_enable) begin
        hist_valid <= '0;
        period_started <= 1'b0;
        phase <= 3'd0;
      end
    end
  end

  // FAILED WRITES
  // Every response belongs to cur_slot, because a frame starts only after the
  // responses of the frames before it have returned.
  assign failed_load = frame_open || write_error;

  clock_gate u_failed_gate (
    .clk         (clk),
    .enable      (failed_load),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gclk        (failed_clk)
  );

  always_ff @(posedge failed_clk or negedge rst_n) begin
    if (!rst_n) begin
      failed <= '0;
    end else begin
      if (frame_open && found) begin
        failed[found_slot] <= 1'b0;
      end
      if (write_error) begin
        failed[cur_slot] <= 1'b1;
      end
    end
  end

  assign failed_any = {1'b0, failed};
  assign st_failed_slots = failed;

  // DECODE QUEUE
  assign queue_full = (queue_write[2:0] == queue_read[2:0]) && (queue_write[3] != queue_read[3]);
  assign queue_empty = (queue_write == queue_read);
  assign cmd_push = cmd_pending && !auto_push && !queue_full;

  always_comb begin
    cmd_request = '0;
    cmd_request.valid_a = 1'b1;
    cmd_request.slot_a = cmd_slot_a;
    cmd_request.valid_b = cmd_use_b;
    cmd_request.slot_b = cmd_slot_b;
  end

  assign push = auto_push || cmd_push;
  assign push_request = auto_push ? pair_request : cmd_request;
  // A self-test holds every decode start, and the queue keeps its entries meanwhile.
  assign pop = !running && !queue_empty && !hold;
  assign decode_idle = !running && queue_empty && !cmd_pending;

  // A push needs a frame event, a pending mark or a waiting command. The push
  // itself comes from the pairing logic, too deep for a gate enable, so the
  // entries keep their own write select inside the group.
  assign queue_load = frame_open || frame_close || mark_pending || cmd_pending || cfg_dec_cmd_stb;

  clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (queue_load),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gclk        (queue_clk)
  );

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= 4'd0;
      cmd_pending <= 1'b0;
      cmd_slot_a <= 3'd0;
      cmd_slot_b <= 3'd0;
      cmd_use_b <= 1'b0;
    end else begin
      if (push) begin
        queue_write <= queue_write + 4'd1;
      end
      if (cfg_dec_cmd_stb) begin
        cmd_pending <= 1'b1;
        cmd_slot_a <= cfg_dec_slot_a;
        cmd_slot_b <= cfg_dec_slot_b;
        cmd_use_b <= cfg_dec_use_b;
      end else if (cmd_push) begin
        cmd_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge queue_clk) begin
    if (push) begin
      queue[queue_write[2:0]] <= push_request;
    end
  end

  // DECODE CONTROL
  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gclk        (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_read <= 4'd0;
      active <= '0;
      decode_slot_a <= 3'd0;
      decode_slot_b <= 3'd0;
      decode_use_a <= 1'b0;
      decode_use_b <= 1'b0;
    end else begin
      queue_read <= queue_read + 4'd1;
      active <= queue[queue_read[2:0]];
      decode_slot_a <= queue[queue_read[2:0]].slot_a;
      decode_slot_b <= queue[queue_read[2:0]].slot_b;
      decode_use_a <= queue[queue_read[2:0]].valid_a
                      && (!queue[queue_read[2:0]].automatic_decode || complete[queue[queue_read[2:0]].slot_a])
                      && !failed_any[queue[queue_read[2:0]].slot_a];
      decode_use_b <= queue[queue_read[2:0]].valid_b
                      && (!queue[queue_read[2:0]].automatic_decode || complete[queue[queue_read[2:0]].slot_b])
                      && !failed_any[queue[queue_read[2:0]].slot_b];
    end
  end

  // The decoded pulse can outlast running by a cycle.
  assign run_load = pop || running || st_frame_decoded_inc;

  clock_gate u_run_gate (
    .clk         (clk),
    .enable      (run_load),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gclk        (run_clk)
  );

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      read_seen <= 1'b0;
      dec_seen <= 1'b0;
      decode_start <= 1'b0;
      st_frame_decoded_inc <= 1'b0;
    end else begin
      decode_start <= pop;
      st_frame_decoded_inc <= running && dec_last_done;
      if (pop) begin
        running <= 1'b1;
        read_seen <= 1'b0;
        dec_seen <= 1'b0;
      end else if (running) begin
        if (read_done) begin
          read_seen <= 1'b1;
        end
        if (dec_last_done) begin
          dec_seen <= 1'b1;
        end
        if ((read_seen || read_done) && (dec_seen || dec_last_done)) begin
          running <= 1'b0;
        end
      end
    end
  end

  // Decode cycle count, restarted at 1 by the decode start
  assign count_load = pop || (running && !dec_seen);

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_load),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gclk        (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      cycles <= 32'd0;
    end else if (pop) begin
      cycles <= 32'd1;
    end else begin
      cycles <= cycles + 32'd1;
    end
  end

  assign result_load = running && dec_last_done;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gclk        (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      st_last_decode_cycles <= 32'd0;
    end else begin
      st_last_decode_cycles <= cycles;
    end
  end

  assign st_dec_busy = running;

endmodule
