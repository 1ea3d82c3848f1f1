// Unit testbench of fec_front with an AXI4 memory model, checked against the models' vectors.
`timescale 1ns/1ps
module fec_front_tb;

  localparam logic [31:0] DRAM_BASE = 32'h4000_0000;
  localparam int SLOT_BYTES = 32'h6_0000;
  localparam int CODED = 365440;
  localparam int SENT_STEPS = 146304;
  localparam int FRAME_WORDS = 24576;
  localparam int CYCLE_LIMIT = 4_000_000;
  localparam int STREAM_BITS = 518;
  localparam int STREAM_WORDS = 20;

  logic clk = 1'b0;
  always #4.35 clk = ~clk;

  // RESET
  // A reset asserts at a falling clock edge, away from the rising edge, and releases on a rising edge.
  logic next_reset = 1'b1;
  logic reset_request = 1'b0;
  logic reset_released = 1'b1;
  logic rst_n;

  always @(negedge clk) begin
    reset_request <= next_reset;
  end

  always @(posedge clk) begin
    reset_released <= !next_reset;
  end

  assign rst_n = reset_released && !reset_request;

  // SETTINGS
  // The sequence writes the next_ values, and the settings take them on a clock edge, as the
  // settings registers do. Their ports close with the reset.
  logic        next_fec_open = 1'b0;
  logic        next_fec_enable = 1'b1;
  logic        next_auto_decode = 1'b1;
  logic [2:0]  next_num_slots = 3'd3;
  logic [1:0]  next_div_delay = 2'd1;
  logic [5:0]  next_punct = 6'b011111;
  logic        next_dec_cmd_stb = 1'b0;
  logic [2:0]  next_dec_slot_a = 3'd0;
  logic [2:0]  next_dec_slot_b = 3'd0;
  logic        next_dec_use_b = 1'b0;

  logic        fec_open_q = 1'b0;
  logic        fec_open;
  logic        cfg_fec_enable = 1'b1;
  logic        cfg_auto_decode = 1'b1;
  logic [31:0] cfg_dram_base = DRAM_BASE;
  logic [31:0] cfg_slot_stride = SLOT_BYTES;
  logic [2:0]  cfg_num_slots = 3'd3;
  logic [1:0]  cfg_div_delay = 2'd1;
  logic [5:0]  cfg_punct = 6'b011111;
  logic        cfg_dec_cmd_stb = 1'b0;
  logic [2:0]  cfg_dec_slot_a = 3'd0;
  logic [2:0]  cfg_dec_slot_b = 3'd0;
  logic        cfg_dec_use_b = 1'b0;

  always @(posedge clk) begin
    fec_open_q <= next_fec_open;
    cfg_fec_enable <= next_fec_enable;
    cfg_auto_decode <= next_auto_decode;
    cfg_num_slots <= next_num_slots;
    cfg_div_delay <= next_div_delay;
    cfg_punct <= next_punct;
    cfg_dec_cmd_stb <= next_dec_cmd_stb;
    cfg_dec_slot_a <= next_dec_slot_a;
    cfg_dec_slot_b <= next_dec_slot_b;
    cfg_dec_use_b <= next_dec_use_b;
  end

  assign fec_open = fec_open_q && rst_n;

  // DUT PORTS
  logic        rd_valid;
  logic [63:0] rd_word;
  logic        rd_ready;
  logic [3:0]  awid;
  logic [31:0] awaddr;
  logic [7:0]  awlen;
  logic [2:0]  awsize;
  logic [1:0]  awburst;
  logic        awvalid;
  logic        awready;
  logic [63:0] wdata;
  logic [7:0]  wstrb;
  logic        wlast;
  logic        wvalid;
  logic        wready;
  logic [3:0]  bid;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready;
  logic [3:0]  arid;
  logic [31:0] araddr;
  logic [7:0]  arlen;
  logic [2:0]  arsize;
  logic [1:0]  arburst;
  logic        arvalid;
  logic        arready;
  logic [3:0]  rid;
  logic [63:0] rdata;
  logic [1:0]  rresp;
  logic        rlast;
  logic        rvalid;
  logic        rready;
  logic        bm_valid;
  logic [14:0] bm_soft;
  logic        bm_first;
  logic        bm_last;
  logic        bm_ready;
  logic        dec_last_accepted;
  logic        st_frame_written_inc;
  logic        st_frame_dropped_inc;
  logic        st_axi_error_inc;
  logic        st_frame_decoded_inc;
  logic [31:0] st_last_decode_cycles;
  logic        st_dec_busy;
  logic [6:0]  st_failed_slots;

  logic        bit_valid;
  logic        bit_value;
  logic        bit_last;
  logic        bit_ready;
  logic        stream_valid;
  logic [31:0] stream_data;
  logic        stream_last;
  logic        stream_ready;

  fec_front dut (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .fec_open (fec_open),
    .cfg_fec_enable (cfg_fec_enable), .cfg_auto_decode (cfg_auto_decode),
    .cfg_dram_base (cfg_dram_base), .cfg_slot_stride (cfg_slot_stride),
    .cfg_num_slots (cfg_num_slots), .cfg_div_delay (cfg_div_delay), .cfg_punct (cfg_punct),
    .cfg_dec_cmd_stb (cfg_dec_cmd_stb), .cfg_dec_slot_a (cfg_dec_slot_a),
    .cfg_dec_slot_b (cfg_dec_slot_b), .cfg_dec_use_b (cfg_dec_use_b),
    .rd_valid (rd_valid), .rd_word (rd_word), .rd_ready (rd_ready),
    .m_axi_awid (awid), .m_axi_awaddr (awaddr), .m_axi_awlen (awlen), .m_axi_awsize (awsize),
    .m_axi_awburst (awburst), .m_axi_awvalid (awvalid), .m_axi_awready (awready),
    .m_axi_wdata (wdata), .m_axi_wstrb (wstrb), .m_axi_wlast (wlast), .m_axi_wvalid (wvalid),
    .m_axi_wready (wready), .m_axi_bid (bid), .m_axi_bresp (bresp), .m_axi_bvalid (bvalid),
    .m_axi_bready (bready), .m_axi_arid (arid), .m_axi_araddr (araddr), .m_axi_arlen (arlen),
    .m_axi_arsize (arsize), .m_axi_arburst (arburst), .m_axi_arvalid (arvalid),
    .m_axi_arready (arready), .m_axi_rid (rid), .m_axi_rdata (rdata), .m_axi_rresp (rresp),
    .m_axi_rlast (rlast), .m_axi_rvalid (rvalid), .m_axi_rready (rready),
    .bm_valid (bm_valid), .bm_soft (bm_soft), .bm_first (bm_first), .bm_last (bm_last),
    .bm_ready (bm_ready), .dec_last_accepted (dec_last_accepted),
    .st_frame_written_inc (st_frame_written_inc), .st_frame_dropped_inc (st_frame_dropped_inc),
    .st_axi_error_inc (st_axi_error_inc), .st_frame_decoded_inc (st_frame_decoded_inc),
    .st_last_decode_cycles (st_last_decode_cycles), .st_dec_busy (st_dec_busy),
    .st_failed_slots (st_failed_slots),
    .mbist_hold (1'b0), .decode_idle (),
    .bist_en (1'b0), .bist_men (1'b0), .bist_wen (1'b0), .bist_ren (1'b0), .bist_addr (9'd0),
    .bist_data (2'd0), .bist_mask (2'd0), .bist_capture (1'b0), .bist_compare (1'b0),
    .bist_expect (2'd0), .bist_fail ()
  );

  // The stream packer has its own stimulus and checks, on the same clock and reset.
  outstream u_stream (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .fec_open (fec_open),
    .bit_valid (bit_valid), .bit_value (bit_value), .bit_last (bit_last), .bit_ready (bit_ready),
    .dec_valid_o (stream_valid), .dec_data_o (stream_data), .dec_last_o (stream_last),
    .dec_ready_i (stream_ready)
  );

  // TEST CONTROL
  string       test_name;
  string       vectors;
  int          ready_percent = 70;
  int          latency_max = 40;
  int          bm_ready_percent = 60;
  int          stream_ready_percent = 50;
  int          bresp_error_every = 0;
  int          read_error_slot = -1;
  logic [7:0]  write_error_slots = 8'h00;      // every response of these slots fails
  logic        reject_failed = 1'b0;           // and the write is not stored
  logic        hold_writes = 1'b0;             // awready and wready low
  localparam int READ_ERROR_BYTE = 4096;
  int          b_count = 0;
  int          expected_axi_errors = 0;
  logic        fec_open_seen;
  int          errors = 0;
  longint      cycle = 0;

  logic [63:0] words [$];
  logic [16:0] expected [SENT_STEPS];
  logic [7:0]  image [CODED];
  logic [63:0] frame [FRAME_WORDS];
  int          step_index = 0;
  int          written_count = 0;
  int          dropped_count = 0;
  int          decoded_count = 0;
  int          axi_error_count = 0;
  int          decode_done_delay = -1;
  longint      first_step_cycle = -1;
  longint      last_step_cycle = -1;
  int          cycle_checks = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // DRAM MODEL
  logic [7:0]  dram [8 * SLOT_BYTES];
  int          pending_writes [8];
  logic [31:0] aw_queue [$];
  logic [71:0] w_queue [$];
  longint      b_queue [$];
  int          b_slot_queue [$];
  logic [31:0] ar_addr_queue [$];
  logic [7:0]  ar_len_queue [$];
  longint      ar_time_queue [$];
  int          r_beat = 0;

  function automatic int slot_of(input logic [31:0] address);
    return int'((address - DRAM_BASE) / SLOT_BYTES);
  endfunction

  function automatic logic chance(input int percent);
    return ($urandom_range(99) < percent);
  endfunction

  // The interconnect takes the same reset, so transfers in flight are dropped.
  always @(posedge clk) begin
    if (!rst_n) begin
      awready <= 1'b0;
      wready <= 1'b0;
      arready <= 1'b0;
      bvalid <= 1'b0;
      rvalid <= 1'b0;
      rlast <= 1'b0;
      aw_queue.delete();
      w_queue.delete();
      b_queue.delete();
      b_slot_queue.delete();
      ar_addr_queue.delete();
      ar_len_queue.delete();
      ar_time_queue.delete();
      r_beat = 0;
      for (int n = 0; n < 8; n++) begin
        pending_writes[n] = 0;
      end
    end else begin
      // address and data handshakes
      if (awvalid && awready) begin
        if (awlen != 0 || awsize != 0 || awid != 0 || awburst != 2'b01) begin
          fail($sformatf("write burst %0d size %0d id %0d", awlen, awsize, awid));
        end
        aw_queue.push_back(awaddr);
        pending_writes[slot_of(awaddr)]++;
      end
      if (wvalid && wready) begin
        if (!wlast || $countones(wstrb) != 1) begin
          fail("write beat strobe or last");
        end
        w_queue.push_back({wstrb, wdata});
      end
      while (aw_queue.size() > 0 && w_queue.size() > 0) begin
        logic [31:0] address;
        logic [71:0] beat;
        address = aw_queue.pop_front();
        beat = w_queue.pop_front();
        if (beat[64 + address[2:0]] != 1'b1) begin
          fail($sformatf("strobe %02x for address %08x", beat[71:64], address));
        end
        if (!(reject_failed && write_error_slots[slot_of(address)])) begin
          dram[address - DRAM_BASE] = beat[8 * address[2:0] +: 8];
        end
        b_queue.push_back(cycle + $urandom_range(latency_max, 2));
        b_slot_queue.push_back(slot_of(address));
      end

      // write responses
      if (bvalid && bready) begin
        expected_axi_errors += int'(bresp != 2'b00);
        void'(b_queue.pop_front());
        pending_writes[b_slot_queue.pop_front()]--;
      end
      if (!(bvalid && !bready)) begin
        bvalid <= (b_queue.size() > 0) && (b_queue[0] <= cycle) && chance(ready_percent);
        if ((b_queue.size() > 0) && (b_queue[0] <= cycle)) begin
          b_count++;
        end
        if ((b_queue.size() > 0) && (b_queue[0] <= cycle)
            && ((bresp_error_every != 0 && (b_count % bresp_error_every == 0))
                || write_error_slots[b_slot_queue[0]])) begin
          bresp <= 2'b10;
        end else begin
          bresp <= 2'b00;
        end
      end
      bid <= 4'd0;

      // read requests
      if (arvalid && arready) begin
        if (arid != 4'd1 || arsize != 3'd3 || arburst != 2'b01) begin
          fail("read burst attributes");
        end
        if (araddr[11:0] + (32'(arlen) + 1) * 8 > 32'd4096) begin
          fail($sformatf("read burst crosses 4 KB at %08x", araddr));
        end
        if (pending_writes[slot_of(araddr)] != 0) begin
          fail($sformatf("read of slot %0d before its writes returned", slot_of(araddr)));
        end
        ar_addr_queue.push_back(araddr);
        ar_len_queue.push_back(arlen);
        ar_time_queue.push_back(cycle + $urandom_range(latency_max, 2));
      end

      // read data
      if (rvalid && rready) begin
        if (rlast) begin
          void'(ar_addr_queue.pop_front());
          void'(ar_len_queue.pop_front());
          void'(ar_time_queue.pop_front());
          r_beat = 0;
        end else begin
          r_beat++;
        end
      end
      if (!(rvalid && !rready)) begin
        if (ar_addr_queue.size() > 0 && ar_time_queue[0] <= cycle && chance(ready_percent)) begin
          logic [31:0] address;
          address = ar_addr_queue[0] + 32'(r_beat * 8);
          rvalid <= 1'b1;
          rlast <= (r_beat == int'(ar_len_queue[0]));
          if (slot_of(address) == read_error_slot
              && (address - DRAM_BASE) % SLOT_BYTES >= READ_ERROR_BYTE
              && (address - DRAM_BASE) % SLOT_BYTES < READ_ERROR_BYTE + 16) begin
            rresp <= 2'b10;
            if (r_beat == 0 || rresp == 2'b00) begin
              expected_axi_errors++;
            end
          end else begin
            rresp <= 2'b00;
          end
          for (int n = 0; n < 8; n++) begin
            rdata[8 * n +: 8] <= dram[address - DRAM_BASE + 32'(n)];
          end
        end else begin
          // Read data is free while RVALID is low, so it carries noise then.
          rvalid <= 1'b0;
          rdata <= {$urandom, $urandom};
        end
      end
      rid <= 4'd1;

      awready <= !hold_writes && chance(ready_percent);
      wready <= !hold_writes && chance(ready_percent);
      arready <= chance(ready_percent);
    end
  end

  // PROTOCOL CHECKS
  logic        aw_stall;
  logic        w_stall;
  logic        ar_stall;
  logic        rd_stall;
  logic        bm_stall;
  logic [31:0] aw_addr_held;
  logic [63:0] w_data_held;
  logic [31:0] ar_addr_held;
  logic [14:0] bm_soft_held;

  always @(posedge clk) begin
    if (rst_n) begin
      if (aw_stall && (!awvalid || awaddr != aw_addr_held)) begin
        fail("AW changed before ready");
      end
      if (w_stall && (!wvalid || wdata != w_data_held)) begin
        fail("W changed before ready");
      end
      if (ar_stall && (!arvalid || araddr != ar_addr_held)) begin
        fail("AR changed before ready");
      end
      if (bm_stall && (!bm_valid || bm_soft != bm_soft_held)) begin
        fail("step changed before ready");
      end
      if (!fec_open && !fec_open_seen && (rd_ready || (awvalid && !aw_stall) || (arvalid && !ar_stall))) begin
        fail("transfer while closed");
      end
    end
    fec_open_seen <= fec_open;
    aw_stall <= awvalid && !awready;
    w_stall <= wvalid && !wready;
    ar_stall <= arvalid && !arready;
    bm_stall <= bm_valid && !bm_ready;
    aw_addr_held <= awaddr;
    w_data_held <= wdata;
    ar_addr_held <= araddr;
    bm_soft_held <= bm_soft;
  end

  // SOFT-BIT WORDS
  always @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
    end else begin
      if (rd_valid && rd_ready) begin
        void'(words.pop_front());
      end
      if (!(rd_valid && !rd_ready)) begin
        rd_valid <= (words.size() > 0) && chance(90);
        if (words.size() > 0) begin
          rd_word <= words[0];
        end
      end
    end
  end

  // DECODER SIDE
  always @(posedge clk) begin
    dec_last_accepted <= 1'b0;
    if (!rst_n) begin
      bm_ready <= 1'b0;
      step_index = 0;
      decode_done_delay = -1;
    end else begin
      bm_ready <= chance(bm_ready_percent);
      if (bm_valid && bm_ready) begin
        if (step_index >= SENT_STEPS) begin
          fail("step beyond the expected stream");
        end else if ({bm_last, bm_first, bm_soft} != expected[step_index]) begin
          fail($sformatf("step %0d: got %05x, expected %05x", step_index,
                         {bm_last, bm_first, bm_soft}, expected[step_index]));
        end
        if (step_index == 0) begin
          first_step_cycle = cycle;
        end
        if (bm_last) begin
          last_step_cycle = cycle;
          decode_done_delay = 20;
        end
        step_index++;
      end
      if (decode_done_delay == 0) begin
        dec_last_accepted <= 1'b1;
      end
      if (decode_done_delay >= 0) begin
        decode_done_delay--;
      end
    end
  end

  // DECODE CYCLE COUNT
  // LAST_DECODE_CYCLES counts from 1 in the first busy cycle to the cycle of dec_last_accepted.
  longint      busy_first_cycle = -1;
  longint      expected_cycles = -1;
  logic        busy_before = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      expected_cycles = -1;
      busy_before <= 1'b0;
    end else begin
      if (expected_cycles >= 0) begin
        if (st_last_decode_cycles != 32'(expected_cycles)) begin
          fail($sformatf("last decode cycles %0d, expected %0d", st_last_decode_cycles, expected_cycles));
        end
        cycle_checks++;
        expected_cycles = -1;
      end
      if (st_dec_busy && !busy_before) begin
        busy_first_cycle = cycle;
      end
      if (dec_last_accepted && st_dec_busy) begin
        expected_cycles = cycle - busy_first_cycle + 1;
      end
      busy_before <= st_dec_busy;
    end
  end

  // STREAM SIDE
  logic [1:0]  stream_bits [$];
  logic [32:0] stream_expected [$];
  logic        stream_stall;
  logic [32:0] stream_held;
  int          stream_words = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      bit_valid <= 1'b0;
      stream_ready <= 1'b0;
    end else begin
      if (bit_valid && bit_ready) begin
        void'(stream_bits.pop_front());
      end
      if (!(bit_valid && !bit_ready)) begin
        bit_valid <= (stream_bits.size() > 0) && chance(80);
        if (stream_bits.size() > 0) begin
          {bit_last, bit_value} <= stream_bits[0];
        end
      end
      if (!fec_open && !fec_open_seen && bit_ready) begin
        fail("stream bit taken while closed");
      end
      if (stream_stall && (!stream_valid || {stream_last, stream_data} != stream_held)) begin
        fail("stream word changed before ready");
      end
      if (stream_valid && stream_ready) begin
        if (stream_expected.size() == 0) begin
          fail($sformatf("stream word %08x beyond the expected words", stream_data));
        end else if ({stream_last, stream_data} != stream_expected[0]) begin
          fail($sformatf("stream word %0d: got %09x, expected %09x", stream_words,
                         {stream_last, stream_data}, stream_expected[0]));
        end
        if (stream_expected.size() > 0) begin
          void'(stream_expected.pop_front());
        end
        stream_words++;
      end
      stream_ready <= chance(stream_ready_percent);
    end
    stream_stall <= stream_valid && !stream_ready;
    stream_held <= {stream_last, stream_data};
  end

  // GATED CLOCK EDGES
  // Edges of every functional gate's clock, counted while a window is open.
  localparam int GATES = 30;
  int          gate_edges [GATES];
  logic        counting = 1'b0;
  string       gate_names [GATES] = '{
    "deint control", "deint word", "deint pipeline", "deint slot address",
    "axi write", "axi entry", "axi read", "axi position", "axi base a", "axi base b",
    "axi request", "axi data", "axi hold", "axi slot address",
    "slots state", "slots queue", "slots request", "slots run", "slots count", "slots result",
    "combine busy", "combine stage", "combine config", "combine step", "combine output",
    "combine sum", "combine window",
    "stream scrambler", "stream shift", "stream word"
  };

  `define COUNT_EDGES(number, gated_clock) \
    always @(posedge gated_clock) begin \
      if (counting) begin \
        gate_edges[number]++; \
      end \
    end

  `COUNT_EDGES(0, dut.u_deint.control_clk)
  `COUNT_EDGES(1, dut.u_deint.word_clk)
  `COUNT_EDGES(2, dut.u_deint.pipe_clk)
  `COUNT_EDGES(3, dut.u_deint.u_slot_address.sum_clk)
  `COUNT_EDGES(4, dut.u_axi_master.write_clk)
  `COUNT_EDGES(5, dut.u_axi_master.entry_clk)
  `COUNT_EDGES(6, dut.u_axi_master.read_clk)
  `COUNT_EDGES(7, dut.u_axi_master.position_clk)
  `COUNT_EDGES(8, dut.u_axi_master.base_a_clk)
  `COUNT_EDGES(9, dut.u_axi_master.base_b_clk)
  `COUNT_EDGES(10, dut.u_axi_master.request_clk)
  `COUNT_EDGES(11, dut.u_axi_master.data_clk)
  `COUNT_EDGES(12, dut.u_axi_master.hold_clk)
  `COUNT_EDGES(13, dut.u_axi_master.u_slot_address.sum_clk)
  `COUNT_EDGES(14, dut.u_frame_slots.slot_clk)
  `COUNT_EDGES(15, dut.u_frame_slots.queue_clk)
  `COUNT_EDGES(16, dut.u_frame_slots.request_clk)
  `COUNT_EDGES(17, dut.u_frame_slots.run_clk)
  `COUNT_EDGES(18, dut.u_frame_slots.count_clk)
  `COUNT_EDGES(19, dut.u_frame_slots.result_clk)
  `COUNT_EDGES(20, dut.u_combine.busy_clk)
  `COUNT_EDGES(21, dut.u_combine.stage_clk)
  `COUNT_EDGES(22, dut.u_combine.config_clk)
  `COUNT_EDGES(23, dut.u_combine.step_clk)
  `COUNT_EDGES(24, dut.u_combine.output_clk)
  `COUNT_EDGES(25, dut.u_combine.sum_clk)
  `COUNT_EDGES(26, dut.u_combine.window_clk)
  `COUNT_EDGES(27, u_stream.scrambler_clk)
  `COUNT_EDGES(28, u_stream.shift_clk)
  `COUNT_EDGES(29, u_stream.word_clk)

  // Every gate must stay closed for the whole window.
  task automatic idle_window(input int length, input string label);
    for (int g = 0; g < GATES; g++) begin
      gate_edges[g] = 0;
    end
    counting = 1'b1;
    repeat (length) @(posedge clk);
    counting = 1'b0;
    for (int g = 0; g < GATES; g++) begin
      if (gate_edges[g] != 0) begin
        fail($sformatf("%s: gate %s clocked %0d times in %0d idle cycles", label, gate_names[g],
                       gate_edges[g], length));
      end
    end
  endtask

  always @(posedge clk) begin
    written_count += int'(st_frame_written_inc);
    dropped_count += int'(st_frame_dropped_inc);
    decoded_count += int'(st_frame_decoded_inc);
    axi_error_count += int'(st_axi_error_inc);
  end

  // HELPERS
  task automatic load_words(input string name, input int drop_row, input int drop_word);
    $readmemh({vectors, "/", name}, frame);
    for (int n = 0; n < FRAME_WORDS; n++) begin
      if (!(n / 48 == drop_row && n % 48 == drop_word)) begin
        words.push_back(frame[n]);
      end
    end
  endtask

  task automatic load_word_range(input string name, input int first, input int count);
    $readmemh({vectors, "/", name}, frame);
    for (int n = first; n < first + count; n++) begin
      words.push_back(frame[n]);
    end
  endtask

  // Frames first_frame up to last_frame of the stream vectors, bits and expected words
  task automatic load_stream(input int first_frame, input int last_frame);
    logic [1:0]  bits [STREAM_BITS];
    logic [32:0] stream_words_all [STREAM_WORDS];
    int          frame_number;
    $readmemh({vectors, "/stream_bits.hex"}, bits);
    $readmemh({vectors, "/stream_words.hex"}, stream_words_all);
    frame_number = 0;
    for (int n = 0; n < STREAM_BITS; n++) begin
      if (frame_number >= first_frame && frame_number <= last_frame) begin
        stream_bits.push_back(bits[n]);
      end
      frame_number += int'(bits[n][1]);
    end
    frame_number = 0;
    for (int n = 0; n < STREAM_WORDS; n++) begin
      if (frame_number >= first_frame && frame_number <= last_frame) begin
        stream_expected.push_back(stream_words_all[n]);
      end
      frame_number += int'(stream_words_all[n][32]);
    end
  endtask

  task automatic wait_written(input int count);
    while (written_count < count && cycle < CYCLE_LIMIT) begin
      @(posedge clk);
    end
  endtask

  // Words taken, bits through the pipeline and every write response back
  task automatic wait_drained();
    while ((words.size() > 0 || rd_valid || awvalid || wvalid || dut.u_axi_master.write_outstanding != 0
            || dut.u_deint.state != 0) && cycle < CYCLE_LIMIT) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
  endtask

  task automatic wait_stream_done();
    while ((stream_bits.size() > 0 || stream_expected.size() > 0) && cycle < CYCLE_LIMIT) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
  endtask

  task automatic load_expected(input string name);
    $readmemh({vectors, "/", name}, expected);
    step_index = 0;
  endtask

  task automatic load_image(input string name);
    $readmemh({vectors, "/", name}, image);
  endtask

  task automatic preload_slot(input int slot);
    for (int n = 0; n < CODED; n++) begin
      dram[slot * SLOT_BYTES + n] = image[n];
    end
  endtask

  task automatic check_slot(input int slot, input string label);
    int mismatches;
    mismatches = 0;
    for (int n = 0; n < CODED; n++) begin
      if (dram[slot * SLOT_BYTES + n] != image[n]) begin
        mismatches++;
      end
    end
    for (int n = CODED; n < SLOT_BYTES; n++) begin
      if (dram[slot * SLOT_BYTES + n] != 8'ha5) begin
        mismatches++;
      end
    end
    if (mismatches != 0) begin
      fail($sformatf("slot %0d (%s): %0d bytes differ", slot, label, mismatches));
    end
  endtask

  task automatic expect_failed(input logic [6:0] wanted);
    if (st_failed_slots !== wanted) begin
      fail($sformatf("failed slots %07b, expected %07b", st_failed_slots, wanted));
    end
  endtask

  task automatic wait_decoded(input int count);
    while (decoded_count < count && cycle < CYCLE_LIMIT) begin
      @(posedge clk);
    end
    repeat (50) @(posedge clk);
  endtask

  task automatic expect_counts(input int written, input int dropped, input int decoded);
    if (written_count != written || dropped_count != dropped || decoded_count != decoded) begin
      fail($sformatf("status written %0d dropped %0d decoded %0d, expected %0d %0d %0d",
                     written_count, dropped_count, decoded_count, written, dropped, decoded));
    end
    if (step_index != SENT_STEPS) begin
      fail($sformatf("%0d steps received", step_index));
    end
    if (axi_error_count != expected_axi_errors) begin
      fail($sformatf("%0d AXI errors counted, %0d expected", axi_error_count, expected_axi_errors));
    end
    if (cycle_checks != decoded) begin
      fail($sformatf("%0d decode cycle counts checked, %0d expected", cycle_checks, decoded));
    end
  endtask

  // SEQUENCE
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "pair";
    end
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "build/fec/vectors";
    end
    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("bm_ready=%d", bm_ready_percent));
    void'($value$plusargs("latency=%d", latency_max));
    void'($value$plusargs("berr=%d", bresp_error_every));
    for (int n = 0; n < 8 * SLOT_BYTES; n++) begin
      dram[n] = 8'ha5;
    end
    for (int s = 0; s < 8; s++) begin
      pending_writes[s] = 0;
    end

    repeat (5) @(posedge clk);
    next_reset <= 1'b0;
    repeat (20) @(posedge clk);

    // Settings change after a clock edge, as the settings registers do.
    case (test_name)
      "pair": begin
        load_words("frame_a.hex", -1, -1);
        load_words("frame_b.hex", -1, -1);
        load_expected("steps_pair.hex");
        next_fec_open <= 1'b1;
        repeat (300000) @(posedge clk);
        next_fec_open <= 1'b0;
        repeat (2000) @(posedge clk);
        next_fec_open <= 1'b1;
        wait_decoded(1);
        load_image("image_a.hex");
        check_slot(0, "copy A");
        load_image("image_b.hex");
        check_slot(1, "copy B");
        expect_counts(2, 0, 1);
      end

      // Every write of copy A fails and is not stored, so slot 0 keeps copy B's image and
      // copy A must be read as erasures.
      "write_error": begin
        write_error_slots = 8'h01;
        reject_failed = 1'b1;
        load_image("image_b.hex");
        preload_slot(0);
        load_words("frame_a.hex", -1, -1);
        load_words("frame_b.hex", -1, -1);
        load_expected("steps_b.hex");
        next_fec_open <= 1'b1;
        wait_decoded(1);
        expect_counts(2, 0, 1);
        expect_failed(7'b0000001);
      end

      // Failed responses scattered over both copies: both are erasures and the decode still runs.
      "write_error_both": begin
        if (bresp_error_every == 0) begin
          bresp_error_every = 5000;
        end
        load_words("frame_a.hex", -1, -1);
        load_words("frame_b.hex", -1, -1);
        // all-erasure steps, with the first and last flags
        for (int n = 0; n < SENT_STEPS; n++) begin
          expected[n] = '0;
        end
        expected[0] = 17'h08000;
        expected[SENT_STEPS - 1] = 17'h10000;
        step_index = 0;
        next_fec_open <= 1'b1;
        wait_decoded(1);
        expect_counts(2, 0, 1);
        expect_failed(7'b0000011);
      end

      // One slot and D = 0: a marked frame decodes as erasures and still releases its slot,
      // which the next frame takes cleanly, clearing the mark.
      "write_error_alone": begin
        next_div_delay <= 2'd0;
        next_num_slots <= 3'd1;
        write_error_slots = 8'h01;
        load_words("frame_a.hex", -1, -1);
        for (int n = 0; n < SENT_STEPS; n++) begin
          expected[n] = '0;
        end
        expected[0] = 17'h08000;
        expected[SENT_STEPS - 1] = 17'h10000;
        step_index = 0;
        next_fec_open <= 1'b1;
        wait_decoded(1);
        if (step_index != SENT_STEPS) begin
          fail($sformatf("%0d steps in the first decode", step_index));
        end
        expect_failed(7'b0000001);
        write_error_slots = 8'h00;
        load_expected("steps_b.hex");
        load_words("frame_b.hex", -1, -1);
        wait_decoded(2);
        expect_counts(2, 0, 2);
        expect_failed(7'b0000000);
      end

      // cfg_fec_enable falls as a word reaches DECIDE with its predecessor's last writes still in
      // the pipeline, and rises again while the AXI port holds them back. The cut is kept, so the
      // frame is never stored whole.
      "disable_wait": begin
        next_div_delay <= 2'd0;
        load_words("frame_a.hex", -1, -1);
        next_fec_open <= 1'b1;
        repeat (20000) @(posedge clk);
        while (!(dut.u_deint.state == 3'd4 && dut.u_deint.bit_index == 4'd14 && dut.u_deint.advance)
               && cycle < CYCLE_LIMIT) begin
          @(posedge clk);
        end
        hold_writes = 1'b1;
        next_fec_enable <= 1'b0;
        repeat (20) @(posedge clk);
        if (!dut.u_deint.cut_held) begin
          fail("no cut waiting in DECIDE");
        end
        next_fec_enable <= 1'b1;
        repeat (30) @(posedge clk);
        hold_writes = 1'b0;
        repeat (2000000) @(posedge clk);
        if (written_count != 0 || decoded_count != 0) begin
          fail($sformatf("frame stored %0d and decoded %0d after its cut", written_count, decoded_count));
        end
      end

      // A cut copy A with failed writes marks slot 0. Copy B then takes slot 0 cleanly,
      // which clears the mark, and is decoded alone.
      "cut_error": begin
        write_error_slots = 8'h01;
        load_word_range("frame_a.hex", 0, 12000);
        next_fec_open <= 1'b1;
        while (expected_axi_errors == 0 && cycle < CYCLE_LIMIT) begin
          @(posedge clk);
        end
        repeat (5) @(posedge clk);
        expect_failed(7'b0000001);
        write_error_slots = 8'h00;
        load_words("frame_b.hex", -1, -1);
        load_expected("steps_b.hex");
        wait_decoded(1);
        expect_counts(1, 0, 1);
        expect_failed(7'b0000000);
      end

      "damaged": begin
        load_words("frame_a.hex", 100, 5);
        load_words("frame_b.hex", -1, -1);
        load_expected("steps_b.hex");
        next_fec_open <= 1'b1;
        wait_decoded(1);
        expect_counts(1, 0, 1);
      end

      "drop": begin
        next_num_slots <= 3'd1;
        load_words("frame_a.hex", -1, -1);
        load_words("frame_b.hex", -1, -1);
        load_expected("steps_a.hex");
        next_fec_open <= 1'b1;
        wait_decoded(1);
        expect_counts(1, 1, 1);
      end

      "alone": begin
        next_div_delay <= 2'd0;
        next_num_slots <= 3'd2;
        load_words("frame_a.hex", -1, -1);
        load_words("frame_b.hex", -1, -1);
        load_expected("steps_a.hex");
        next_fec_open <= 1'b1;
        while (decoded_count < 1 && cycle < CYCLE_LIMIT) begin
          @(posedge clk);
        end
        if (step_index != SENT_STEPS) begin
          fail($sformatf("%0d steps in the first decode", step_index));
        end
        load_expected("steps_b.hex");
        wait_decoded(2);
        load_image("image_a.hex");
        check_slot(0, "first frame");
        load_image("image_b.hex");
        check_slot(1, "second frame");
        expect_counts(2, 0, 2);
      end

      "read_error": begin
        next_fec_enable <= 1'b0;
        next_auto_decode <= 1'b0;
        next_punct <= 6'b111111;
        read_error_slot = 5;
        load_image("image_b.hex");
        preload_slot(5);
        load_image("image_a.hex");
        preload_slot(6);
        load_expected("steps_replay_error.hex");
        next_fec_open <= 1'b1;
        repeat (10) @(posedge clk);
        next_dec_slot_a <= 3'd5;
        next_dec_slot_b <= 3'd6;
        next_dec_use_b <= 1'b1;
        next_dec_cmd_stb <= 1'b1;
        @(posedge clk);
        next_dec_cmd_stb <= 1'b0;
        wait_decoded(1);
        expect_counts(0, 0, 1);
        if (expected_axi_errors == 0) begin
          fail("no read error was returned");
        end
      end

      "replay": begin
        next_fec_enable <= 1'b0;
        next_auto_decode <= 1'b0;
        next_punct <= 6'b111111;
        load_image("image_b.hex");
        preload_slot(5);
        load_image("image_a.hex");
        preload_slot(6);
        load_expected("steps_replay.hex");
        next_fec_open <= 1'b1;
        repeat (10) @(posedge clk);
        next_dec_slot_a <= 3'd5;
        next_dec_slot_b <= 3'd6;
        next_dec_use_b <= 1'b1;
        next_dec_cmd_stb <= 1'b1;
        @(posedge clk);
        next_dec_cmd_stb <= 1'b0;
        wait_decoded(1);
        expect_counts(0, 0, 1);
        $display("FIGURE unit_decode_cycles %0d steps %0d first_step %0d",
                 st_last_decode_cycles, SENT_STEPS, last_step_cycle - first_step_cycle + 1);
      end

      // Gates closed after reset, between the words of a frame, with copy A held and after a decode
      "idle": begin
        load_expected("steps_pair.hex");
        next_fec_open <= 1'b1;
        repeat (100) @(posedge clk);
        idle_window(2000, "after reset");
        load_word_range("frame_a.hex", 0, 2000);
        wait_drained();
        idle_window(2000, "inside a frame");
        load_word_range("frame_a.hex", 2000, FRAME_WORDS - 2000);
        wait_written(1);
        wait_drained();
        idle_window(2000, "copy A held");
        load_words("frame_b.hex", -1, -1);
        wait_decoded(1);
        idle_window(2000, "after the decode");
        load_image("image_a.hex");
        check_slot(0, "copy A");
        load_image("image_b.hex");
        check_slot(1, "copy B");
        expect_counts(2, 0, 1);
      end

      // cfg_fec_enable low with no word frees the held copy A and restarts the pairing
      "disable": begin
        next_num_slots <= 3'd2;
        load_expected("steps_pair.hex");
        load_words("frame_a.hex", -1, -1);
        next_fec_open <= 1'b1;
        wait_written(1);
        wait_drained();
        next_fec_enable <= 1'b0;
        repeat (20) @(posedge clk);
        next_fec_enable <= 1'b1;
        idle_window(500, "after the disable");
        load_words("frame_a.hex", -1, -1);
        load_words("frame_b.hex", -1, -1);
        wait_decoded(1);
        expect_counts(3, 0, 1);
      end

      // One slot, released by the end of the first read-back for the second frame
      "release": begin
        next_div_delay <= 2'd0;
        next_num_slots <= 3'd1;
        load_expected("steps_a.hex");
        load_words("frame_a.hex", -1, -1);
        next_fec_open <= 1'b1;
        wait_decoded(1);
        if (step_index != SENT_STEPS) begin
          fail($sformatf("%0d steps in the first decode", step_index));
        end
        load_expected("steps_b.hex");
        load_words("frame_b.hex", -1, -1);
        wait_decoded(2);
        load_image("image_b.hex");
        check_slot(0, "second frame");
        expect_counts(2, 0, 2);
      end

      // A frame start inside copy A cuts it, and copy B is decoded alone
      "cut": begin
        load_word_range("frame_a.hex", 0, 12000);
        load_words("frame_b.hex", -1, -1);
        load_expected("steps_b.hex");
        next_fec_open <= 1'b1;
        wait_decoded(1);
        expect_counts(1, 0, 1);
      end

      // Reset in the middle of a decode, then a command in the first cycle after it
      "reset": begin
        next_fec_enable <= 1'b0;
        next_auto_decode <= 1'b0;
        next_punct <= 6'b111111;
        load_image("image_b.hex");
        preload_slot(5);
        load_image("image_a.hex");
        preload_slot(6);
        load_expected("steps_replay.hex");
        next_fec_open <= 1'b1;
        next_dec_slot_a <= 3'd5;
        next_dec_slot_b <= 3'd6;
        next_dec_use_b <= 1'b1;
        next_dec_cmd_stb <= 1'b1;
        @(posedge clk);
        next_dec_cmd_stb <= 1'b0;
        while (step_index < 50000 && cycle < CYCLE_LIMIT) begin
          @(posedge clk);
        end
        next_reset <= 1'b1;
        repeat (2) @(posedge clk);
        if (rst_n || st_dec_busy || st_last_decode_cycles != 0 || bm_valid || arvalid || awvalid || rready
            || rd_ready) begin
          fail("outputs not cleared by the reset");
        end

        // The command reaches the unit in the first cycle after the reset.
        repeat (2) @(posedge clk);
        next_reset <= 1'b0;
        next_dec_cmd_stb <= 1'b1;
        @(posedge clk);
        next_dec_cmd_stb <= 1'b0;
        wait_decoded(1);
        expect_counts(0, 0, 1);
      end

      "stream": begin
        load_stream(0, 3);
        next_fec_open <= 1'b1;
        repeat (200) @(posedge clk);
        next_fec_open <= 1'b0;
        repeat (50) @(posedge clk);
        next_fec_open <= 1'b1;
        wait_stream_done();
        idle_window(500, "between frames");
        load_stream(4, 6);
        wait_stream_done();
        idle_window(500, "after the stream");
        if (stream_words != STREAM_WORDS) begin
          fail($sformatf("%0d stream words, expected %0d", stream_words, STREAM_WORDS));
        end
      end

      default: fail({"unknown test ", test_name});
    endcase

    if (cycle >= CYCLE_LIMIT) begin
      fail("cycle limit reached");
    end
    if (errors == 0) begin
      $display("PASS fec_front %s (%0d cycles)", test_name, cycle);
      $finish;
    end else begin
      $fatal(1, "FAIL fec_front %s: %0d errors", test_name, errors);
    end
  end

endmodule
