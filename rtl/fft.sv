// Symbol FFT with two ping-pong buffers of two banks: fill, transform in place, read out, release.
module fft (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        sym_wr_valid,
  input  logic [10:0] sym_wr_index,
  input  logic [31:0] sym_wr_data,
  input  logic        sym_wr_last,
  input  logic        sym_wr_frame_start,
  input  logic [8:0]  sym_wr_row,
  output logic        sym_buf_ready,
  output logic        bins_valid,
  output logic        bins_frame_start,
  output logic [8:0]  bins_row,
  input  logic        bin_rd_en,
  input  logic [10:0] bin_rd_index,
  output logic        bin_rd_valid,
  output logic [31:0] bin_rd_data,
  input  logic        bins_release,

  // self-test
  output logic        quiet,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [1:0]  bist_data,
  input  logic [1:0]  bist_mask,
  input  logic        bist_capture,
  input  logic        bist_compare,
  input  logic [1:0]  bist_expect,
  output logic [3:0]  bist_fail
);

  typedef enum logic [2:0] {
    Free,
    Filling,
    Full,
    Transforming,
    Done
  } buffer_state_t;

  buffer_state_t state [2];
  logic          fill_select;
  logic          engine_select;
  logic          out_select;
  logic [1:0]    tag_frame_start;
  logic [1:0][8:0] tag_row;
  logic          tag_load [2];
  logic          tag_clk [2];

  logic          fill_open;
  logic          fill_write;
  logic [9:0]    fill_word;
  logic          fill_bank;

  logic          engine_start;
  logic          engine_busy;
  logic          engine_done;
  logic          engine_read;
  logic          engine_write;
  logic [8:0]    engine_address [2];
  logic [63:0]   engine_word [2];
  logic [63:0]   engine_data [2];

  logic          out_ready;
  logic          out_read;
  logic [10:0]   out_position;
  logic          out_bank;
  logic          read_load;
  logic          read_clk;
  logic          read_valid [3];
  logic          read_buffer [3];
  logic          read_bank [3];
  logic          read_half [3];
  logic [63:0]   read_word;

  logic          next_enable [4];
  logic          next_write [4];
  logic [8:0]    next_address [4];
  logic [63:0]   next_data [4];
  logic [1:0]    next_mask [4];

  logic          mem_enable [4];
  logic [1:0]    mem_write;         // both banks of a buffer take one write request
  logic [3:0][8:0] mem_address;
  logic [3:0][63:0] mem_data;
  logic [3:0][1:0] mem_mask;
  logic [63:0]   mem_rdata [4];
  logic [3:0][63:0] bank_data;  // macro data registered at the pins
  logic          request_load [2];
  logic          request_clk [2];
  logic          bank_read [4];     // macro read in the cycle before
  logic          bank_clk [4];

  // A buffer that is only being filled holds nothing that a self-test could lose.
  assign quiet = ((state[0] == Free) | (state[0] == Filling))
               & ((state[1] == Free) | (state[1] == Filling))
               & ~engine_busy
               & ~(mem_enable[0] | mem_enable[1] | mem_enable[2] | mem_enable[3]);

  // FILL FROM THE FRAMER
  assign fill_open = (state[fill_select] == Free) | (state[fill_select] == Filling);
  assign fill_write = sym_wr_valid & fill_open;
  assign fill_word = sym_wr_index[9:0];
  assign fill_bank = ^fill_word;
  assign sym_buf_ready = fill_open;

  // ENGINE
  assign engine_start = ~engine_busy & (state[engine_select] == Full);

  assign engine_data[0] = engine_select ? bank_data[2] : bank_data[0];
  assign engine_data[1] = engine_select ? bank_data[3] : bank_data[1];

  fft_engine u_engine (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .start           (engine_start),
    .busy            (engine_busy),
    .done            (engine_done),
    .request_read    (engine_read),
    .request_write   (engine_write),
    .request_address (engine_address),
    .request_word    (engine_word),
    .bank_data       (engine_data)
  );

  // READ PORT, bins leave the transform in bit-reversed order
  assign out_ready = (state[out_select] == Done);
  assign out_read = bin_rd_en & out_ready;
  assign out_position = {<<{bin_rd_index}};
  assign out_bank = ^out_position[9:0];

  // The pipeline moves while a request is in flight and once more to clear bin_rd_valid.
  assign read_load = bin_rd_en | read_valid[0] | read_valid[1] | read_valid[2] | bin_rd_valid;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 3; stage++) begin
        read_valid[stage] <= 1'b0;
      end
    end else begin
      read_valid[0] <= bin_rd_en;
      read_valid[1] <= read_valid[0];
      read_valid[2] <= read_valid[1];
    end
  end

  always_ff @(posedge read_clk) begin
    read_buffer[0] <= out_select;
    read_bank[0] <= out_bank;
    read_half[0] <= out_position[10];
    for (int stage = 1; stage < 3; stage++) begin
      read_buffer[stage] <= read_buffer[stage-1];
      read_bank[stage] <= read_bank[stage-1];
      read_half[stage] <= read_half[stage-1];
    end
  end

  assign read_word = bank_data[{read_buffer[2], read_bank[2]}];

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_rd_valid <= 1'b0;
    end else begin
      bin_rd_valid <= read_valid[2];
    end
  end

  always_ff @(posedge read_clk) begin
    bin_rd_data <= read_half[2] ? read_word[63:32] : read_word[31:0];
  end

  assign bins_valid = out_ready;
  assign bins_frame_start = tag_frame_start[out_select];
  assign bins_row = tag_row[out_select];

  // BUFFER STATES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state[0] <= Free;
      state[1] <= Free;
      fill_select <= 1'b0;
      engine_select <= 1'b0;
      out_select <= 1'b0;
    end else begin
      if (fill_write & (sym_wr_index == 11'd0)) begin
        state[fill_select] <= Filling;
      end else if (fill_write & sym_wr_last & (state[fill_select] == Filling)) begin
        state[fill_select] <= Full;
        fill_select <= ~fill_select;
      end
      if (engine_start) begin
        state[engine_select] <= Transforming;
      end
      if (engine_done) begin
        state[engine_select] <= Done;
        engine_select <= ~engine_select;
      end
      if (bins_release & out_ready) begin
        state[out_select] <= Free;
        out_select <= ~out_select;
      end
    end
  end

  // TAGS OF A FULL BUFFER
  for (genvar b = 0; b < 2; b++) begin : g_tag
    assign tag_load[b] = fill_write & sym_wr_last & (fill_select == 1'(b));

    clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (tag_load[b]),
      .test_enable (scan_en),
      .reset_n     (1'b1),
      .gclk        (tag_clk[b])
    );

    always_ff @(posedge tag_clk[b]) begin
      tag_frame_start[b] <= sym_wr_frame_start;
      tag_row[b] <= sym_wr_row;
    end
  end

  // MACRO REQUESTS, one user per buffer
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      next_enable[m] = 1'b0;
      next_write[m] = 1'b0;
      next_address[m] = fill_word[8:0];
      next_data[m] = {sym_wr_data, sym_wr_data};
      next_mask[m] = sym_wr_index[10] ? 2'b10 : 2'b01;
      case (state[m/2])
        Transforming: begin
          next_enable[m] = engine_read | engine_write;
          next_write[m] = engine_write;
          next_address[m] = engine_address[m%2];
          next_data[m] = engine_word[m%2];
          next_mask[m] = 2'b11;
        end
        Free, Filling: begin
          next_enable[m] = fill_write & (fill_select == 1'(m/2)) & (fill_bank == 1'(m%2));
          next_write[m] = 1'b1;
        end
        Done: begin
          next_enable[m] = out_read & (out_select == 1'(m/2)) & (out_bank == 1'(m%2));
          next_address[m] = out_position[8:0];
        end
        default: begin
          next_enable[m] = 1'b0;
        end
      endcase
    end
  end

  // SYMBOL BUFFER MACROS, requests and read data registered at the pins
  // A buffer's request registers load whenever its user may access it, a superset of next_enable, so
  // the enable stays a few gates from the state registers and the ports. Between accesses they hold a
  // stale request, which the macro ignores because mem_enable is low.
  // The write request depends on the buffer state alone, so the two banks of a buffer share one register.
  for (genvar b = 0; b < 2; b++) begin : g_request
    assign request_load[b] = (state[b] == Transforming)
                           | (fill_write & (fill_select == 1'(b)))
                           | (out_read & (out_select == 1'(b)));

    clock_gate u_request_gate (
      .clk         (clk),
      .enable      (request_load[b]),
      .test_enable (scan_en),
      .reset_n     (rst_n),
      .gclk        (request_clk[b])
    );

    always_ff @(posedge request_clk[b] or negedge rst_n) begin
      if (!rst_n) begin
        mem_write[b] <= 1'b0;
      end else begin
        mem_write[b] <= next_write[2 * b];
      end
    end

    for (genvar h = 0; h < 2; h++) begin : g_half
      always_ff @(posedge request_clk[b]) begin
        mem_address[2 * b + h] <= next_address[2 * b + h];
        mem_data[2 * b + h] <= next_data[2 * b + h];
        mem_mask[2 * b + h] <= next_mask[2 * b + h];
      end
    end
  end

  // Read data is taken only in the cycle after a read, from a flag that is a register of its own.
  for (genvar m = 0; m < 4; m++) begin : g_bank
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        mem_enable[m] <= 1'b0;
        bank_read[m] <= 1'b0;
      end else begin
        mem_enable[m] <= next_enable[m];
        bank_read[m] <= mem_enable[m] & ~mem_write[m/2];
      end
    end

    clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (bank_read[m] | bist_capture),
      .test_enable (scan_en),
      .reset_n     (1'b1),
      .gclk        (bank_clk[m])
    );

    always_ff @(posedge bank_clk[m]) begin
      bank_data[m] <= mem_rdata[m];
    end

    sram_sp_512x64 u_sram (
      .clk   (clk),
      .en    (mem_enable[m]),
      .we    (mem_write[m/2]),
      .addr  (mem_address[m]),
      .wdata (mem_data[m]),
      .wmask ({{32{mem_mask[m][1]}}, {32{mem_mask[m][0]}}}),
      .rdata (mem_rdata[m]),

      .bist_en   (bist_en),
      .bist_men  (bist_men),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr),
      .bist_data (bist_data),
      .bist_mask (bist_mask)
    );

    mbist_compare #(.WIDTH(64)) u_compare (
      .data        (bank_data[m]),
      .compare     (bist_compare),
      .expect_bits (bist_expect),
      .fail        (bist_fail[m])
    );
  end

endmodule
