// Ring packet node: forwards foreign packets and answers its own.
module ring_node #(
  parameter logic [7:0] NODE_ID = 8'h01
) (
  input  logic        clk,
  input  logic        clear,
  input  logic        scan_en,
  input  logic        ready,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  output logic [4:0]  reg_address,
  input  logic [31:0] reg_read_data,
  input  logic        reg_mapped,
  input  logic        reg_writable,
  output logic        reg_write,
  output logic [4:0]  reg_write_address,
  output logic [31:0] reg_write_data
);

  logic        in_valid_q;
  logic [7:0]  in_data_q;
  logic        in_sampled;    // in_valid_q holds a value taken from the pin
  logic [2:0]  position;      // byte position of in_data_q in its packet, 7 past the end
  logic        armed;
  logic        addressed;
  logic        execute_read;
  logic        execute_write;
  logic [4:0]  address_q;
  logic [31:0] shift;
  logic        out_valid_q;
  logic [7:0]  out_data_q;

  logic        pass;
  logic        command_byte;
  logic        data_byte;
  logic        answer;
  logic        error;

  logic        header_load;
  logic        header_clk;
  logic        shift_load;
  logic        shift_clk;
  logic        out_load;
  logic        out_clk;

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    if (clear) begin
      in_valid_q <= 1'b0;
      in_data_q <= 8'd0;
    end else begin
      in_valid_q <= ring_in_valid;
      in_data_q <= ring_in_data;
    end
  end

  always_ff @(posedge clk) begin
    in_sampled <= !clear;
  end

  // PACKET POSITION
  always_ff @(posedge clk) begin
    if (clear || !in_valid_q) begin
      position <= 3'd0;
    end else if (position != 3'd7) begin
      position <= position + 3'd1;
    end
  end

  // The node opens once the shadows are in effect and the pin has been seen
  // idle, so the first byte it takes is always a header. The cleared port
  // register of the cycle after the clear was never sampled and does not count.
  always_ff @(posedge clk) begin
    if (clear) begin
      armed <= 1'b0;
    end else if (ready && in_sampled && !in_valid_q) begin
      armed <= 1'b1;
    end
  end

  assign pass = armed && in_valid_q;
  assign command_byte = pass && (position == 3'd1);
  assign data_byte = pass && (position >= 3'd2) && (position <= 3'd5);

  // HEADER DECODE
  assign reg_address = in_data_q[4:0];
  assign answer = command_byte && addressed && !in_data_q[6];
  assign error = !reg_mapped || (in_data_q[7] && !reg_writable);

  // The header registers are read only in the command byte's cycle, so they
  // load on bytes 0 and 1 of a packet and may take any value after that.
  assign header_load = clear || (pass && (position <= 3'd1));

  clock_gate u_header_gate (
    .clk         (clk),
    .enable      (header_load),
    .test_enable (scan_en),
    .reset_n     (1'b1),
    .gclk        (header_clk)
  );

  always_ff @(posedge header_clk) begin
    if (clear) begin
      addressed <= 1'b0;
      execute_read <= 1'b0;
      execute_write <= 1'b0;
      address_q <= 5'd0;
    end else begin
      addressed <= (position == 3'd0) && (in_data_q == NODE_ID);
      execute_read <= answer && !in_data_q[7];
      execute_write <= answer && in_data_q[7] && !error;
      address_q <= in_data_q[4:0];
    end
  end

  // DATA SHIFT
  // One register serves both directions: read data leaves from the top while
  // the incoming data bytes enter at the bottom.
  assign shift_load = (answer && !in_data_q[7]) || data_byte;

  clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (shift_load),
    .test_enable (scan_en),
    .reset_n     (1'b1),
    .gclk        (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    if (answer && !in_data_q[7]) begin
      shift <= reg_read_data;
    end else begin
      shift <= {shift[23:0], in_data_q};
    end
  end

  // WRITE COMMIT
  // Only a packet of exactly six bytes writes, seen when valid falls.
  assign reg_write = execute_write && !in_valid_q && (position == 3'd6);
  assign reg_write_address = address_q;
  assign reg_write_data = shift;

  // OUTPUT REGISTERS
  // Idle output bytes are zero, so the registers need a clock only while a
  // byte passes and in the cycle after the last.
  assign out_load = clear || pass || out_valid_q;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .reset_n     (1'b1),
    .gclk        (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (clear) begin
      out_valid_q <= 1'b0;
      out_data_q <= 8'd0;
    end else begin
      out_valid_q <= pass;
      if (!pass) begin
        out_data_q <= 8'd0;
      end else if (answer) begin
        out_data_q <= {in_data_q[7], 1'b1, error, in_data_q[4:0]};
      end else if (data_byte && execute_read) begin
        out_data_q <= shift[31:24];
      end else begin
        out_data_q <= in_data_q;
      end
    end
  end

  assign ring_out_valid = out_valid_q;
  assign ring_out_data = out_data_q;

endmodule
