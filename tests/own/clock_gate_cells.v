// Models of the kit's latch clock gates, which the Liberty reader leaves out.
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input  GATE;
  input  CLK;
  input  SCE;

  reg open;

  always @(CLK or GATE or SCE) begin
    if (!CLK) begin
      open <= GATE | SCE;
    end
  end

  assign GCLK = CLK & open;
endmodule

module sg13g2_lgcp_1 (GCLK, GATE, CLK);
  output GCLK;
  input  GATE;
  input  CLK;

  reg open;

  always @(CLK or GATE) begin
    if (!CLK) begin
      open <= GATE;
    end
  end

  assign GCLK = CLK & open;
endmodule
