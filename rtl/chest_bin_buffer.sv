// Four-entry buffer for bins returned by the symbol buffer read port.
module chest_bin_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [31:0] push_data,
  input  logic        pop,
  output logic [2:0]  fill,
  output logic [31:0] head
);

  logic [31:0] entry [4];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  assign head = entry[read_pointer];

  // STORAGE
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= push_data;
    end
  end

  // POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      if (push && !pop) begin
        fill <= fill + 3'd1;
      end else if (pop && !push) begin
        fill <= fill - 3'd1;
      end
    end
  end

endmodule
