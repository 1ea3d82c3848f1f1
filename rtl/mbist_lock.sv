// FIFO macro lock between the two self-test controllers, granted in clk_dsp to a request from clk_fec.
module mbist_lock (
  // dsp side
  input  logic dsp_clk,
  input  logic dsp_rst_n,
  input  logic dsp_free,          // no DSP test accepted, DSP_ENABLE clear and the chain quiet
  output logic grant,

  // fec side
  input  logic fec_clk,
  input  logic fec_rst_n,
  input  logic fec_want,          // the FEC test has been accepted
  output logic granted
);

  logic request;
  logic request_sync;
  logic grant_sync;

  // REQUEST
  // A new request rises only once the grant of the last one is seen low, so a grant seen high always
  // answers the request that stands.
  always_ff @(posedge fec_clk or negedge fec_rst_n) begin
    if (!fec_rst_n) begin
      request <= 1'b0;
    end else begin
      request <= fec_want && (request || !grant_sync);
    end
  end

  // The synchronizers keep no reset, so that a domain leaving reset sees the other side's flop at once.
  sync_2ff #(.WIDTH(1)) u_request_sync (
    .clk   (dsp_clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_sync)
  );

  // GRANT
  // Given only while the DSP side is free and held until the request falls, so a DSP test that
  // was accepted first keeps the macros and a grant once given is never taken back.
  always_ff @(posedge dsp_clk or negedge dsp_rst_n) begin
    if (!dsp_rst_n) begin
      grant <= 1'b0;
    end else begin
      grant <= request_sync && (grant || dsp_free);
    end
  end

  sync_2ff #(.WIDTH(1)) u_grant_sync (
    .clk   (fec_clk),
    .rst_n (1'b1),
    .d     (grant),
    .q     (grant_sync)
  );

  assign granted = grant_sync && request;

endmodule
