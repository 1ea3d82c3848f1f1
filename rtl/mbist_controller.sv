// Memory self-test controller of one fast domain: March C- on two backgrounds with a write-mask element.
module mbist_controller #(
  parameter int PORTS      = 7,
  parameter int SMALL_BITS = 6       // address bits of the domain's smaller macro
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // control
  input  logic             start,           // command strobe from the settings link
  input  logic             refuse,          // the domain's enable is set or its work cannot be held
  input  logic             may_run,         // memories quiet and FIFO lock held
  output logic             hold,            // functional work held, WAIT to LEAVE
  output logic             active,          // BIST pins in use, ENTER to LEAVE
  output logic             finished,        // last cycle of LEAVE

  // BIST pins of every macro of the domain
  output logic             bist_en,
  output logic             bist_men_full,
  output logic             bist_men_small,
  output logic             bist_wen,
  output logic             bist_ren,
  output logic [8:0]       bist_addr,
  output logic [1:0]       bist_data,       // odd bits, even bits
  output logic [1:0]       bist_mask,

  // read data registers and compares
  output logic             capture_full,
  output logic             capture_small,
  output logic             compare_full,
  output logic             compare_small,
  output logic [1:0]       expect_bits,
  input  logic [PORTS-1:0] fail,

  // status
  output logic             st_busy,
  output logic             st_done,
  output logic             st_refused,
  output logic             st_waiting,
  output logic [PORTS-1:0] st_fail,
  output logic [3:0]       st_first_element,
  output logic [2:0]       st_first_port,
  output logic [8:0]       st_first_address
);

  localparam logic [3:0] LAST_ELEMENT = 4'd12;
  localparam logic [3:0] MASK_ELEMENT = 4'd6;

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    ENTER,
    RUN,
    FLUSH,
    LEAVE
  } state_t;

  state_t      state;
  logic [1:0]  count;                // cycles spent in ENTER, FLUSH and LEAVE
  logic [3:0]  element;
  logic [8:0]  address;
  logic [1:0]  operation;

  logic        accept;
  logic        down;
  logic        checkered;
  logic [3:0]  march;                // element within its background
  logic [1:0]  last_operation;
  logic        last_address;
  logic [8:0]  first_address;
  logic        step_read;
  logic [1:0]  step_value;           // background value 0 or 1 read or written
  logic [1:0]  step_data;
  logic [1:0]  step_mask;
  logic [1:0]  pattern_zero;
  logic        run_step;
  logic        run_end;

  logic        read_full;
  logic        read_small;
  logic [1:0]  expect_issued;
  logic [3:0]  element_issued;
  logic [3:0]  element_captured;
  logic [8:0]  address_captured;
  logic [3:0]  element_compared;
  logic [8:0]  address_compared;
  logic [1:0]  expect_captured;

  logic        any_fail;
  logic [2:0]  failing_port;

  logic        controller_load;
  logic        controller_clk;

  // CLOCK GATE
  // Open on a command and for the whole test, so the controller's registers hold while idle.
  assign controller_load = start || (state != IDLE);

  clock_gate u_controller_gate (
    .clk         (clk),
    .enable      (controller_load),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gclk        (controller_clk)
  );

  // ELEMENT DECODE
  assign checkered = (element > MASK_ELEMENT);
  assign march = checkered ? element - 4'd7 : element;
  assign down = (march == 4'd3) || (march == 4'd4);

  always_comb begin
    last_operation = 2'd1;
    if ((march == 4'd0) || (march == 4'd5)) begin
      last_operation = 2'd0;
    end else if (element == MASK_ELEMENT) begin
      last_operation = 2'd3;
    end
  end

  assign last_address = down ? (address == 9'd0) : (address == 9'd511);
  assign run_step = (state == RUN);
  assign run_end = run_step && (element == LAST_ELEMENT) && last_address && (operation == last_operation);

  // next element's first address: the down elements 3, 4, 10 and 11 start at the top
  always_comb begin
    first_address = 9'd0;
    if ((element == 4'd2) || (element == 4'd3) || (element == 4'd9) || (element == 4'd10)) begin
      first_address = 9'd511;
    end
  end

  // OPERATION DECODE
  // Elements 1 to 4 read the value that the element before wrote and write its complement.
  always_comb begin
    step_read = 1'b0;
    step_value = 2'b00;
    step_mask = 2'b11;
    case (march)
      4'd0: begin
        step_value = 2'b00;
      end
      4'd1, 4'd3: begin
        step_read = (operation == 2'd0);
        step_value = (operation == 2'd0) ? 2'b00 : 2'b11;
      end
      4'd2, 4'd4: begin
        step_read = (operation == 2'd0);
        step_value = (operation == 2'd0) ? 2'b11 : 2'b00;
      end
      4'd5: begin
        step_read = 1'b1;
        step_value = 2'b00;
      end
      default: begin
        step_read = 1'b0;
      end
    endcase

    // The mask element writes all ones under the even bits, then the odd pattern under the odd bits.
    if (element == MASK_ELEMENT) begin
      step_read = operation[0];
      case (operation)
        2'd0: begin
          step_value = 2'b11;
          step_mask = 2'b01;
        end
        2'd1: begin
          step_value = 2'b01;
        end
        2'd2: begin
          step_value = 2'b10;
          step_mask = 2'b10;
        end
        default: begin
          step_value = 2'b11;
        end
      endcase
    end
  end

  // C(a) has the even bits set at even addresses and the odd bits at odd ones.
  assign pattern_zero = checkered ? {address[0], ~address[0]} : 2'b00;
  assign step_data = (element == MASK_ELEMENT) ? step_value : step_value ^ pattern_zero;

  // SEQUENCE
  assign accept = start && (state == IDLE) && !refuse;

  always_ff @(posedge controller_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= 2'd0;
      element <= 4'd0;
      address <= 9'd0;
      operation <= 2'd0;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          count <= 2'd0;
          if (may_run) begin
            state <= ENTER;
          end
        end
        ENTER: begin
          count <= count + 2'd1;
          element <= 4'd0;
          address <= 9'd0;
          operation <= 2'd0;
          if (count == 2'd1) begin
            state <= RUN;
            count <= 2'd0;
          end
        end
        RUN: begin
          if (run_end) begin
            state <= FLUSH;
          end else if (operation != last_operation) begin
            operation <= operation + 2'd1;
          end else begin
            operation <= 2'd0;
            if (last_address) begin
              element <= element + 4'd1;
              address <= first_address;
            end else if (down) begin
              address <= address - 9'd1;
            end else begin
              address <= address + 9'd1;
            end
          end
        end
        FLUSH: begin
          count <= count + 2'd1;
          if (count == 2'd1) begin
            state <= LEAVE;
            count <= 2'd0;
          end
        end
        LEAVE: begin
          count <= count + 2'd1;
          if (count == 2'd1) begin
            state <= IDLE;
            count <= 2'd0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign hold = (state != IDLE);
  assign active = (state == ENTER) || (state == RUN) || (state == FLUSH) || (state == LEAVE);
  assign finished = (state == LEAVE) && (count == 2'd1);

  // BIST PINS
  // Registered, so that the long nets to the macros start at a flop. BIST_EN rises on entering
  // ENTER and falls on entering LEAVE, two cycles clear of any operation.
  always_ff @(posedge controller_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
      bist_men_full <= 1'b0;
      bist_men_small <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= 9'd0;
      bist_data <= 2'b00;
      bist_mask <= 2'b00;
      expect_issued <= 2'b00;
      element_issued <= 4'd0;
    end else begin
      if ((state == WAIT) && may_run) begin
        bist_en <= 1'b1;
      end else if ((state == FLUSH) && (count == 2'd1)) begin
        bist_en <= 1'b0;
      end
      bist_men_full <= run_step;
      bist_men_small <= run_step && (address[8:SMALL_BITS] == '0);
      bist_wen <= run_step && !step_read;
      bist_ren <= run_step && step_read;
      bist_addr <= address;
      bist_data <= step_data;
      bist_mask <= step_mask;
      expect_issued <= step_data;
      element_issued <= element;
    end
  end

  // READ PIPELINE
  // The read data registers take the word two edges after the issue and the compare's fail bits are
  // taken one edge later, so address and element follow the read for two stages.
  assign read_full = bist_men_full && bist_ren;
  assign read_small = bist_men_small && bist_ren;

  always_ff @(posedge controller_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_full <= 1'b0;
      capture_small <= 1'b0;
      compare_full <= 1'b0;
      compare_small <= 1'b0;
      expect_captured <= 2'b00;
      expect_bits <= 2'b00;
      element_captured <= 4'd0;
      address_captured <= 9'd0;
      element_compared <= 4'd0;
      address_compared <= 9'd0;
    end else begin
      capture_full <= read_full;
      capture_small <= read_small;
      expect_captured <= expect_issued;
      element_captured <= element_issued;
      address_captured <= bist_addr;
      compare_full <= capture_full;
      compare_small <= capture_small;
      expect_bits <= expect_captured;
      element_compared <= element_captured;
      address_compared <= address_captured;
    end
  end

  // STATUS
  assign any_fail = |fail;

  always_comb begin
    failing_port = 3'd0;
    for (int p = PORTS - 1; p >= 0; p--) begin
      if (fail[p]) begin
        failing_port = 3'(p);
      end
    end
  end

  always_ff @(posedge controller_clk or negedge rst_n) begin
    if (!rst_n) begin
      st_done <= 1'b0;
      st_refused <= 1'b0;
      st_fail <= '0;
      st_first_element <= 4'd0;
      st_first_port <= 3'd0;
      st_first_address <= 9'd0;
    end else if (accept) begin
      st_done <= 1'b0;
      st_refused <= 1'b0;
      st_fail <= '0;
      st_first_element <= 4'd0;
      st_first_port <= 3'd0;
      st_first_address <= 9'd0;
    end else begin
      if (start) begin
        st_refused <= 1'b1;
      end
      if (finished) begin
        st_done <= 1'b1;
      end
      if (any_fail && (st_fail == '0)) begin
        st_first_element <= element_compared;
        st_first_port <= failing_port;
        st_first_address <= address_compared;
      end
      st_fail <= st_fail | fail;
    end
  end

  assign st_busy = hold;
  assign st_waiting = (state == WAIT);

endmodule
