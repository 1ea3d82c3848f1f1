// Memory self-test fault runs of bbrx: one fault in one SRAM model per test, judged by the ring's status words.
`timescale 1ns/1ps
module mbist_fault_tb;

  // REGISTER MAP
  localparam logic [4:0] REG_CTRL = 5'h01;
  localparam logic [4:0] REG_STATUS = 5'h0B;
  localparam logic [4:0] REG_MBIST_START = 5'h0C;
  localparam logic [4:0] REG_MBIST_DSP = 5'h0D;
  localparam logic [4:0] REG_MBIST_FEC = 5'h0E;

  // A test takes 12,294 cycles of its clock, 106.9 us at most.
  localparam realtime TEST_TIME = 100000.0;
  localparam realtime POLL_TIME = 2000.0;
  localparam int      POLLS = 100;

  // CLOCKS
  logic clk_dsp = 1'b0;
  logic clk_fec = 1'b0;
  logic clk_ring = 1'b0;

  always #4.199 clk_dsp = ~clk_dsp;

  // 8.695 ns in whole picoseconds
  always begin
    #4.347 clk_fec = 1'b1;
    #4.348 clk_fec = 1'b0;
  end

  always #20.0 clk_ring = ~clk_ring;

  // RESETS AND TEST PINS
  // Each reset starts released and falls at 68 ns, so that every flop with an asynchronous reset sees
  // a falling edge.
  logic        rst_dsp_n = 1'b1;
  logic        rst_fec_n = 1'b1;
  logic        rst_ring_n = 1'b1;
  logic        scan_clk = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_occ_sel = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  // DESIGN
  // No samples, no AXI traffic and a ready stream consumer: both enables stay clear in every test.
  logic        smp_valid = 1'b0;
  logic [15:0] smp_i = '0;
  logic [15:0] smp_q = '0;
  logic [3:0]  m_axi_awid;
  logic [31:0] m_axi_awaddr;
  logic [7:0]  m_axi_awlen;
  logic [2:0]  m_axi_awsize;
  logic [1:0]  m_axi_awburst;
  logic        m_axi_awvalid;
  logic        m_axi_awready = 1'b1;
  logic [63:0] m_axi_wdata;
  logic [7:0]  m_axi_wstrb;
  logic        m_axi_wlast;
  logic        m_axi_wvalid;
  logic        m_axi_wready = 1'b1;
  logic [3:0]  m_axi_bid = '0;
  logic [1:0]  m_axi_bresp = '0;
  logic        m_axi_bvalid = 1'b0;
  logic        m_axi_bready;
  logic [3:0]  m_axi_arid;
  logic [31:0] m_axi_araddr;
  logic [7:0]  m_axi_arlen;
  logic [2:0]  m_axi_arsize;
  logic [1:0]  m_axi_arburst;
  logic        m_axi_arvalid;
  logic        m_axi_arready = 1'b1;
  logic [3:0]  m_axi_rid = '0;
  logic [63:0] m_axi_rdata = '0;
  logic [1:0]  m_axi_rresp = '0;
  logic        m_axi_rlast = 1'b0;
  logic        m_axi_rvalid = 1'b0;
  logic        m_axi_rready;
  logic        dec_valid;
  logic [31:0] dec_data;
  logic        dec_last;
  logic        dec_ready = 1'b1;
  logic        ring_in_valid;
  logic [7:0]  ring_in_data;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;

  bbrx dut (.*);

  tb_ring u_ring (
    .clk       (clk_ring),
    .in_valid  (ring_in_valid),
    .in_data   (ring_in_data),
    .out_valid (ring_out_valid),
    .out_data  (ring_out_data)
  );

  // KIT MODELS
  // The flat netlist keeps each macro under its RTL path as one escaped name.
`ifdef NETLIST
  `define BANK0     dut.\u_fft.g_bank[0].u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist
  `define BANK1     dut.\u_fft.g_bank[1].u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist
  `define BANK2     dut.\u_fft.g_bank[2].u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist
  `define BANK3     dut.\u_fft.g_bank[3].u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist
  `define ESTIMATES dut.\u_chest.u_estimates.u_macro .i_SRAM_1P_behavioral_bm_bist
  `define FIFO_LOW  dut.\u_xfifo.u_ram_low.u_macro .i_SRAM_2P_behavioral_bm_bist
  `define FIFO_HIGH dut.\u_xfifo.u_ram_high.u_macro .i_SRAM_2P_behavioral_bm_bist
  `define STAGING   dut.\u_fec_front.u_staging.u_macro .i_SRAM_1P_behavioral_bm_bist
  `define DECISIONS dut.\u_viterbi.u_traceback.u_decisions.u_macro .i_SRAM_1P_behavioral_bm_bist
`else
  `define BANK0     dut.u_fft.g_bank[0].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist
  `define BANK1     dut.u_fft.g_bank[1].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist
  `define BANK2     dut.u_fft.g_bank[2].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist
  `define BANK3     dut.u_fft.g_bank[3].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist
  `define ESTIMATES dut.u_chest.u_estimates.u_macro.i_SRAM_1P_behavioral_bm_bist
  `define FIFO_LOW  dut.u_xfifo.u_ram_low.u_macro.i_SRAM_2P_behavioral_bm_bist
  `define FIFO_HIGH dut.u_xfifo.u_ram_high.u_macro.i_SRAM_2P_behavioral_bm_bist
  `define STAGING   dut.u_fec_front.u_staging.u_macro.i_SRAM_1P_behavioral_bm_bist
  `define DECISIONS dut.u_viterbi.u_traceback.u_decisions.u_macro.i_SRAM_1P_behavioral_bm_bist
`endif

  // Macros by index: the four symbol buffers, the estimates, the FIFO's low and high macros, staging
  // and the traceback decisions. Side 1 is port B of a two-port macro.
  localparam int MACROS = 9;
  localparam int DEPTH [MACROS] = '{512, 512, 512, 512, 64, 512, 512, 512, 256};
  localparam int WIDTH [MACROS] = '{64, 64, 64, 64, 64, 32, 32, 64, 64};

  typedef struct {
    logic        enable;
    logic        write;
    logic        read;
    int          address;
    logic [63:0] data;
    logic [63:0] mask;
  } access_t;

  function automatic logic [63:0] array_word(int macro, int address);
    case (macro)
      0: return `BANK0.memory[address];
      1: return `BANK1.memory[address];
      2: return `BANK2.memory[address];
      3: return `BANK3.memory[address];
      4: return `ESTIMATES.memory[address];
      5: return {32'h0, `FIFO_LOW.mem_arr[address]};
      6: return {32'h0, `FIFO_HIGH.mem_arr[address]};
      7: return `STAGING.memory[address];
      default: return `DECISIONS.memory[address];
    endcase
  endfunction

  // Every change goes in as a nonblocking assignment, as the model's own writes do.
  task automatic set_array_word(int macro, int address, logic [63:0] value);
    case (macro)
      0: `BANK0.memory[address] <= value;
      1: `BANK1.memory[address] <= value;
      2: `BANK2.memory[address] <= value;
      3: `BANK3.memory[address] <= value;
      4: `ESTIMATES.memory[address] <= value;
      5: `FIFO_LOW.mem_arr[address] <= value[31:0];
      6: `FIFO_HIGH.mem_arr[address] <= value[31:0];
      7: `STAGING.memory[address] <= value;
      default: `DECISIONS.memory[address] <= value;
    endcase
  endtask

  function automatic logic [63:0] read_word(int macro, int side);
    case (macro)
      0: return `BANK0.dr_r;
      1: return `BANK1.dr_r;
      2: return `BANK2.dr_r;
      3: return `BANK3.dr_r;
      4: return `ESTIMATES.dr_r;
      5: return {32'h0, side ? `FIFO_LOW.dr_b_r : `FIFO_LOW.dr_a_r};
      6: return {32'h0, side ? `FIFO_HIGH.dr_b_r : `FIFO_HIGH.dr_a_r};
      7: return `STAGING.dr_r;
      default: return `DECISIONS.dr_r;
    endcase
  endfunction

  task automatic set_read_word(int macro, int side, logic [63:0] value);
    case (macro)
      0: `BANK0.dr_r <= value;
      1: `BANK1.dr_r <= value;
      2: `BANK2.dr_r <= value;
      3: `BANK3.dr_r <= value;
      4: `ESTIMATES.dr_r <= value;
      5: if (side) `FIFO_LOW.dr_b_r <= value[31:0]; else `FIFO_LOW.dr_a_r <= value[31:0];
      6: if (side) `FIFO_HIGH.dr_b_r <= value[31:0]; else `FIFO_HIGH.dr_a_r <= value[31:0];
      7: `STAGING.dr_r <= value;
      default: `DECISIONS.dr_r <= value;
    endcase
  endtask

  // The access that the macro will take at its next rising edge, from the model's own multiplexers.
  function automatic access_t next_access(int macro, int side);
    access_t result;
    case (macro)
      0: result = '{`BANK0.MEN_MUX, `BANK0.WEN_MUX, `BANK0.REN_MUX, int'(`BANK0.ADDR_MUX), `BANK0.DIN_MUX,
                    `BANK0.BM_MUX};
      1: result = '{`BANK1.MEN_MUX, `BANK1.WEN_MUX, `BANK1.REN_MUX, int'(`BANK1.ADDR_MUX), `BANK1.DIN_MUX,
                    `BANK1.BM_MUX};
      2: result = '{`BANK2.MEN_MUX, `BANK2.WEN_MUX, `BANK2.REN_MUX, int'(`BANK2.ADDR_MUX), `BANK2.DIN_MUX,
                    `BANK2.BM_MUX};
      3: result = '{`BANK3.MEN_MUX, `BANK3.WEN_MUX, `BANK3.REN_MUX, int'(`BANK3.ADDR_MUX), `BANK3.DIN_MUX,
                    `BANK3.BM_MUX};
      4: result = '{`ESTIMATES.MEN_MUX, `ESTIMATES.WEN_MUX, `ESTIMATES.REN_MUX, int'(`ESTIMATES.ADDR_MUX),
                    `ESTIMATES.DIN_MUX, `ESTIMATES.BM_MUX};
      5: begin
        if (side)
          result = '{`FIFO_LOW.B_MEN_MUX, `FIFO_LOW.B_WEN_MUX, `FIFO_LOW.B_REN_MUX, int'(`FIFO_LOW.B_ADDR_MUX),
                     {32'h0, `FIFO_LOW.B_DIN_MUX}, {32'h0, `FIFO_LOW.B_BM_MUX}};
        else
          result = '{`FIFO_LOW.A_MEN_MUX, `FIFO_LOW.A_WEN_MUX, `FIFO_LOW.A_REN_MUX, int'(`FIFO_LOW.A_ADDR_MUX),
                     {32'h0, `FIFO_LOW.A_DIN_MUX}, {32'h0, `FIFO_LOW.A_BM_MUX}};
      end
      6: begin
        if (side)
          result = '{`FIFO_HIGH.B_MEN_MUX, `FIFO_HIGH.B_WEN_MUX, `FIFO_HIGH.B_REN_MUX, int'(`FIFO_HIGH.B_ADDR_MUX),
                     {32'h0, `FIFO_HIGH.B_DIN_MUX}, {32'h0, `FIFO_HIGH.B_BM_MUX}};
        else
          result = '{`FIFO_HIGH.A_MEN_MUX, `FIFO_HIGH.A_WEN_MUX, `FIFO_HIGH.A_REN_MUX, int'(`FIFO_HIGH.A_ADDR_MUX),
                     {32'h0, `FIFO_HIGH.A_DIN_MUX}, {32'h0, `FIFO_HIGH.A_BM_MUX}};
      end
      7: result = '{`STAGING.MEN_MUX, `STAGING.WEN_MUX, `STAGING.REN_MUX, int'(`STAGING.ADDR_MUX),
                    `STAGING.DIN_MUX, `STAGING.BM_MUX};
      default: result = '{`DECISIONS.MEN_MUX, `DECISIONS.WEN_MUX, `DECISIONS.REN_MUX, int'(`DECISIONS.ADDR_MUX),
                          `DECISIONS.DIN_MUX, `DECISIONS.BM_MUX};
    endcase
    result.write = result.enable && result.write;
    result.read = result.enable && result.read && !result.write;
    return result;
  endfunction

  // CASES
  typedef struct {
    string name;
    bit    fec;                      // domain: 0 dsp, 1 fec
    int    port;
    string fault;
    int    word;
    int    bit_index;
    int    value;
    int    trigger;
    int    other_word;
    int    other_bit;
    int    fail;
    int    first_element;
    int    first_port;
    int    first_address;
  } fault_case;

  fault_case cases [$];

  // A field is a decimal number, a hex number after 0x, or "-" for none (-1). Anything else gives -2.
  function automatic int field_value(string text);
    string digits = "0123456789";
    int    first = 0;
    if (text == "-")
      return -1;
    if (text.len() > 2 && text.substr(0, 1) == "0x") begin
      digits = "0123456789abcdef";
      first = 2;
    end
    if (text.len() <= first)
      return -2;
    for (int k = first; k < text.len(); k++) begin
      bit found = 0;
      for (int d = 0; d < digits.len(); d++)
        found |= (text[k] == digits[d]);
      if (!found)
        return -2;
    end
    return first ? text.substr(2, text.len() - 1).atohex() : text.atoi();
  endfunction

  function automatic void split(string line, ref string fields [$]);
    int start = 0;
    fields = {};
    for (int k = 0; k <= line.len(); k++) begin
      if (k == line.len() || line[k] == ",") begin
        fields.push_back(line.substr(start, k - 1));
        start = k + 1;
      end
    end
  endfunction

  int errors = 0;
  int failed_cases = 0;

  function automatic void fail(string text);
    $display("ERROR %0t: %s", $time, text);
    errors++;
  endfunction

  // Each fault names the fields it uses, in the order word, bit, value, trigger, other word, other bit.
  function automatic string fields_used(string fault);
    case (fault)
      "none": return "------";
      "stuck", "transition": return "wbv---";
      "read_stuck", "write_stuck": return "-bv---";
      "decoder", "decoder_double": return "w---o-";
      "inversion": return "wb-tob";
      "idempotent", "state": return "wbvtob";
      "mask_written", "mask_not_written": return "wb----";
      default: return "";
    endcase
  endfunction

  function automatic int macro_of(bit fec, int port);
    if (!fec)
      return port;
    case (port)
      0: return 5;
      1: return 6;
      2: return 7;
      default: return 8;
    endcase
  endfunction

  function automatic string case_problem(fault_case entry, string fields [$]);
    string used;
    int    values [6];
    int    depth;
    int    width;
    used = fields_used(entry.fault);
    values = '{entry.word, entry.bit_index, entry.value, entry.trigger, entry.other_word, entry.other_bit};
    if (fields[1] != "dsp" && fields[1] != "fec")
      return $sformatf("domain %s", fields[1]);
    if (used == "")
      return $sformatf("fault %s", entry.fault);
    for (int k = 10; k < 14; k++)
      if (field_value(fields[k]) == -2)
        return $sformatf("field %0d is %s", k + 1, fields[k]);
    if (entry.fault == "none")
      return (entry.port == -1 && entry.fail == 0) ? "" : "a case without a fault must expect no fail";
    if (entry.port < 0 || entry.port > (entry.fec ? 3 : 6))
      return $sformatf("port %s", fields[2]);
    depth = DEPTH[macro_of(entry.fec, entry.port)];
    width = WIDTH[macro_of(entry.fec, entry.port)];
    for (int k = 0; k < 6; k++) begin
      if (values[k] == -2 || (used[k] == "-") != (values[k] == -1))
        return $sformatf("field %0d is %s for a %s fault", k + 5, fields[k + 4], entry.fault);
      if ((used[k] == "w" || used[k] == "o") && values[k] >= depth)
        return $sformatf("word %0d beyond the macro's %0d", values[k], depth);
      if (used[k] == "b" && values[k] >= width)
        return $sformatf("bit %0d beyond the macro's %0d", values[k], width);
      if ((used[k] == "v" || used[k] == "t") && values[k] > 1)
        return $sformatf("field %0d is %s, 0 or 1 expected", k + 5, fields[k + 4]);
    end
    if (entry.fail <= 0 || entry.first_element < 0 || entry.first_port < 0 || entry.first_address < 0)
      return "a case with a fault must expect a fail and its first failing read";
    return "";
  endfunction

  // The table's first line names its columns. A line that does not parse fails the run.
  task automatic load_cases(string file_name, string only);
    int     file;
    string  line;
    string  fields [$];
    string  problem;
    int     number = 0;
    file = $fopen(file_name, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", file_name));
      return;
    end
    while ($fgets(line, file) > 0) begin
      fault_case entry;
      number++;
      while (line.len() > 0 && (line[line.len() - 1] == "\n" || line[line.len() - 1] == "\r"))
        line = line.substr(0, line.len() - 2);
      if (number == 1 || line.len() == 0)
        continue;
      split(line, fields);
      if (fields.size() != 14) begin
        fail($sformatf("%s line %0d has %0d fields, 14 expected", file_name, number, fields.size()));
        continue;
      end
      entry.name = fields[0];
      entry.fec = (fields[1] == "fec");
      entry.port = field_value(fields[2]);
      entry.fault = fields[3];
      entry.word = field_value(fields[4]);
      entry.bit_index = field_value(fields[5]);
      entry.value = field_value(fields[6]);
      entry.trigger = field_value(fields[7]);
      entry.other_word = field_value(fields[8]);
      entry.other_bit = field_value(fields[9]);
      entry.fail = field_value(fields[10]);
      entry.first_element = field_value(fields[11]);
      entry.first_port = field_value(fields[12]);
      entry.first_address = field_value(fields[13]);
      problem = case_problem(entry, fields);
      if (problem != "")
        fail($sformatf("%s line %0d: %s", file_name, number, problem));
      else if (only == "" || only == entry.name)
        cases.push_back(entry);
    end
    $fclose(file);
  endtask

  // FAULT INJECTION
  // The testbench watches the model of the faulty macro from the outside. At every falling edge of the
  // port's clock it corrects the array or the read register after the access of the rising edge just
  // past, before the next rising edge reads them. Nothing else touches the model.
  bit          injecting = 1'b0;
  fault_case   idle;
  fault_case   active;
  int          macro;
  int          side;
  access_t     pending;
  logic [63:0] word_before;          // the faulty word as the last falling edge left it
  int          acted;

  task automatic set_bit(int address, int index, logic value);
    logic [63:0] word;
    word = array_word(macro, address);
    if (word[index] !== value) begin
      word[index] = value;
      set_array_word(macro, address, word);
      acted++;
    end
  endtask

  task automatic inject();
    logic [63:0] word;
    logic [63:0] other;
    logic [63:0] read_data;
    logic        old_bit;
    logic        new_bit;
    word = array_word(macro, active.word < 0 ? 0 : active.word);
    other = array_word(macro, active.other_word < 0 ? 0 : active.other_word);
    old_bit = word_before[active.bit_index < 0 ? 0 : active.bit_index];
    new_bit = word[active.bit_index < 0 ? 0 : active.bit_index];
    case (active.fault)
      // a cell holds one value
      "stuck": begin
        set_bit(active.word, active.bit_index, active.value[0]);
      end
      // the port's read path of one bit, at every address
      "read_stuck": begin
        read_data = read_word(macro, side);
        if (read_data[active.bit_index] !== active.value[0]) begin
          read_data[active.bit_index] = active.value[0];
          set_read_word(macro, side, read_data);
          acted++;
        end
      end
      // the port's write path of one bit, at every address
      "write_stuck": begin
        if (pending.write && pending.mask[active.bit_index])
          set_bit(pending.address, active.bit_index, active.value[0]);
      end
      // a cell that cannot rise (value 1) or cannot fall (value 0)
      "transition": begin
        if (pending.write && pending.address == active.word && old_bit === !active.value[0] && new_bit === active.value[0])
          set_bit(active.word, active.bit_index, !active.value[0]);
      end
      // the address reaches the other word in place of its own
      "decoder": begin
        if (pending.write && pending.address == active.word) begin
          set_array_word(macro, active.word, word_before);
          set_array_word(macro, active.other_word, (other & ~pending.mask) | (pending.data & pending.mask));
          acted++;
        end else if (pending.read && pending.address == active.word) begin
          set_read_word(macro, side, other);
          acted++;
        end
      end
      // the address reaches its own word and the other one, and a read gives the AND of both
      "decoder_double": begin
        if (pending.write && pending.address == active.word) begin
          set_array_word(macro, active.other_word, (other & ~pending.mask) | (pending.data & pending.mask));
          acted++;
        end else if (pending.read && pending.address == active.word) begin
          set_read_word(macro, side, word & other);
          acted++;
        end
      end
      // a transition of the aggressor cell to the trigger value inverts the victim
      "inversion": begin
        if (pending.write && pending.address == active.word && old_bit === !active.trigger[0] && new_bit === active.trigger[0])
          set_bit(active.other_word, active.other_bit, !other[active.other_bit]);
      end
      // a transition of the aggressor cell to the trigger value sets the victim to the value
      "idempotent": begin
        if (pending.write && pending.address == active.word && old_bit === !active.trigger[0] && new_bit === active.trigger[0])
          set_bit(active.other_word, active.other_bit, active.value[0]);
      end
      // the victim holds the value while the aggressor cell holds the trigger value
      "state": begin
        if (new_bit === active.trigger[0])
          set_bit(active.other_word, active.other_bit, active.value[0]);
      end
      // the bit of that word is written while its mask bit is 0
      "mask_written": begin
        if (pending.write && pending.address == active.word && !pending.mask[active.bit_index])
          set_bit(active.word, active.bit_index, pending.data[active.bit_index]);
      end
      // the bit of that word takes the AND of its own and its neighbour's mask bit
      "mask_not_written": begin
        if (pending.write && pending.address == active.word && pending.mask[active.bit_index]
            && !pending.mask[active.bit_index ^ 1])
          set_bit(active.word, active.bit_index, old_bit);
      end
      default: begin
      end
    endcase
  endtask

  // The corrections land in this time step's nonblocking region, so the words are read back in the
  // next one.
  task automatic falling_edge();
    inject();
    pending = next_access(macro, side);
    #0.1;
    if (active.word >= 0)
      word_before = array_word(macro, active.word);
  endtask

  always @(negedge clk_dsp) begin
    if (injecting && !active.fec)
      falling_edge();
  end

  always @(negedge clk_fec) begin
    if (injecting && active.fec)
      falling_edge();
  end

  // SET-UP
  // The resets are asserted at 68 ns and released 2 ns after a rising edge of their own clocks. CTRL
  // keeps its reset value, so both enables are clear, and STATUS shows both domains open once the
  // settings have reached them.
  task automatic reset_all();
    logic [31:0] value;
    bit          ok = 0;
    int          tries = 0;
    #68;
    rst_dsp_n = 1'b0;
    rst_fec_n = 1'b0;
    rst_ring_n = 1'b0;
    #200;
    @(posedge clk_ring);
    #2;
    rst_ring_n = 1'b1;
    repeat (4) @(posedge clk_ring);
    while (!ok && tries < 40) begin
      u_ring.try_read(REG_STATUS, value, ok);
      tries++;
    end
    if (!ok)
      fail("the ring node did not open after reset");
    u_ring.write(REG_CTRL, 32'h0);
    @(posedge clk_fec);
    #2;
    rst_fec_n = 1'b1;
    @(posedge clk_dsp);
    #2;
    rst_dsp_n = 1'b1;
    tries = 0;
    do begin
      u_ring.read(REG_STATUS, value);
      tries++;
    end while ((value & 32'h3) != 32'h3 && tries < 50);
    if ((value & 32'h3) != 32'h3)
      fail($sformatf("domains not open after reset, STATUS %08h", value));
  endtask

  // RUN
  // MBIST_DSP and MBIST_FEC share one layout: BUSY 0, DONE 1, REFUSED 2, WAITING 3, FAIL from 8,
  // FIRST_ELEMENT 19:16, FIRST_PORT 22:20 and FIRST_ADDRESS 31:23.
  task automatic run_case(fault_case entry);
    logic [31:0] status;
    logic [31:0] other_status;
    logic [31:0] other_after;
    int          polls = 0;
    int          fail_bits;
    int          element;
    int          port;
    int          address;
    int          failures;
    string       result;
    realtime     started;

    failures = errors;
    active = entry;
    macro = macro_of(entry.fec, entry.port);
    side = entry.fec && entry.port < 2;
    acted = 0;
    pending = '{default: 0};

    // Each test starts from an array of zeros, so that element 0 makes no transition.
    if (entry.fault != "none") begin
      for (int address = 0; address < DEPTH[macro]; address++)
        set_array_word(macro, address, 64'h0);
      #1;
      word_before = '0;
      injecting = 1'b1;
    end

    u_ring.read(entry.fec ? REG_MBIST_DSP : REG_MBIST_FEC, other_status);
    started = $realtime;
    u_ring.write(REG_MBIST_START, entry.fec ? 32'h2 : 32'h1);
    #(TEST_TIME);
    do begin
      #(POLL_TIME);
      u_ring.read(entry.fec ? REG_MBIST_FEC : REG_MBIST_DSP, status);
      polls++;
    end while (status[0] !== 1'b0 && polls < POLLS);
    injecting = 1'b0;
    u_ring.read(entry.fec ? REG_MBIST_DSP : REG_MBIST_FEC, other_after);

    fail_bits = entry.fec ? int'(status[11:8]) : int'(status[14:8]);
    element = status[19:16];
    port = status[22:20];
    address = status[31:23];
    result = $sformatf("status %08h: FAIL %02h, element %0d, port %0d, address %0d", status, fail_bits, element,
                       port, address);
    if ($isunknown(status))
      fail($sformatf("%s: unknown bits in %s", entry.name, result));
    else if (status[0])
      fail($sformatf("%s: still busy after %0.1f us", entry.name, ($realtime - started) / 1.0e3));
    else if (status[3:1] != 3'b001)
      fail($sformatf("%s: not done or refused, %s", entry.name, result));
    else if (fail_bits != entry.fail)
      fail($sformatf("%s: FAIL %02h expected, %s", entry.name, entry.fail, result));
    else if (entry.fail == 0 && status[31:16] != 16'h0)
      fail($sformatf("%s: FIRST fields set with FAIL clear, %s", entry.name, result));
    else if (entry.fail != 0 && (element != entry.first_element || port != entry.first_port
             || address != entry.first_address))
      fail($sformatf("%s: first failing read element %0d, port %0d, address %0d expected, %s", entry.name,
                     entry.first_element, entry.first_port, entry.first_address, result));
    if (entry.fault != "none" && acted == 0)
      fail($sformatf("%s: the fault never acted", entry.name));
    if (other_after !== other_status)
      fail($sformatf("%s: the other domain's status changed from %08h to %08h", entry.name, other_status,
                     other_after));

    if (errors == failures)
      $display("mbist_fault: %s pass, %s, fault acted %0d times", entry.name, result, acted);
    else begin
      $display("mbist_fault: %s FAIL, %s, fault acted %0d times", entry.name, result, acted);
      failed_cases++;
    end
    active = idle;
  endtask

  string   table_file = "mbist_faults.csv";
  string   only = "";

  initial begin
    void'($value$plusargs("cases=%s", table_file));
    void'($value$plusargs("case=%s", only));
    idle.fault = "none";
    active = idle;
    load_cases(table_file, only);
    if (cases.size() == 0)
      fail($sformatf("no case in %s", table_file));
    reset_all();
    foreach (cases[k])
      run_case(cases[k]);
    $display("mbist_fault: %0d cases, %0d failed, %0.3f ms simulated", cases.size(), failed_cases, $realtime / 1.0e6);
    if (errors == 0)
      $display("MBIST FAULTS PASS");
    else
      $display("MBIST FAULTS FAIL: %0d errors", errors);
    $finish;
  end

endmodule
