// DRAM slot address, base plus slot times stride, by shift and add over three cycles.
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
  logic [1:0]  bit_index;
  logic [2:0]  slot_q;
  logic [31:0] stride;
  logic [31:0] addend;

  // Slots are aligned to 128 bytes so that no read burst crosses a 4 KB boundary.
  assign stride = {cfg_slot_stride[31:7], 7'd0};

  always_comb begin
    case (bit_index)
      2'd0: addend = stride;
      2'd1: addend = {stride[30:0], 1'b0};
      default: addend = {stride[29:0], 2'b00};
    endcase
  end

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      bit_index <= 2'd0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        running <= 1'b1;
        bit_index <= 2'd0;
      end else if (running) begin
        bit_index <= bit_index + 2'd1;
        if (bit_index == 2'd2) begin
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
      address <= {cfg_dram_base[31:7], 7'd0};
    end else if (running && slot_q[bit_index]) begin
      address <= address + addend;
    end
  end

endmodule
