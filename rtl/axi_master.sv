// AXI4 master: single-byte soft-bit writes and burst read-back of two copies into staging.
module axi_master (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        fec_open,
  input  logic [31:0] cfg_dram_base,
  input  logic [31:0] cfg_slot_stride,
  input  logic        wr_valid,
  input  logic [31:0] wr_addr,
  input  logic [3:0]  wr_soft,
  output logic        wr_ready,
  output logic        wr_idle,
  output logic [7:0]  write_outstanding,
  output logic        write_response,
  output logic        write_error,
  input  logic        decode_start,
  input  logic [2:0]  decode_slot_a,
  input  logic [2:0]  decode_slot_b,
  input  logic        decode_use_a,
  input  logic        decode_use_b,
  output logic        read_done,
  output logic [14:0] stage_written_a,
  output logic [14:0] stage_written_b,
  input  logic [14:0] stage_freed,
  output logic        stage_wr_en,
  output logic [8:0]  stage_wr_addr,
  output logic [63:0] stage_wr_data,
  output logic        st_axi_error_inc,
  output logic [3:0]  m_axi_awid,
  output logic [31:0] m_axi_awaddr,
  output logic [7:0]  m_axi_awlen,
  output logic [2:0]  m_axi_awsize,
  output logic [1:0]  m_axi_awburst,
  output logic        m_axi_awvalid,
  input  logic        m_axi_awready,
  output logic [63:0] m_axi_wdata,
  output logic [7:0]  m_axi_wstrb,
  output logic        m_axi_wlast,
  output logic        m_axi_wvalid,
  input  logic        m_axi_wready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  m_axi_bid,          // one ID a direction
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]  m_axi_bresp,
  input  logic        m_axi_bvalid,
  output logic        m_axi_bready,
  output logic [3:0]  m_axi_arid,
  output logic [31:0] m_axi_araddr,
  output logic [7:0]  m_axi_arlen,
  output logic [2:0]  m_axi_arsize,
  output logic [1:0]  m_axi_arburst,
  output logic        m_axi_arvalid,
  input  logic        m_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  m_axi_rid,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [63:0] m_axi_rdata,
  input  logic [1:0]  m_axi_rresp,
  input  logic        m_axi_rlast,
  input  logic        m_axi_rvalid,
  output logic        m_axi_rready
);

  localparam int WRAP = 64;
  localparam int STEPS = 146176;
  localparam int CODED_BYTES = STEPS * 5 / 2;
  localparam int WRAP_BYTES = WRAP * 5 / 2;
  localparam int STREAM_WORDS = (CODED_BYTES + 2 * WRAP_BYTES) / 16;
  localparam int WRITE_LIMIT = 240;
  localparam int RING_WORDS = 256;

  typedef enum logic [2:0] {
    R_IDLE,
    R_BASE_A,
    R_BASE_B,
    R_RUN
  } read_state_t;

  // WRITE CHANNELS
  logic        aw_pending;
  logic        w_pending;
  logic        entry_busy;
  logic        retire;
  logic [3:0]  entry_soft;
  logic        b_fire;
  logic        b_error;
  logic        write_accept;
  logic        write_load;
  logic        write_clk;
  logic        entry_clk;

  assign entry_busy = aw_pending || w_pending;
  assign retire = entry_busy && (!aw_pending || m_axi_awready) && (!w_pending || m_axi_wready);
  // The write in the entry counts against the limit before its retire adds it to the count.
  assign wr_ready = fec_open && (write_outstanding < 8'(WRITE_LIMIT) - {7'd0, entry_busy})
                    && (!entry_busy || retire);
  assign wr_idle = !entry_busy;
  assign b_fire = m_axi_bvalid && m_axi_bready;
  assign b_error = b_fire && (m_axi_bresp != 2'b00);
  assign write_response = b_fire;
  assign write_error = b_error;
  assign write_accept = wr_valid && wr_ready;

  // Held high from the first cycle after reset, so it stays on the free clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axi_bready <= 1'b0;
    end else begin
      m_axi_bready <= 1'b1;
    end
  end

  // WRITE ENTRY AND COUNT
  // A response comes only for an outstanding write, so the count can move only
  // while a write waits, the entry is busy or the count is not zero.
  assign write_load = wr_valid || entry_busy || (write_outstanding != 8'd0);

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_load),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gclk        (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_pending <= 1'b0;
      w_pending <= 1'b0;
      write_outstanding <= 8'd0;
    end else begin
      if (write_accept) begin
        aw_pending <= 1'b1;
        w_pending <= 1'b1;
      end else begin
        if (m_axi_awready) begin
          aw_pending <= 1'b0;
        end
        if (m_axi_wready) begin
          w_pending <= 1'b0;
        end
      end
      write_outstanding <= write_outstanding + {7'd0, retire} - {7'd0, b_fire};
    end
  end

  clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (write_accept),
    .test_enable (scan_en),
    .reset_n     (1'b1),
    .gclk        (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    m_axi_awaddr <= wr_addr;
    entry_soft <= wr_soft;
  end

  assign m_axi_awid = 4'd0;
  assign m_axi_awlen = 8'd0;
  assign m_axi_awsize = 3'd0;
  assign m_axi_awburst = 2'b01;
  assign m_axi_awvalid = aw_pending;
  assign m_axi_wdata = {8{{4{entry_soft[3]}}, entry_soft}};
  assign m_axi_wstrb = 8'(1 << m_axi_awaddr[2:0]);
  assign m_axi_wlast = 1'b1;
  assign m_axi_wvalid = w_pending;

  // READ-BACK CONTROL
  read_state_t read_state;
  logic        use_a;
  logic        use_b;
  logic [2:0]  slot_a;
  logic [2:0]  slot_b;
  logic        base_start;
  logic [2:0]  base_slot;
  logic        base_done;
  logic [31:0] base_address;
  logic [31:0] base_a;
  logic [31:0] base_b;

  logic [1:0]  segment;
  logic [18:0] offset;                     // byte offset in the slot
  logic [15:0] segment_beats;              // beats left in the segment
  logic        ar_copy;                    // copy of the next burst, 1 = B
  logic        ar_finished;
  logic [14:0] reserved_a;
  logic [14:0] reserved_b;
  logic [4:0]  burst_beats;
  logic [3:0]  burst_words;
  logic        room_a;                     // ring A takes a burst of up to eight words
  logic        room_b;
  logic        ar_issue;
  logic        last_burst_of_segment;
  logic        read_load;
  logic        read_clk;
  logic        position_start;
  logic        position_load;
  logic        position_clk;
  logic        base_a_load;
  logic        base_a_clk;
  logic        base_b_load;
  logic        base_b_clk;
  logic        request_clk;

  assign base_slot = (read_state == R_BASE_A) ? slot_a : slot_b;

  slot_address u_slot_address (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .start           (base_start),
    .slot            (base_slot),
    .cfg_dram_base   (cfg_dram_base),
    .cfg_slot_stride (cfg_slot_stride),
    .done            (base_done),
    .address         (base_address)
  );

  always_comb begin
    burst_beats = 5'd16 - {1'b0, offset[6:3]};
    if (segment_beats < 16'(burst_beats)) begin
      burst_beats = segment_beats[4:0];
    end
  end

  assign burst_words = burst_beats[4:1];
  // The room flags lag the counters by a cycle. That is safe because an issue
  // sets ARVALID, so the next issue is two cycles away at least.
  assign ar_issue = (read_state == R_RUN) && fec_open && !ar_finished && !m_axi_arvalid
                    && (ar_copy ? room_b : room_a);
  assign last_burst_of_segment = (segment_beats == 16'(burst_beats));

  // Read-back state, copies and flags move from the decode start until the last
  // read request has been taken and read_done has pulsed.
  assign read_load = decode_start || (read_state != R_IDLE) || read_done || m_axi_arvalid;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_state <= R_IDLE;
      use_a <= 1'b0;
      use_b <= 1'b0;
      slot_a <= 3'd0;
      slot_b <= 3'd0;
      base_start <= 1'b0;
      m_axi_arvalid <= 1'b0;
      m_axi_rready <= 1'b0;
      read_done <= 1'b0;
      room_a <= 1'b0;
      room_b <= 1'b0;
    end else begin
      room_a <= (15'(reserved_a - stage_freed) <= 15'(RING_WORDS - 8));
      room_b <= (15'(reserved_b - stage_freed) <= 15'(RING_WORDS - 8));
      base_start <= 1'b0;
      read_done <= 1'b0;
      if (m_axi_arvalid && m_axi_arready) begin
        m_axi_arvalid <= 1'b0;
      end
      case (read_state)
        R_IDLE: begin
          if (decode_start) begin
            use_a <= decode_use_a;
            use_b <= decode_use_b;
            slot_a <= decode_slot_a;
            slot_b <= decode_slot_b;
            base_start <= 1'b1;
            read_state <= R_BASE_A;
          end
        end

        R_BASE_A: begin
          if (base_done) begin
            base_start <= 1'b1;
            read_state <= R_BASE_B;
          end
        end

        R_BASE_B: begin
          if (base_done) begin
            m_axi_rready <= 1'b1;
            read_state <= R_RUN;
          end
        end

        R_RUN: begin
          if (ar_issue) begin
            m_axi_arvalid <= 1'b1;
          end
          if ((!use_a || stage_written_a == 15'(STREAM_WORDS))
              && (!use_b || stage_written_b == 15'(STREAM_WORDS))) begin
            read_done <= 1'b1;
            m_axi_rready <= 1'b0;
            read_state <= R_IDLE;
          end
        end

        default: read_state <= R_IDLE;
      endcase
    end
  end

  // BURST POSITION
  assign position_start = (read_state == R_BASE_B) && base_done;
  assign position_load = position_start || ar_issue;

  clock_gate u_position_gate (
    .clk         (clk),
    .enable      (position_load),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gclk        (position_clk)
  );

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      segment <= 2'd0;
      offset <= 19'd0;
      segment_beats <= 16'd0;
      ar_copy <= 1'b0;
      ar_finished <= 1'b0;
      reserved_a <= 15'd0;
      reserved_b <= 15'd0;
    end else if (position_start) begin
      segment <= 2'd0;
      offset <= 19'(CODED_BYTES - WRAP_BYTES);
      segment_beats <= 16'(WRAP_BYTES / 8);
      ar_copy <= !use_a;
      ar_finished <= !use_a && !use_b;
      reserved_a <= 15'd0;
      reserved_b <= 15'd0;
    end else begin
      if (ar_copy) begin
        reserved_b <= reserved_b + {11'd0, burst_words};
      end else begin
        reserved_a <= reserved_a + {11'd0, burst_words};
      end
      if (!ar_copy && use_b) begin
        ar_copy <= 1'b1;
      end else begin
        ar_copy <= !use_a;
        if (!last_burst_of_segment) begin
          offset <= offset + {11'd0, burst_beats, 3'b000};
          segment_beats <= segment_beats - {11'd0, burst_beats};
        end else if (segment == 2'd0) begin
          segment <= 2'd1;
          offset <= 19'd0;
          segment_beats <= 16'(CODED_BYTES / 8);
        end else if (segment == 2'd1) begin
          segment <= 2'd2;
          offset <= 19'd0;
          segment_beats <= 16'(WRAP_BYTES / 8);
        end else begin
          ar_finished <= 1'b1;
        end
      end
    end
  end

  // SLOT BASES AND READ REQUEST
  assign base_a_load = base_done && (read_state == R_BASE_A);
  assign base_b_load = base_done && (read_state == R_BASE_B);

  clock_gate u_base_a_gate (
    .clk         (clk),
    .enable      (base_a_load),
    .test_enable (scan_en),
    .reset_n     (1'b1),
    .gclk        (base_a_clk)
  );

  clock_gate u_base_b_gate (
    .clk         (clk),
    .enable      (base_b_load),
    .test_enable (scan_en),
    .reset_n     (1'b1),
    .gclk        (base_b_clk)
  );

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (ar_issue),
    .test_enable (scan_en),
    .reset_n     (1'b1),
    .gclk        (request_clk)
  );

  always_ff @(posedge base_a_clk) begin
    base_a <= base_address;
  end

  always_ff @(posedge base_b_clk) begin
    base_b <= base_address;
  end

  always_ff @(posedge request_clk) begin
    m_axi_araddr <= (ar_copy ? base_b : base_a) + {13'd0, offset};
    m_axi_arlen <= {4'd0, 4'(burst_beats - 5'd1)};
  end

  assign m_axi_arid = 4'd1;
  assign m_axi_arsize = 3'd3;
  assign m_axi_arburst = 2'b01;

  // READ DATA TO STAGING
  // Two beats make one staging word of sixteen soft values, keeping the low nibble of each byte.
  logic        r_fire;
  logic        r_copy;
  logic        r_odd;
  logic        r_error;
  logic        r_error_burst;
  logic        r_error_pending;
  logic [31:0] r_nibbles;
  logic [31:0] r_hold;
  logic        data_load;
  logic        data_clk;
  logic        hold_load;
  logic        hold_clk;

  assign r_fire = m_axi_rvalid && m_axi_rready;
  assign r_error = m_axi_rresp != 2'b00;

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      r_nibbles[4 * n +: 4] = r_error ? 4'd0 : m_axi_rdata[8 * n +: 4];
    end
  end

  assign stage_wr_en = r_fire && r_odd;
  assign stage_wr_addr = {r_copy, r_copy ? stage_written_b[7:0] : stage_written_a[7:0]};
  assign stage_wr_data = {r_nibbles, r_hold};

  // Staging write position
  assign data_load = decode_start || (read_state == R_BASE_B) || r_fire;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_load),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gclk        (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      r_copy <= 1'b0;
      r_odd <= 1'b0;
      r_error_burst <= 1'b0;
      stage_written_a <= 15'd0;
      stage_written_b <= 15'd0;
    end else if (decode_start) begin
      stage_written_a <= 15'd0;
      stage_written_b <= 15'd0;
    end else if (read_state == R_BASE_B) begin
      r_copy <= !use_a;
      r_odd <= 1'b0;
      r_error_burst <= 1'b0;
      stage_written_a <= 15'd0;
      stage_written_b <= 15'd0;
    end else begin
      r_odd <= !r_odd;
      if (r_odd) begin
        if (r_copy) begin
          stage_written_b <= stage_written_b + 15'd1;
        end else begin
          stage_written_a <= stage_written_a + 15'd1;
        end
      end
      r_error_burst <= m_axi_rlast ? 1'b0 : (r_error_burst || r_error);
      if (m_axi_rlast && use_a && use_b) begin
        r_copy <= !r_copy;
      end
    end
  end

  // First beat of a word
  assign hold_load = r_fire && !r_odd;

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .reset_n     (1'b1),
    .gclk        (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    r_hold <= r_nibbles;
  end

  // ERROR COUNT
  // One pulse a cycle. The two flops take a B response at any time and stay on the free clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_error_pending <= 1'b0;
      st_axi_error_inc <= 1'b0;
    end else begin
      st_axi_error_inc <= b_error || r_error_pending;
      if (r_fire && m_axi_rlast && (r_error_burst || r_error)) begin
        r_error_pending <= 1'b1;
      end else if (!b_error) begin
        r_error_pending <= 1'b0;
      end
    end
  end

endmodule
