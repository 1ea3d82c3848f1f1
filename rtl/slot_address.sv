// DRAM slot address, base plus slot times stride, by shift and add over four cycles.
module slot_address (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [2:0]  slot,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] cfg_dram_base,
  input  logic [31:0] cfg_slot_stride,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        done,
  output logic [31:0] address
);

  logic        running;
  logic [1:0]  step;
  logic [2:0]  slot_q;
  logic [31:0] stride;
  logic [31:0] base;
  logic [31:0] augend;
  logic [31:0] addend;

  // Slots are aligned to 128 bytes so that no read burst crosses a 4 KB boundary.
  assign stride = {cfg_slot_stride[31:7], 7'd0};
  assign base = {cfg_dram_base[31:7], 7'd0};

  // Slot bits from the top down, then the base.
  always_comb begin
    if (step == 2'd3) begin
      augend = address;
      addend = base;
    end else begin
      augend = {address[30:0], 1'b0};
      addend = slot_q[2'd2 - step] ? stride : 32'd0;
    end
  end

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      step <= 2'd0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        running <= 1'b1;
        step <= 2'd0;
      end else if (running) begin
        step <= step + 2'd1;
        if (step == 2'd3) begin
          running <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // ACCUMULATOR
  always_ff @(posedge clk) begin
    if (start) begin
      slot_q <= slot;
      address <= 32'd0;
    end else if (running) begin
      address <= augend + addend;
    end
  end

endmodule
