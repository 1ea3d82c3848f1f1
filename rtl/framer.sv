// Symbol framer: derotates accepted samples, finds symbols and drops the cyclic prefix.
module framer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cfg_dsp_enable,
  input  logic        dsp_open,
  input  logic [31:0] cfg_nco_freq,
  input  logic [11:0] cfg_sym_offset,
  input  logic [8:0]  cfg_frame_align,
  input  logic        cfg_frame_align_stb,
  input  logic        smp_valid,
  input  logic [15:0] smp_i,
  input  logic [15:0] smp_q,
  output logic        sym_wr_valid,
  output logic [10:0] sym_wr_index,
  output logic [31:0] sym_wr_data,
  output logic        sym_wr_last,
  output logic        sym_wr_frame_start,
  output logic [8:0]  sym_wr_row,
  input  logic        sym_buf_ready,
  output logic        st_sym_dropped_inc,
  output logic        busy              // a sample is on its way to the symbol buffers
);

  localparam logic [11:0] LastSample = 12'd2159;
  localparam logic [11:0] FirstPoint = 12'd112;

  logic        run;
  logic        accept;
  logic [11:0] skip_count;              // samples left before symbol 0
  logic [11:0] position;                // sample within the symbol, prefix included
  logic        in_symbols;
  logic        symbol_start;
  logic        is_point;
  logic        first_point;
  logic        keep_symbol;
  logic        write_point;
  logic        have_row;
  logic        align_pending;
  logic        align_now;
  logic [8:0]  next_row;
  logic [9:0]  phase_index;
  logic        finishing;
  logic [15:0] result_i;
  logic [15:0] result_q;
  logic        point_write;
  logic [10:0] point_index;
  logic        point_last;
  logic        count_load;
  logic        count_clk;
  logic        row_clk;
  logic        tag_clk;
  logic        output_clk;
  logic        derotating;

  assign run = cfg_dsp_enable & dsp_open;
  assign accept = smp_valid & run;

  // SYMBOL TIMING
  assign in_symbols = (skip_count == 12'd0);
  assign symbol_start = accept & in_symbols & (position == 12'd0);
  assign is_point = in_symbols & (position >= FirstPoint);
  assign first_point = in_symbols & (position == FirstPoint);
  assign write_point = first_point ? sym_buf_ready : keep_symbol;

  // The counters also load while the port is closed, to take the offset and clear the position.
  assign count_load = ~run | accept;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_load),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gclk        (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      skip_count <= '0;
      position <= '0;
      keep_symbol <= 1'b0;
    end else if (!run) begin
      skip_count <= cfg_sym_offset;
      position <= '0;
      keep_symbol <= 1'b0;
    end else begin
      keep_symbol <= write_point;
      if (!in_symbols) begin
        skip_count <= skip_count - 12'd1;
      end else if (position == LastSample) begin
        position <= '0;
      end else begin
        position <= position + 12'd1;
      end
    end
  end

  // DROPPED SYMBOL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_sym_dropped_inc <= 1'b0;
    end else begin
      st_sym_dropped_inc <= accept & first_point & ~sym_buf_ready;
    end
  end

  // ROW IN THE FRAME
  assign align_now = align_pending | cfg_frame_align_stb;
  assign next_row = align_now ? cfg_frame_align : (have_row ? sym_wr_row + 9'd1 : 9'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align_pending <= 1'b0;
      have_row <= 1'b0;
    end else begin
      if (symbol_start) begin
        align_pending <= 1'b0;
      end else if (cfg_frame_align_stb) begin
        align_pending <= 1'b1;
      end
      if (!run) begin
        have_row <= 1'b0;
      end else if (symbol_start) begin
        have_row <= 1'b1;
      end
    end
  end

  clock_gate u_row_gate (
    .clk         (clk),
    .enable      (symbol_start),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gclk        (row_clk)
  );

  always_ff @(posedge row_clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_wr_row <= '0;
      sym_wr_frame_start <= 1'b0;
    end else begin
      sym_wr_row <= next_row;
      sym_wr_frame_start <= (next_row == 9'd0);
    end
  end

  // OSCILLATOR AND DEROTATION
  framer_nco u_nco (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .run          (run),
    .frequency    (cfg_nco_freq),
    .advance      (accept),
    .symbol_start (symbol_start),
    .phase_index  (phase_index)
  );

  framer_derotator u_derotator (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (accept),
    .sample_i    (smp_i),
    .sample_q    (smp_q),
    .phase_index (phase_index),
    .finishing   (finishing),
    .busy        (derotating),
    .result_i    (result_i),
    .result_q    (result_q)
  );

  // POINT TAGS
  clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gclk        (tag_clk)
  );

  always_ff @(posedge tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      point_write <= 1'b0;
      point_index <= '0;
      point_last <= 1'b0;
    end else begin
      point_write <= is_point & write_point;
      point_index <= 11'(position - FirstPoint);
      point_last <= in_symbols & (position == LastSample);
    end
  end

  // OUTPUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_wr_valid <= 1'b0;
    end else begin
      sym_wr_valid <= finishing & point_write;
    end
  end

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (finishing),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gclk        (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_wr_index <= '0;
      sym_wr_last <= 1'b0;
    end else begin
      sym_wr_index <= point_index;
      sym_wr_last <= point_last;
    end
  end

  assign sym_wr_data = {result_q, result_i};
  assign busy = derotating | sym_wr_valid;

endmodule
