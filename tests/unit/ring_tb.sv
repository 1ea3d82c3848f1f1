// Unit testbench of ring_top: model vectors, resets of each domain alone and collisions.
`timescale 1ps / 1ps

module ring_tb;

  localparam int RING_PERIOD = 40000;
  localparam int DSP_PERIOD  = 8398;
  localparam int FEC_PERIOD  = 8695;
  localparam int RECORD_WORDS = 20;
  localparam int MAX_WORDS = 20 * 2000;
  localparam logic [7:0] NODE = 8'h01;

  // register addresses
  localparam logic [4:0] A_ID          = 5'h00;
  localparam logic [4:0] A_CTRL        = 5'h01;
  localparam logic [4:0] A_NCO_FREQ    = 5'h02;
  localparam logic [4:0] A_SYM_OFFSET  = 5'h03;
  localparam logic [4:0] A_FRAME_ALIGN = 5'h04;
  localparam logic [4:0] A_SOFT        = 5'h05;
  localparam logic [4:0] A_FEC_MODE    = 5'h06;
  localparam logic [4:0] A_DRAM_BASE   = 5'h07;
  localparam logic [4:0] A_SLOT_STRIDE = 5'h08;
  localparam logic [4:0] A_SLOTS       = 5'h09;
  localparam logic [4:0] A_DEC_CMD     = 5'h0A;
  localparam logic [4:0] A_STATUS      = 5'h0B;

  logic        clk = 1'b0;
  logic        clk_dsp = 1'b0;
  logic        clk_fec = 1'b0;
  logic        rst_n = 1'b0;
  logic        rst_dsp_n = 1'b0;
  logic        rst_fec_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;

  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = 8'd0;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;

  logic        cfg_dsp_enable;
  logic [31:0] cfg_nco_freq;
  logic [11:0] cfg_sym_offset;
  logic [8:0]  cfg_frame_align;
  logic        cfg_frame_align_stb;
  logic [3:0]  cfg_soft_shift;
  logic [1:0]  cfg_smooth;
  logic        dsp_open;
  logic        cfg_fec_enable;
  logic        cfg_auto_decode;
  logic [31:0] cfg_dram_base;
  logic [31:0] cfg_slot_stride;
  logic [2:0]  cfg_num_slots;
  logic [1:0]  cfg_div_delay;
  logic [5:0]  cfg_punct;
  logic        cfg_dec_cmd_stb;
  logic [2:0]  cfg_dec_slot_a;
  logic [2:0]  cfg_dec_slot_b;
  logic        cfg_dec_use_b;
  logic        fec_open;
  logic        cfg_mbist_dsp_start;
  logic        cfg_mbist_fec_start;

  logic        st_sym_dropped_inc = 1'b0;
  logic        st_fifo_overflow_inc = 1'b0;
  logic        st_frame_written_inc = 1'b0;
  logic        st_frame_decoded_inc = 1'b0;
  logic        st_frame_dropped_inc = 1'b0;
  logic        st_axi_error_inc = 1'b0;
  logic [31:0] st_last_decode_cycles = 32'd0;
  logic        st_dec_busy = 1'b0;
  logic [6:0]  st_failed_slots = 7'd0;
  logic [26:0] st_mbist_dsp = 27'd0;
  logic [23:0] st_mbist_fec = 24'd0;

  int errors = 0;

  // CLOCKS
  always #(RING_PERIOD / 2) clk = ~clk;
  initial begin
    #1300;
    forever #(DSP_PERIOD / 2) clk_dsp = ~clk_dsp;
  end
  initial begin
    #2900;
    forever #(FEC_PERIOD / 2) clk_fec = ~clk_fec;
  end

  ring_top dut (.*);

  // CHECKS
  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $error("%0t: %s", $time, message);
    end
  endtask

  // STROBE AND CHANGE MONITORS
  int frame_align_strobes = 0;
  int dec_cmd_strobes = 0;
  int nco_changes = 0;
  int fec_changes = 0;
  logic [31:0] nco_previous = 32'd0;
  bit          nco_written[logic [31:0]];
  logic [31:0] dram_previous = 32'd0;

  always @(posedge clk_dsp) begin
    if (cfg_frame_align_stb) begin
      frame_align_strobes++;
      check(dsp_open === 1'b1, "frame align strobe while the dsp domain is not open");
    end
    if (cfg_nco_freq !== nco_previous) begin
      check($isunknown(cfg_nco_freq) || nco_written.exists(cfg_nco_freq), $sformatf("NCO took %0h, never written", cfg_nco_freq));
      nco_changes++;
      nco_previous = cfg_nco_freq;
    end
  end

  always @(posedge clk_fec) begin
    if (cfg_dec_cmd_stb) begin
      dec_cmd_strobes++;
      check(fec_open === 1'b1, "decode strobe while the fec domain is not open");
    end
    if (cfg_dram_base !== dram_previous) begin
      fec_changes++;
      dram_previous = cfg_dram_base;
    end
  end

  // OUTPUT MONITOR
  logic [7:0] rx_bytes[$];
  int         rx_lengths[$];
  logic [7:0] rx_current[$];

  always @(posedge clk) begin
    if (ring_out_valid === 1'b1) begin
      rx_current.push_back(ring_out_data);
    end else if (rx_current.size() > 0) begin
      rx_lengths.push_back(rx_current.size());
      foreach (rx_current[i]) begin
        rx_bytes.push_back(rx_current[i]);
      end
      rx_current.delete();
    end
    if (rst_n === 1'b1 && ring_out_valid !== 1'b1) begin
      check(ring_out_data === 8'd0, "ring_out_data not zero while idle");
    end
  end

  // LINK RULE
  // The ring side of a link toggles its request only in a cycle in which it has seen the receiver
  // enabled (ring notes, Link states). A request sent earlier is still captured once the receiver
  // enables, one round late, so no output but the timing of the settings shows it.
  logic dsp_req_last = 1'b0;
  logic dsp_enable_last = 1'b0;
  logic dsp_hold_last = 1'b1;
  logic fec_req_last = 1'b0;
  logic fec_enable_last = 1'b0;
  logic fec_hold_last = 1'b1;

  always @(posedge clk) begin
    if (dut.u_tx_dsp.xfer_req !== dsp_req_last && !dsp_hold_last)
      check(dsp_enable_last === 1'b1, "dsp link request sent before the receiver was seen enabled");
    if (dut.u_tx_fec.xfer_req !== fec_req_last && !fec_hold_last)
      check(fec_enable_last === 1'b1, "fec link request sent before the receiver was seen enabled");
    dsp_req_last = dut.u_tx_dsp.xfer_req;
    dsp_enable_last = dut.u_tx_dsp.enable_s;
    dsp_hold_last = dut.u_tx_dsp.hold;
    fec_req_last = dut.u_tx_fec.xfer_req;
    fec_enable_last = dut.u_tx_fec.enable_s;
    fec_hold_last = dut.u_tx_fec.hold;
  end

  // GATE ACTIVITY
  // Rising edges of every gated clock whose group must stay shut while no
  // packet, write or counter event comes. The link's own groups (transfer
  // registers, snapshots and status copies) load on every round.
  localparam int QUIET_GATES = 30;
  localparam int ROUND_GATES = 7;

  logic [QUIET_GATES-1:0] quiet_clocks;
  logic [QUIET_GATES-1:0] quiet_previous = '0;
  int                     quiet_edges[QUIET_GATES];
  logic [ROUND_GATES-1:0] round_clocks;
  logic [ROUND_GATES-1:0] round_previous = '0;
  int                     round_edges[ROUND_GATES];
  bit                     counting = 1'b0;

  // names in the order of the lists below, first entry in the top bit
  string quiet_names[QUIET_GATES] = '{
    "node header", "node shift", "node output", "dsp queue", "fec queue",
    "shadow DEC_CMD", "shadow SLOTS", "shadow SLOT_STRIDE", "shadow DRAM_BASE", "shadow FEC_MODE",
    "shadow SOFT", "shadow FRAME_ALIGN", "shadow SYM_OFFSET", "shadow NCO_FREQ", "shadow CTRL",
    "dsp SOFT", "dsp FRAME_ALIGN", "dsp SYM_OFFSET", "dsp NCO_FREQ",
    "fec DEC_CMD", "fec SLOTS", "fec SLOT_STRIDE", "fec DRAM_BASE", "fec FEC_MODE",
    "FIFO_OVERFLOW count", "SYM_DROPPED count",
    "AXI_ERRORS count", "FRAMES_DROPPED count", "FRAMES_DECODED count", "FRAMES_WRITTEN count"};
  string round_names[ROUND_GATES] = '{
    "dsp transfer", "fec transfer", "dsp status copy", "fec status copy",
    "dsp snapshot", "fec snapshot", "fec held values"};

  assign quiet_clocks = {dut.u_node.header_clk, dut.u_node.shift_clk, dut.u_node.out_clk,
                         dut.u_tx_dsp.queue_clk, dut.u_tx_fec.queue_clk,
                         dut.u_regs.shadow_clk,
                         dut.u_rx_dsp.setting_clk, dut.u_rx_fec.setting_clk,
                         dut.u_rx_dsp.u_status.count_clk, dut.u_rx_fec.u_status.count_clk};
  assign round_clocks = {dut.u_tx_dsp.transfer_clk, dut.u_tx_fec.transfer_clk,
                         dut.u_regs.dsp_status_clk, dut.u_regs.fec_status_clk,
                         dut.u_rx_dsp.u_status.snapshot_clk, dut.u_rx_fec.u_status.snapshot_clk,
                         dut.u_rx_fec.held_clk};

  always @(quiet_clocks) begin
    for (int i = 0; i < QUIET_GATES; i++) begin
      if (counting && quiet_previous[i] === 1'b0 && quiet_clocks[i] === 1'b1) begin
        quiet_edges[i]++;
      end
    end
    quiet_previous = quiet_clocks;
  end

  always @(round_clocks) begin
    for (int i = 0; i < ROUND_GATES; i++) begin
      if (counting && round_previous[i] === 1'b0 && round_clocks[i] === 1'b1) begin
        round_edges[i]++;
      end
    end
    round_previous = round_clocks;
  end

  // Counts the gated clock edges over a window without traffic. Quiet groups
  // must see none, and a link group at most one edge a round of four ring cycles.
  task automatic check_quiet_window(input int cycles);
    foreach (quiet_edges[i]) begin
      quiet_edges[i] = 0;
    end
    foreach (round_edges[i]) begin
      round_edges[i] = 0;
    end
    counting = 1'b1;
    repeat (cycles) @(posedge clk);
    counting = 1'b0;
    for (int i = 0; i < QUIET_GATES; i++) begin
      check(quiet_edges[i] == 0, $sformatf("gate of the %s opened %0d times in a quiet window",
                                           quiet_names[QUIET_GATES - 1 - i], quiet_edges[i]));
    end
    for (int i = 0; i < ROUND_GATES; i++) begin
      check(round_edges[i] > 0 && round_edges[i] <= cycles / 4,
            $sformatf("gate of the %s opened %0d times in %0d ring cycles",
                      round_names[ROUND_GATES - 1 - i], round_edges[i], cycles));
      $display("quiet window of %0d ring cycles: gate of the %s opened %0d times", cycles,
               round_names[ROUND_GATES - 1 - i], round_edges[i]);
    end
  endtask

  // RING DRIVER
  // Bytes change on the falling edge, so callers woken by any clock line up
  // the same way, and each packet ends with one idle cycle.
  task automatic send(input int length, input logic [7:0] data[8]);
    for (int i = 0; i < length; i++) begin
      @(negedge clk);
      ring_in_valid <= 1'b1;
      ring_in_data <= data[i];
    end
    @(negedge clk);
    ring_in_valid <= 1'b0;
    ring_in_data <= 8'd0;
  endtask

  // Waits for the packet that the node returns; length 0 means none came.
  task automatic receive(output int length, output logic [7:0] data[8]);
    int waited;
    waited = 0;
    length = 0;
    for (int i = 0; i < 8; i++) begin
      data[i] = 8'd0;
    end
    while (rx_lengths.size() == 0 && waited < 6) begin
      @(posedge clk);
      waited++;
    end
    if (rx_lengths.size() > 0) begin
      length = rx_lengths.pop_front();
      for (int i = 0; i < length; i++) begin
        if (i < 8) begin
          data[i] = rx_bytes.pop_front();
        end else begin
          void'(rx_bytes.pop_front());
        end
      end
    end
  endtask

  task automatic transact(input logic write, input logic [4:0] address, input logic [31:0] value,
                          output int length, output logic [31:0] answer);
    logic [7:0] data[8];
    logic [7:0] reply[8];
    data = '{NODE, {write, 2'b00, address}, value[31:24], value[23:16], value[15:8], value[7:0], 8'd0, 8'd0};
    if (write && address == A_NCO_FREQ) begin
      nco_written[value] = 1'b1;
    end
    send(6, data);
    receive(length, reply);
    answer = {reply[2], reply[3], reply[4], reply[5]};
    if (length == 6) begin
      check(reply[1][6] == 1'b1, "answer without its done bit");
    end
  endtask

  task automatic write_reg(input logic [4:0] address, input logic [31:0] value);
    int length;
    logic [31:0] answer;
    transact(1'b1, address, value, length, answer);
    check(length == 6, $sformatf("write to %0h not answered (%0d bytes)", address, length));
  endtask

  task automatic read_reg(input logic [4:0] address, output logic [31:0] value);
    int length;
    transact(1'b0, address, 32'd0, length, value);
    check(length == 6, $sformatf("read of %0h not answered", address));
  endtask

  // Polls the node with ID reads until it answers.
  task automatic wait_node_open(output int cycles);
    int length;
    logic [31:0] answer;
    cycles = 0;
    forever begin
      transact(1'b0, A_ID, 32'd0, length, answer);
      cycles += 13;
      if (length == 6) begin
        check(answer == 32'h0BB5_0002, "ID value");
        break;
      end
      if (cycles > 4000) begin
        check(1'b0, "node never opened");
        break;
      end
    end
  endtask

  // RESETS
  // Each reset input is the output of a reset synchronizer: it falls at any
  // time and rises just after a rising edge of its own clock.
  task automatic ring_reset(input int cycles);
    rst_n <= 1'b0;
    repeat (cycles) @(posedge clk);
    #1;
    rst_n <= 1'b1;
  endtask

  task automatic dsp_reset(input int cycles);
    rst_dsp_n <= 1'b0;
    repeat (cycles) @(posedge clk_dsp);
    #1;
    rst_dsp_n <= 1'b1;
  endtask

  task automatic fec_reset(input int cycles);
    rst_fec_n <= 1'b0;
    repeat (cycles) @(posedge clk_fec);
    #1;
    rst_fec_n <= 1'b1;
  endtask

  // SETTINGS IN EFFECT
  localparam int SETTINGS = 16;

  function automatic void effect(output logic [31:0] value[SETTINGS]);
    value[0] = 32'(cfg_dsp_enable);
    value[1] = cfg_nco_freq;
    value[2] = 32'(cfg_sym_offset);
    value[3] = 32'(cfg_frame_align);
    value[4] = 32'(cfg_soft_shift);
    value[5] = 32'(cfg_smooth);
    value[6] = 32'(cfg_fec_enable);
    value[7] = 32'(cfg_auto_decode);
    value[8] = cfg_dram_base;
    value[9] = cfg_slot_stride;
    value[10] = 32'(cfg_num_slots);
    value[11] = 32'(cfg_div_delay);
    value[12] = 32'(cfg_punct);
    value[13] = 32'(cfg_dec_slot_a);
    value[14] = 32'(cfg_dec_slot_b);
    value[15] = 32'(cfg_dec_use_b);
  endfunction

  // Settings that the register values give, in the same order.
  function automatic void from_registers(input logic [31:0] ctrl, nco, offset, align, soft_word, mode,
                                         base, stride, slots, command,
                                         output logic [31:0] value[SETTINGS]);
    value[0] = 32'(ctrl[0]);
    value[1] = nco;
    value[2] = offset;
    value[3] = align;
    value[4] = 32'(soft_word[3:0]);
    value[5] = 32'(soft_word[5:4]);
    value[6] = 32'(ctrl[1]);
    value[7] = 32'(ctrl[2]);
    value[8] = base;
    value[9] = stride;
    value[10] = 32'(slots[2:0]);
    value[11] = 32'(slots[5:4]);
    value[12] = 32'(mode[5:0]);
    value[13] = 32'(command[2:0]);
    value[14] = 32'(command[6:4]);
    value[15] = 32'(command[8]);
  endfunction

  // Reads every setting back on the ring and compares it with what is in effect.
  task automatic check_read_equals_effect(input string label);
    logic [31:0] r[10];
    logic [31:0] expected[SETTINGS];
    logic [31:0] actual[SETTINGS];
    read_reg(A_CTRL, r[0]);
    read_reg(A_NCO_FREQ, r[1]);
    read_reg(A_SYM_OFFSET, r[2]);
    read_reg(A_FRAME_ALIGN, r[3]);
    read_reg(A_SOFT, r[4]);
    read_reg(A_FEC_MODE, r[5]);
    read_reg(A_DRAM_BASE, r[6]);
    read_reg(A_SLOT_STRIDE, r[7]);
    read_reg(A_SLOTS, r[8]);
    read_reg(A_DEC_CMD, r[9]);
    repeat (20) @(posedge clk);
    from_registers(r[0], r[1], r[2], r[3], r[4], r[5], r[6], r[7], r[8], r[9], expected);
    effect(actual);
    for (int i = 0; i < SETTINGS; i++) begin
      check(actual[i] === expected[i],
            $sformatf("%s: setting %0d in effect %0h, read %0h", label, i, actual[i], expected[i]));
    end
  endtask

  task automatic check_defaults(input string label);
    logic [31:0] actual[SETTINGS];
    effect(actual);
    for (int i = 0; i < SETTINGS; i++) begin
      check(actual[i] === ((i == 12) ? 32'h1F : 32'd0),
            $sformatf("%s: setting %0d is %0h, not its default", label, i, actual[i]));
    end
  endtask

  // Settings 0 to 5 are in clk_dsp, 6 to 15 in clk_fec.
  task automatic check_domain_defaults(input string label, input int first, input int last);
    logic [31:0] actual[SETTINGS];
    effect(actual);
    for (int i = first; i <= last; i++) begin
      check(actual[i] === ((i == 12) ? 32'h1F : 32'd0),
            $sformatf("%s: setting %0d is %0h, not its default", label, i, actual[i]));
    end
  endtask

  task automatic wait_open(input string label);
    int waited;
    waited = 0;
    while (!(dsp_open === 1'b1 && fec_open === 1'b1) && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    check(dsp_open === 1'b1 && fec_open === 1'b1, $sformatf("%s: domains not open", label));
  endtask

  // VECTORS FROM THE MODEL
  logic [31:0] vectors[MAX_WORDS];

  task automatic run_vectors();
    string path;
    int records;
    logic [7:0] data[8];
    logic [7:0] reply[8];
    int length;
    logic [31:0] actual[SETTINGS];
    if (!$value$plusargs("vectors=%s", path)) begin
      check(1'b0, "no +vectors= file given");
      return;
    end
    for (int i = 0; i < MAX_WORDS; i++) begin
      vectors[i] = 32'hFFFF_FFFF;
    end
    $readmemh(path, vectors);
    check(vectors[0] != 32'hFFFF_FFFF, "vector file empty");
    records = 0;
    for (int base = 0; base + RECORD_WORDS <= MAX_WORDS; base += RECORD_WORDS) begin
      if (vectors[base] == 32'd0 || vectors[base] == 32'hFFFF_FFFF) begin
        break;
      end
      records++;
      if (vectors[base] == 32'd1) begin
        for (int i = 0; i < 8; i++) begin
          data[i] = vectors[base + 2 + i][7:0];
        end
        if (data[1][4:0] == A_NCO_FREQ) begin
          nco_written[{data[2], data[3], data[4], data[5]}] = 1'b1;
        end
        send(int'(vectors[base + 1]), data);
        receive(length, reply);
        check(length == int'(vectors[base + 1]),
              $sformatf("record %0d: returned %0d bytes", records, length));
        for (int i = 0; i < length && i < 8; i++) begin
          check(reply[i] == vectors[base + 10 + i][7:0],
                $sformatf("record %0d byte %0d: %0h, model %0h", records, i, reply[i],
                          vectors[base + 10 + i][7:0]));
        end
      end else begin
        repeat (30) @(posedge clk);
        effect(actual);
        for (int i = 0; i < SETTINGS; i++) begin
          check(actual[i] === vectors[base + 2 + i],
                $sformatf("record %0d setting %0d: %0h, model %0h", records, i, actual[i],
                          vectors[base + 2 + i]));
        end
        check(frame_align_strobes == int'(vectors[base + 18]),
              $sformatf("record %0d: %0d frame align strobes, model %0d", records,
                        frame_align_strobes, vectors[base + 18]));
        check(dec_cmd_strobes == int'(vectors[base + 19]),
              $sformatf("record %0d: %0d decode strobes, model %0d", records,
                        dec_cmd_strobes, vectors[base + 19]));
      end
    end
    $display("vectors: %0d records", records);
  endtask

  // RANDOM STRESS
  // Writes with resets of random domains and lengths; a write counts only when
  // its answer returns. The settings read must equal those in effect after each
  // quiet period, and no strobe may appear while its domain is closed.
  logic [4:0] writable_addresses[10] = '{A_CTRL, A_NCO_FREQ, A_SYM_OFFSET, A_FRAME_ALIGN, A_SOFT,
                                        A_FEC_MODE, A_DRAM_BASE, A_SLOT_STRIDE, A_SLOTS, A_DEC_CMD};

  task automatic stress(input int rounds);
    int length;
    logic [31:0] answer;
    int choice;
    int opened;
    for (int round = 0; round < rounds; round++) begin
      for (int step = 0; step < 12; step++) begin
        choice = $urandom_range(0, 19);
        if (choice == 0) begin
          fork
            ring_reset($urandom_range(1, 40));
          join_none
        end else if (choice == 1) begin
          fork
            dsp_reset($urandom_range(1, 60));
          join_none
        end else if (choice == 2) begin
          fork
            fec_reset($urandom_range(1, 60));
          join_none
        end
        transact(1'b1, writable_addresses[$urandom_range(0, 9)], $urandom(), length, answer);
        repeat ($urandom_range(0, 6)) @(posedge clk);
      end
      repeat (60) @(posedge clk);
      rx_lengths.delete();
      rx_bytes.delete();
      wait_node_open(opened);
      wait_open("stress");
      check_read_equals_effect($sformatf("stress round %0d", round));
    end
  endtask

  // DIRECTED CASES
  logic [31:0] value;
  int          count;
  int          fec_before;
  int          changes_before;
  time         written_at;
  time         latency;

  initial begin
    // power-up with every reset asserted and all clocks running
    nco_written[32'd0] = 1'b1;
    repeat (8) @(posedge clk);
    fork
      begin
        @(posedge clk);
        #1;
        rst_n <= 1'b1;
      end
      begin
        @(posedge clk_dsp);
        #1;
        rst_dsp_n <= 1'b1;
      end
      begin
        @(posedge clk_fec);
        #1;
        rst_fec_n <= 1'b1;
      end
    join
    wait_node_open(count);
    $display("node open %0d ring cycles after power-up reset", count);
    wait_open("power-up");
    check_defaults("power-up");

    // model vectors: register map, forwarding, malformed packets
    run_vectors();
    check_read_equals_effect("after vectors");

    // settings latency and back-to-back writes to one register
    write_reg(A_NCO_FREQ, 32'h1111_1111);
    write_reg(A_NCO_FREQ, 32'h2222_2222);
    fork
      write_reg(A_NCO_FREQ, 32'h3333_3333);
      begin
        wait (dut.reg_write === 1'b1);
        @(posedge clk);
        written_at = $time;
        wait (cfg_nco_freq == 32'h3333_3333);
        latency = $time - written_at;
      end
    join
    read_reg(A_NCO_FREQ, value);
    check(value == 32'h3333_3333, "read right after write returns the new value");
    $display("last of three back-to-back writes in effect %0d ps after its commit edge", latency);
    check(latency < 12 * RING_PERIOD, "write latency");

    // counters
    fork
      begin
        repeat (5) begin
          @(posedge clk_dsp);
          st_sym_dropped_inc <= 1'b1;
          @(posedge clk_dsp);
          st_sym_dropped_inc <= 1'b0;
        end
        repeat (3) begin
          @(posedge clk_dsp);
          st_fifo_overflow_inc <= 1'b1;
        end
        @(posedge clk_dsp);
        st_fifo_overflow_inc <= 1'b0;
      end
      begin
        @(posedge clk_fec);
        st_frame_written_inc <= 1'b1;
        st_axi_error_inc <= 1'b1;
        repeat (7) @(posedge clk_fec);
        st_frame_written_inc <= 1'b0;
        st_frame_decoded_inc <= 1'b1;
        repeat (2) @(posedge clk_fec);
        st_frame_decoded_inc <= 1'b0;
        st_frame_dropped_inc <= 1'b1;
        @(posedge clk_fec);
        st_frame_dropped_inc <= 1'b0;
        st_axi_error_inc <= 1'b0;
        st_last_decode_cycles <= 32'd438_528;
        st_dec_busy <= 1'b1;
        st_failed_slots <= 7'b101_0011;
      end
    join
    repeat (20) @(posedge clk);
    read_reg(5'h10, value);
    check(value == 32'd5, $sformatf("SYM_DROPPED %0d", value));
    read_reg(5'h11, value);
    check(value == 32'd3, $sformatf("FIFO_OVERFLOW %0d", value));
    read_reg(5'h12, value);
    check(value == 32'd7, $sformatf("FRAMES_WRITTEN %0d", value));
    read_reg(5'h13, value);
    check(value == 32'd2, $sformatf("FRAMES_DECODED %0d", value));
    read_reg(5'h14, value);
    check(value == 32'd1, $sformatf("FRAMES_DROPPED %0d", value));
    read_reg(5'h15, value);
    check(value == 32'd10, $sformatf("AXI_ERRORS %0d", value));
    read_reg(5'h16, value);
    check(value == 32'd438_528, $sformatf("LAST_DECODE_CYCLES %0d", value));
    read_reg(5'h17, value);
    check(value == 32'h53, $sformatf("FAILED_SLOTS %0h", value));
    read_reg(A_STATUS, value);
    check(value == 32'h7, $sformatf("STATUS %0h", value));

    // saturation
    @(posedge clk_dsp);
    st_fifo_overflow_inc <= 1'b1;
    repeat (65540) @(posedge clk_dsp);
    st_fifo_overflow_inc <= 1'b0;
    repeat (10) @(posedge clk);
    read_reg(5'h11, value);
    check(value == 32'hFFFF, $sformatf("FIFO_OVERFLOW saturates, %0h", value));

    // ring reset alone in mid-packet, then a packet in the first cycle after release
    write_reg(A_NCO_FREQ, 32'h0123_4567);
    write_reg(A_DRAM_BASE, 32'h8000_0000);
    repeat (20) @(posedge clk);
    check(cfg_nco_freq == 32'h0123_4567 && cfg_dram_base == 32'h8000_0000, "settings before the ring reset");
    changes_before = nco_changes;
    fec_before = fec_changes;
    begin
      logic [7:0] data[8];
      int length;
      logic [7:0] reply[8];
      data = '{NODE, {3'b100, A_NCO_FREQ}, 8'hAA, 8'hBB, 8'hCC, 8'hDD, 8'h00, 8'h00};
      for (int i = 0; i < 6; i++) begin
        ring_in_valid <= 1'b1;
        ring_in_data <= data[i];
        if (i == 3) begin
          fork
            begin
              #7000;
              rst_n <= 1'b0;
            end
          join_none
        end
        @(posedge clk);
      end
      ring_in_valid <= 1'b0;
      ring_in_data <= 8'd0;
      repeat (3) @(posedge clk);
      #1;
      rst_n <= 1'b1;
      rx_lengths.delete();
      rx_bytes.delete();
      data = '{NODE, {3'b100, A_NCO_FREQ}, 8'h55, 8'h55, 8'h55, 8'h55, 8'h00, 8'h00};
      send(6, data);
      receive(length, reply);
      check(length == 0, "packet in the first cycle after the ring reset passed");
    end
    wait_node_open(count);
    $display("node open %0d ring cycles after the ring reset", count);
    wait_open("ring reset");
    check_defaults("ring reset");
    check(nco_changes - changes_before == 1, $sformatf("NCO changed %0d times over the ring reset",
                                                       nco_changes - changes_before));
    check(fec_changes - fec_before == 1, "DRAM base changed other than once over the ring reset");
    read_reg(5'h11, value);
    check(value == 32'hFFFF, $sformatf("FIFO_OVERFLOW kept through the ring reset, %0h", value));
    read_reg(5'h10, value);
    check(value == 32'd5, $sformatf("SYM_DROPPED kept through the ring reset, %0d", value));
    check_read_equals_effect("ring reset");

    // dsp reset alone, long, with writes while it is held and one in the first cycle after it
    write_reg(A_CTRL, 32'h7);
    write_reg(A_NCO_FREQ, 32'hCAFE_0001);
    write_reg(A_SYM_OFFSET, 32'h0ABC);
    write_reg(A_FRAME_ALIGN, 32'h1F3);
    write_reg(A_SOFT, 32'h25);
    write_reg(A_DRAM_BASE, 32'h4000_0000);
    write_reg(A_SLOTS, 32'h25);
    repeat (20) @(posedge clk);
    fec_before = fec_changes;
    count = frame_align_strobes;
    fork
      dsp_reset(400);
      begin
        repeat (10) @(posedge clk);
        check(dsp_open === 1'b0, "dsp_open low in dsp reset");
        check_domain_defaults("in dsp reset", 0, 5);
        check(fec_open === 1'b1, "fec_open stays high through a dsp reset");
        write_reg(A_SOFT, 32'h3A);
        write_reg(A_FRAME_ALIGN, 32'h011);
        read_reg(A_STATUS, value);
        check(value[0] == 1'b0 && value[1] == 1'b1, $sformatf("STATUS in dsp reset %0h", value));
      end
    join
    @(posedge clk);
    write_reg(A_NCO_FREQ, 32'hCAFE_0002);
    wait_open("dsp reset");
    repeat (20) @(posedge clk);
    check(frame_align_strobes == count + 1, $sformatf("%0d frame align strobes after the dsp reset, expected 1",
                                                      frame_align_strobes - count));
    check(fec_changes == fec_before, "fec settings moved during a dsp reset");
    check(cfg_nco_freq == 32'hCAFE_0002 && cfg_soft_shift == 4'hA && cfg_frame_align == 9'h011,
          "dsp settings after reload");
    read_reg(5'h11, value);
    check(value == 32'd0, $sformatf("FIFO_OVERFLOW cleared by the dsp reset, %0h", value));
    read_reg(5'h10, value);
    check(value == 32'd0, $sformatf("SYM_DROPPED cleared by the dsp reset, %0d", value));
    check_read_equals_effect("dsp reset");

    // dsp reset alone, one cycle, in mid-traffic
    changes_before = nco_changes;
    fork
      begin
        repeat (2) @(posedge clk);
        #3000;
        dsp_reset(1);
      end
      begin
        write_reg(A_FRAME_ALIGN, 32'h0AA);
        write_reg(A_NCO_FREQ, 32'hCAFE_0003);
      end
    join
    wait_open("short dsp reset");
    repeat (20) @(posedge clk);
    check(cfg_nco_freq == 32'hCAFE_0003, "NCO after a short dsp reset");
    check_read_equals_effect("short dsp reset");

    // fec reset alone with decode starts in reset and in the first cycle after it
    repeat (2) begin
      @(posedge clk_dsp);
      st_sym_dropped_inc <= 1'b1;
      @(posedge clk_dsp);
      st_sym_dropped_inc <= 1'b0;
    end
    write_reg(A_DEC_CMD, 32'h0000_0123);
    write_reg(A_FEC_MODE, 32'h0000_000A);
    write_reg(A_SLOT_STRIDE, 32'h0005_9380);
    repeat (20) @(posedge clk);
    count = dec_cmd_strobes;
    changes_before = nco_changes;
    fork
      fec_reset(300);
      begin
        repeat (10) @(posedge clk);
        check(fec_open === 1'b0, "fec_open low in fec reset");
        check_domain_defaults("in fec reset", 6, 15);
        write_reg(A_DEC_CMD, 32'h8000_0045);
      end
    join
    @(posedge clk);
    write_reg(A_DEC_CMD, 32'h8000_0162);
    wait_open("fec reset");
    repeat (20) @(posedge clk);
    check(dec_cmd_strobes == count + 1, $sformatf("%0d decode strobes after the fec reset, expected 1",
                                                  dec_cmd_strobes - count));
    check(cfg_dec_slot_a == 3'd2 && cfg_dec_slot_b == 3'd6 && cfg_dec_use_b == 1'b1, "decode slots");
    check(nco_changes == changes_before, "dsp settings moved during a fec reset");
    for (int address = 5'h12; address <= 5'h15; address++) begin
      read_reg(5'(address), value);
      check(value == 32'd0, $sformatf("fec counter %0h cleared by the fec reset, %0d", address, value));
    end
    read_reg(5'h10, value);
    check(value == 32'd2, $sformatf("dsp counters kept through the fec reset, %0d", value));
    check_read_equals_effect("fec reset");

    // ring reset while a fast domain is held in reset: the status copy clears
    // with the ring although no round trip brings a new one
    repeat (3) begin
      @(posedge clk_fec);
      st_frame_written_inc <= 1'b1;
      @(posedge clk_fec);
      st_frame_written_inc <= 1'b0;
    end
    repeat (20) @(posedge clk);
    read_reg(5'h12, value);
    check(value == 32'd3, $sformatf("FRAMES_WRITTEN before the ring reset, %0d", value));
    fork
      fec_reset(1200);
      begin
        repeat (5) @(posedge clk);
        ring_reset(3);
        wait_node_open(count);
        read_reg(5'h12, value);
        check(rst_fec_n === 1'b0, "fec reset ended before the status copy was read");
        check(value == 32'd0, $sformatf("FRAMES_WRITTEN copy after a ring reset in fec reset, %0d", value));
      end
    join
    wait_node_open(count);
    wait_open("ring and fec reset");
    check_defaults("ring and fec reset");
    check_read_equals_effect("ring and fec reset");

    // random resets of every domain among writes
    stress(12);

    // gates shut without traffic
    repeat (40) @(posedge clk);
    check_quiet_window(400);

    $display("frame align strobes %0d, decode strobes %0d", frame_align_strobes, dec_cmd_strobes);
    if (errors == 0) begin
      $display("PASS ring_tb");
    end else begin
      $display("FAIL ring_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(64'd400_000_000_000);
    $error("timeout");
    $finish;
  end

endmodule
