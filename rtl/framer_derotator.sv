// Derotator that shares one multiplier over the eight cycles between samples.
module framer_derotator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [15:0] sample_i,
  input  logic [15:0] sample_q,
  input  logic [9:0]  phase_index,
  output logic        finishing,
  output logic        busy,
  output logic [15:0] result_i,
  output logic [15:0] result_q
);

  logic [2:0]         step;             // 0 idle, 1..7 busy
  logic signed [15:0] x_i;
  logic signed [15:0] x_q;
  logic [9:0]         angle;
  logic [9:0]         lookup_angle;
  logic [8:0]         rom_address;
  logic [15:0]        rom_value;
  logic signed [15:0] table_value;
  logic signed [15:0] sine_value;
  logic signed [15:0] cosine_value;
  logic signed [15:0] factor_a;
  logic signed [15:0] factor_b;
  logic signed [31:0] product;
  logic signed [31:0] accumulator;
  logic signed [31:0] addend;
  logic signed [31:0] rounded;
  logic [15:0]        saturated;
  logic               running;
  logic               sample_clk;
  logic               sequence_clk;
  logic               sine_clk;
  logic               cosine_clk;
  logic               result_i_clk;
  logic               result_q_clk;

  // STEP SEQUENCE
  // The step counter, the table register, the product and the accumulator move on every cycle of a
  // sequence and stop with it.
  assign running = start | (step != 3'd0);

  clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (running),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gclk        (sequence_clk)
  );

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else if (start) begin
      step <= 3'd1;
    end else begin
      step <= step + 3'd1;
    end
  end

  assign finishing = (step == 3'd7);
  assign busy = (step != 3'd0);

  // SINE TABLE, sine at step 1, cosine at step 2
  assign lookup_angle = (step == 3'd1) ? angle : angle + 10'd256;
  assign rom_address = lookup_angle[8] ? 9'd256 - {1'b0, lookup_angle[7:0]} : {1'b0, lookup_angle[7:0]};

  framer_sine_rom u_sine_rom (
    .address (rom_address),
    .value   (rom_value)
  );

  clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .reset_n     (1'b1),
    .gclk        (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    x_i <= sample_i;
    x_q <= sample_q;
    angle <= phase_index;
  end

  always_ff @(posedge sequence_clk) begin
    if (lookup_angle[9]) begin
      table_value <= -rom_value;
    end else begin
      table_value <= rom_value;
    end
  end

  clock_gate u_sine_gate (
    .clk         (clk),
    .enable      (step == 3'd2),
    .test_enable (scan_en),
    .reset_n     (1'b1),
    .gclk        (sine_clk)
  );

  always_ff @(posedge sine_clk) begin
    sine_value <= table_value;
  end

  clock_gate u_cosine_gate (
    .clk         (clk),
    .enable      (step == 3'd3),
    .test_enable (scan_en),
    .reset_n     (1'b1),
    .gclk        (cosine_clk)
  );

  always_ff @(posedge cosine_clk) begin
    cosine_value <= table_value;
  end

  // PRODUCTS q*s, i*c, i*s, q*c at steps 2..5
  always_comb begin
    case (step)
      3'd2: begin
        factor_a = x_q;
        factor_b = table_value;
      end
      3'd3: begin
        factor_a = x_i;
        factor_b = table_value;
      end
      3'd4: begin
        factor_a = x_i;
        factor_b = sine_value;
      end
      default: begin
        factor_a = x_q;
        factor_b = cosine_value;
      end
    endcase
  end

  always_ff @(posedge sequence_clk) begin
    product <= factor_a * factor_b;
  end

  // ACCUMULATE i = q*s + i*c, then q = q*c - i*s
  always_comb begin
    case (step)
      3'd3: addend = product;
      3'd5: addend = -product;
      default: addend = accumulator + product;
    endcase
  end

  always_ff @(posedge sequence_clk) begin
    accumulator <= addend;
  end

  // ROUND AND SATURATE
  assign rounded = (accumulator + 32'sd16384) >>> 15;

  always_comb begin
    if (rounded > 32'sd32767) begin
      saturated = 16'h7fff;
    end else if (rounded < -32'sd32768) begin
      saturated = 16'h8000;
    end else begin
      saturated = rounded[15:0];
    end
  end

  clock_gate u_result_i_gate (
    .clk         (clk),
    .enable      (step == 3'd5),
    .test_enable (scan_en),
    .reset_n     (1'b1),
    .gclk        (result_i_clk)
  );

  always_ff @(posedge result_i_clk) begin
    result_i <= saturated;
  end

  clock_gate u_result_q_gate (
    .clk         (clk),
    .enable      (finishing),
    .test_enable (scan_en),
    .reset_n     (1'b1),
    .gclk        (result_q_clk)
  );

  always_ff @(posedge result_q_clk) begin
    result_q <= saturated;
  end

endmodule
