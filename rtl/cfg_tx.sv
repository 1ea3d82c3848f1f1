// Ring side of one settings link: queue, transfer register and link states.
module cfg_tx #(
  parameter int                 ENTRIES  = 5,
  parameter logic [ENTRIES-1:0] CMD_MASK = '0,
  parameter logic [ENTRIES-1:0] RELOAD   = '1,     // entries sent again after each reset
  parameter logic [ENTRIES-1:0] ANSWER   = '0      // commands whose answer the status copy shows
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,
  input  logic                    scan_en,
  input  logic                    clear,

  input  logic [32*ENTRIES-1:0]   values,
  input  logic [ENTRIES-1:0]      written,
  input  logic [ENTRIES-1:0]      command,

  output logic                    xfer_req,
  output logic [3:0]              xfer_index,
  output logic [31:0]             xfer_data,
  output logic                    xfer_cmd,
  output logic                    ring_enable,
  input  logic                    xfer_ack,
  input  logic                    rx_ready,
  input  logic                    rx_enable,

  output logic                    status_load,
  output logic                    open,
  output logic                    settled,
  output logic [ENTRIES-1:0]      unanswered
);

  localparam logic [3:0] MARKER = 4'd14;
  localparam logic [3:0] NOP    = 4'd15;

  logic               ready_s;
  logic               enable_s;
  logic               ack_s;
  logic               ack_sync_rst_n;

  logic               up;          // ring side enabled
  logic               hold;        // crossing state held clear
  logic               link_up;
  logic               busy;
  logic               idle;
  logic               done;
  logic               marker_done;
  logic [ENTRIES-1:0] pending;
  logic [ENTRIES-1:0] commands;

  logic [ENTRIES-1:0] candidates;
  logic [3:0]         select;
  logic               found;
  logic [ENTRIES-1:0] select_mask;
  logic [31:0]        select_value;
  logic               send_cmd;
  logic [ENTRIES-1:0] issued;
  logic [ENTRIES-1:0] issued_cmd;

  logic               transfer_clk;
  logic               queue_load;
  logic               queue_clk;

  // SYNCHRONIZERS
  sync_2ff #(.WIDTH(2)) u_link_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     ({rx_ready, rx_enable}),
    .q     ({ready_s, enable_s})
  );

  assign ack_sync_rst_n = test_mode ? rst_n : !hold;

  sync_2ff #(.WIDTH(1)) u_ack_sync (
    .clk   (clk),
    .rst_n (ack_sync_rst_n),
    .d     (xfer_ack),
    .q     (ack_s)
  );

  // LINK STATES
  // The ring side goes down on its own clear or when the receiver drops ready.
  // It clears its toggle only once the receiver has disabled captures, and
  // comes up again only when the receiver reports ready after its own clean.
  always_ff @(posedge clk) begin
    if (clear) begin
      up <= 1'b0;
      hold <= !enable_s;
    end else if (up) begin
      if (!ready_s) begin
        up <= 1'b0;
      end
    end else if (hold) begin
      if (ready_s && !enable_s) begin
        up <= 1'b1;
        hold <= 1'b0;
      end
    end else if (!enable_s) begin
      hold <= 1'b1;
    end
  end

  assign ring_enable = up;
  assign link_up = up && enable_s;

  // REQUEST TOGGLE
  assign idle = link_up && !busy && (ack_s == xfer_req);
  assign done = link_up && busy && (ack_s == xfer_req);

  always_ff @(posedge clk) begin
    if (hold) begin
      xfer_req <= 1'b0;
    end else if (idle) begin
      xfer_req <= !xfer_req;
    end
  end

  always_ff @(posedge clk) begin
    if (!link_up) begin
      busy <= 1'b0;
    end else if (idle) begin
      busy <= 1'b1;
    end else if (done) begin
      busy <= 1'b0;
    end
  end

  // ENTRY SELECTION
  // Entries go out lowest first. The reload ends with the marker that opens
  // the domain, and commands wait until then. Idle rounds carry no entry and
  // refresh the status copies.
  assign candidates = marker_done ? (pending | commands) : pending;

  always_comb begin
    select = NOP;
    found = 1'b0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (candidates[i]) begin
        select = 4'(i);
        found = 1'b1;
      end
    end
  end

  always_comb begin
    select_mask = '0;
    select_value = 32'd0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (found && (select == 4'(i))) begin
        select_mask[i] = 1'b1;
        select_value = values[32*i +: 32];
      end
    end
  end

  assign send_cmd = marker_done && |(commands & select_mask);
  assign issued = idle ? select_mask : '0;
  assign issued_cmd = (idle && send_cmd) ? select_mask : '0;

  // TRANSFER REGISTER
  // Held from the request until the next one, so the receiver always
  // captures a stable word.
  clock_gate u_transfer_gate (
    .clk         (clk),
    .enable      (idle),
    .test_enable (scan_en),
    .reset_n     (1'b1),
    .gclk        (transfer_clk)
  );

  always_ff @(posedge transfer_clk) begin
    if (found) begin
      xfer_index <= select;
      xfer_data <= select_value;
    end else begin
      xfer_index <= marker_done ? NOP : MARKER;
      xfer_data <= 32'd0;
    end
    xfer_cmd <= send_cmd;
  end

  // QUEUE
  // A write that meets its own entry's issue keeps the entry pending, so the
  // new value follows. Commands survive a fast reset and wait for the marker,
  // so those written before the domain opens merge into one. Empty rounds
  // leave the queue as it is, and while the link is down it needs a clock only
  // until every entry is marked again.
  assign queue_load = clear || (idle && found) || (done && (xfer_index == MARKER)) || (|written)
                      || (|command) || (!link_up && ((pending != RELOAD) || marker_done));

  clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (queue_load),
    .test_enable (scan_en),
    .reset_n     (1'b1),
    .gclk        (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (clear || !link_up) begin
      pending <= RELOAD;
      marker_done <= 1'b0;
    end else begin
      pending <= (pending & ~issued) | written;
      marker_done <= marker_done || (done && (xfer_index == MARKER));
    end
  end

  always_ff @(posedge queue_clk) begin
    if (clear) begin
      commands <= '0;
    end else begin
      commands <= (commands & ~issued_cmd) | (command & CMD_MASK);
    end
  end

  // COMMANDS IN FLIGHT
  // A command of ANSWER is unanswered from its write until the second status copy after it is sent.
  // The copy of its own round was taken as the receiver captured it, before the receiver could act.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_answer
    if (ANSWER[i]) begin : g_tracked
      logic [1:0] answer_state;         // 0 answered, 1 queued, 2 sent, 3 one copy later

      always_ff @(posedge clk) begin
        if (clear) begin
          answer_state <= 2'd0;
        end else if (command[i]) begin
          answer_state <= 2'd1;
        end else if ((answer_state == 2'd1) && issued_cmd[i]) begin
          answer_state <= 2'd2;
        end else if ((answer_state != 2'd1) && done) begin
          answer_state <= (answer_state == 2'd2) ? 2'd3 : 2'd0;
        end
      end

      assign unanswered[i] = (answer_state != 2'd0);
    end else begin : g_untracked
      assign unanswered[i] = 1'b0;
    end
  end

  assign status_load = done;
  assign open = link_up && marker_done;
  assign settled = open || !ready_s;

endmodule
