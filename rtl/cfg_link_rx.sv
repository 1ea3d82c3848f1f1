// Fast-domain side of one settings link: local clear, link states and capture events.
module cfg_link_rx (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,

  input  logic       xfer_req,
  input  logic [3:0] xfer_index,
  input  logic       ring_enable,
  output logic       xfer_ack,
  output logic       rx_ready,
  output logic       rx_enable,

  output logic       clear,
  output logic       capture,      // one cycle: xfer_index and the data are stable
  output logic       open
);

  localparam logic [3:0] MARKER = 4'd14;

  logic rst_q;
  logic ring_enable_s;
  logic req_s;
  logic req_sync_rst_n;
  logic clean;
  logic marker;

  // LOCAL CLEAR
  // Assertion is synchronized as well as release, so the settings and the
  // status snapshot change only on a clock edge.
  sync_2ff #(.WIDTH(1)) u_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (rst_q)
  );

  assign clear = test_mode ? !rst_n : !rst_q;

  // SYNCHRONIZERS
  sync_2ff #(.WIDTH(1)) u_enable_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (ring_enable),
    .q     (ring_enable_s)
  );

  assign req_sync_rst_n = test_mode ? rst_n : !clean;

  sync_2ff #(.WIDTH(1)) u_req_sync (
    .clk   (clk),
    .rst_n (req_sync_rst_n),
    .d     (xfer_req),
    .q     (req_s)
  );

  // LINK STATES
  // Captures stop first. The toggle and its synchronizer are cleaned only
  // after the ring side has gone down, and ready rises once that is done and
  // the local clear has ended.
  always_ff @(posedge clk) begin
    if (clear) begin
      rx_enable <= 1'b0;
      clean <= !ring_enable_s;
    end else if (rx_enable) begin
      if (!ring_enable_s) begin
        rx_enable <= 1'b0;
        clean <= 1'b1;
      end
    end else if (clean) begin
      if (ring_enable_s && rx_ready) begin
        rx_enable <= 1'b1;
        clean <= 1'b0;
      end
    end else if (!ring_enable_s) begin
      clean <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      rx_ready <= 1'b0;
    end else if (clean) begin
      rx_ready <= 1'b1;
    end
  end

  // ACKNOWLEDGE TOGGLE
  assign capture = rx_enable && (req_s != xfer_ack);
  assign marker = capture && (xfer_index == MARKER);

  always_ff @(posedge clk) begin
    if (clean) begin
      xfer_ack <= 1'b0;
    end else if (capture) begin
      xfer_ack <= req_s;
    end
  end

  // OPEN
  always_ff @(posedge clk) begin
    if (clear || !rx_enable) begin
      open <= 1'b0;
    end else if (marker) begin
      open <= 1'b1;
    end
  end

endmodule
