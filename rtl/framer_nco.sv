// Phase accumulator of the oscillator that steers the framer's derotation.
module framer_nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  input  logic [31:0] frequency,
  input  logic        advance,
  input  logic        symbol_start,
  output logic [9:0]  phase_index
);

  logic [31:0] phase;
  logic [31:0] step;                    // word of the current symbol
  logic [31:0] increment;

  // new word from sample 0 of each symbol
  assign increment = symbol_start ? frequency : step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      step <= '0;
    end else if (!run) begin
      phase <= '0;
      step <= frequency;
    end else if (advance) begin
      phase <= phase + increment;
      if (symbol_start) begin
        step <= frequency;
      end
    end
  end

  // round to the table's ten bits
  assign phase_index = phase[31:22] + {9'd0, phase[21]};

endmodule
