// Testbench of the register slice under random valid and ready.
`timescale 1ns/1ps
module axi_slice_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        s_valid = 1'b0;
  logic [15:0] s_data = '0;
  logic        s_ready;
  logic        m_valid;
  logic [15:0] m_data;
  logic        m_ready = 1'b0;

  always #(4.35) clk = ~clk;

  axi_slice #(
    .WIDTH (16)
  ) u_dut (
    .clk     (clk),
    .rst_n   (rst_n),
    .s_valid (s_valid),
    .s_data  (s_data),
    .s_ready (s_ready),
    .m_valid (m_valid),
    .m_data  (m_data),
    .m_ready (m_ready)
  );

  int          sent;
  int          taken;
  int          errors;
  int          stalls;
  logic        held;
  logic [15:0] held_data;

  // source: a counting sequence, valid held until taken
  always @(posedge clk) begin
    if (!rst_n) begin
      s_valid <= 1'b0;
      s_data  <= 16'd0;
    end else begin
      if (s_valid && s_ready) begin
        sent++;
        s_data <= s_data + 16'd1;
      end
      if (!s_valid || s_ready) begin
        s_valid <= ($urandom_range(0, 3) != 0);
      end
    end
  end

  // sink: each word exactly once and in order
  always @(posedge clk) begin
    m_ready <= ($urandom_range(0, 2) != 0);
    if (rst_n) begin
      if (held && (!m_valid || m_data != held_data)) begin
        $error("m_valid or m_data changed before the transfer");
        errors++;
      end
      held      <= m_valid & ~m_ready;
      held_data <= m_data;
      if (m_valid && !m_ready) begin
        stalls++;
      end
      if (m_valid && m_ready) begin
        if (m_data != taken[15:0]) begin
          $error("took word %0d, expected %0d", m_data, taken);
          errors++;
        end
        taken++;
      end
    end
  end

  initial begin
    repeat (3) @(posedge clk);
    if (s_ready || m_valid) begin
      $error("slice open during reset");
      errors++;
    end
    rst_n <= 1'b1;
    repeat (5000) @(posedge clk);
    if (taken < 2000 || taken + 2 < sent || stalls == 0) begin
      $error("%0d sent, %0d taken, %0d stalls", sent, taken, stalls);
      errors++;
    end
    $display("%0d words sent, %0d taken", sent, taken);
    if (errors == 0) begin
      $display("AXI_SLICE PASS");
    end else begin
      $error("AXI_SLICE FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
