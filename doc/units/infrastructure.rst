Infrastructure: clocks, resets, FIFO and port slices
====================================================

Boundary with the register ring
-------------------------------

The top instantiates the ring as ``ring_top``. The ring keeps its packet
logic, register map, settings transfer and status counters behind this
boundary. Settings leave it already registered in their own fast domain, and
status enters as pulses or held values of the fast domain that produces them.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - clock
     - meaning
   * - clk, rst_n
     - in
     - ring
     - ring clock root and the ring's synchronized reset
   * - test_mode
     - in
     - static
     - bypasses the ring's own synchronizers of resets
   * - ring_in_valid, ring_in_data[7:0]
     - in
     - ring
     - straight from the pins
   * - ring_out_valid, ring_out_data[7:0]
     - out
     - ring
     - straight to the pins
   * - clk_dsp, rst_dsp_n, clk_fec, rst_fec_n
     - in
     -
     - fast clock roots and the synchronized unit resets of those domains
   * - cfg_dsp_enable, cfg_nco_freq[31:0], cfg_sym_offset[11:0],
       cfg_frame_align[8:0], cfg_frame_align_stb, cfg_soft_shift[3:0],
       cfg_smooth[1:0], dsp_open
     - out
     - dsp
     - settings of the DSP chain
   * - cfg_fec_enable, cfg_auto_decode, cfg_dram_base[31:0],
       cfg_slot_stride[31:0], cfg_num_slots[2:0], cfg_div_delay[1:0],
       cfg_punct[5:0], cfg_dec_cmd_stb, cfg_dec_slot_a[2:0],
       cfg_dec_slot_b[2:0], cfg_dec_use_b, fec_open
     - out
     - fec
     - settings of the decoder chain
   * - st_sym_dropped_inc, st_fifo_overflow_inc
     - in
     - dsp
     - one-cycle pulses
   * - st_frame_written_inc, st_frame_decoded_inc, st_frame_dropped_inc,
       st_axi_error_inc
     - in
     - fec
     - one-cycle pulses
   * - st_last_decode_cycles[31:0], st_dec_busy
     - in
     - fec
     - held values

Clock roots
-----------

Each fast clock passes its own controller (``u_occ_dsp``, ``u_occ_fec``),
which is the root of that tree. The ring clock passes one clock mux that
selects scan_clk whenever test_mode is high.

.. list-table::
   :header-rows: 1

   * - mode
     - test_mode
     - scan_en
     - controller output
   * - functional
     - 0
     - x
     - PLL clock, through one mux
   * - shift
     - 1
     - 1
     - scan_clk, through two muxes
   * - capture
     - 1
     - 0
     - exactly two PLL pulses on the controller that test_occ_sel selects
       (0 for clk_dsp, 1 for clk_fec), none on the other

Inside each controller the gate is ``u_pulse_gate``, the mux selected by
scan_en is ``u_scan_mux`` and the mux selected by test_mode, which drives the
root, is ``u_mode_mux``. The ring's mux is ``u_ring_clock_mux``.

The controller synchronizes scan_en into its PLL clock with two flops. The
falling edge loads a two-bit window, which opens a latch clock gate for the
next two PLL edges. The pulses therefore fall on the fourth and fifth PLL
edges after scan_en falls, or one edge later when the first stage resolves
late. The gate's test enable is tied low, so no PLL pulse can pass during
shift.

The switch between scan_clk and the gated PLL clock is made with scan_en
itself and is glitch-free only because both mux inputs are low when scan_en
changes. The tester must therefore keep to these rules:

- scan_en changes only while scan_clk is low;
- scan_clk stays low from the fall of scan_en until it rises again;
- scan_en stays low for at least 70 ns, eight cycles of the slower PLL clock;
- test_mode and test_occ_sel do not change during a pattern.

The controller's five flops run on the PLL clock and must stay off the scan
chains (everything under ``u_occ_dsp`` and ``u_occ_fec``). They are reset by
the domain's unit reset, and every one of them resets to the value that it
loads when idle, so the release cannot start a window.

Reset structure
---------------

Every domain has three kinds of reset, all bypassed to the reset pin when
test_mode is high:

- The unit reset (``reset_sync``) asserts asynchronously and releases after
  two edges of the domain's clock. Every unit takes it as ``rst_n``, and so
  do the AXI and stream slices: AXI4 wants every valid low while ARESETn is
  low, and a pulse can span a single clk_fec edge.
- The port reset (``reset_edge_sync``) asserts and releases on clock edges. A
  flop cleared by the pin catches a pulse of any width, and two flops without
  reset carry it to the output. The sample port register and the FIFO's two
  flush requests use it. It releases one edge after the unit reset.
- The crossing reset of the FIFO is the AND of rst_dsp_n and rst_fec_n. It
  reaches each side of the FIFO only through an edge-synchronized reset of
  that side, so that the running side sees nothing but clocked changes.

The ring builds its own crossing resets from the synchronized resets it is
given.

.. list-table::
   :header-rows: 1

   * - reset pin asserted alone
     - what happens
   * - rst_dsp_n
     - DSP units reset at once. The sample port register clears on the second
       or third clk_dsp edge. The FIFO flushes on both sides, and the decoder
       chain keeps running and receives nothing until the next frame-start
       word written after the flush.
   * - rst_fec_n
     - Decoder units reset at once, the AXI and stream slices with them, so
       every valid and ready pin falls as the reset pin falls. The FIFO flushes on both sides, and soft-bit words that the
       estimator delivers during the flush are dropped without counting an
       overflow.
   * - rst_ring_n
     - Only the ring resets (see the ring's notes).

Soft-bit FIFO
-------------

``xfifo`` holds 512 words of 64 bits in two 512x32 two-port macros, the low
half in ``u_ram_low`` and the high half in ``u_ram_high``. Pointers are 10-bit
binary with a registered Gray copy, and each Gray copy crosses through a
two-flop synchronizer. The writer registers sb_valid and sb_word before the
macro. The reader has one read in flight at most and registers the macro
output in the cycle after each read, with no logic in between. It delivers a
word every second clk_fec cycle at best, against one word in 360 clk_dsp
cycles at the sample rate.

Overflow:

- A word that finds the FIFO full is dropped, st_fifo_overflow_inc pulses
  once, and the writer drops every following word until a frame-start word
  (tag bit 61) finds room.
- That frame-start word is written with tag bit 62 set. Every other word has
  bit 62 cleared, whatever the estimator wrote.
- A frame-start word that still finds the FIFO full extends the same drop and
  is not counted again.

Flush:

- Either fast reset pin starts a flush. Each side synchronizes the request
  into its own clock, holds its flush for as long as the request lasts and
  for seven more of its cycles, and clears its pointers and its input or
  output register at every edge of the flush. The writer leaves any overflow
  drop, and the reader enters its own drop.
- While the reader is flushed, rd_valid is low, so a word that was offered
  and not yet taken is withdrawn. This is the only case in which rd_valid
  falls without a transfer.
- After the flush the reader drops every word up to the next frame-start
  word, which it delivers.

The order of the two flushes matters. A side clears its pointer two of its
own cycles after the reset pin falls at the earliest, and the other side takes
in that change two of its own cycles later at the earliest. The other side
stops reading and writing within three of its own cycles, so the change is
never used as long as neither clock is more than twice as slow as the other. The seven-cycle tail makes both flushes overlap, so both pointers are
zero before either side moves again.

FIFO clock gating:

.. list-table::
   :header-rows: 1

   * - group
     - flops
     - enable
   * - input word (``in_word``)
     - 64
     - ``sb_valid``
   * - write pointer (``wptr_bin``, ``wptr_gray``)
     - 20
     - flush or ``write``
   * - write flush tail (``wr_tail``)
     - 3
     - flush
   * - output word (``out_word``)
     - 64
     - ``rd_pending``, the cycle after a read
   * - read pointer (``rptr_bin``, ``rptr_gray``)
     - 20
     - flush or ``rd_issue``
   * - read flush tail (``rd_tail``)
     - 3
     - flush

The six gates hold 174 of the 227 flops of the RTL. Synthesis drops
``in_word[62]``, which the drop mark replaces, and in a stand-alone run
counted 171 of 223 (76.7%). The 40 synchronizer flops, the six flops of the
two edge-synchronized resets and seven one-bit control flops (``in_valid``,
``wr_drop``, ``wr_mark``, ``st_fifo_overflow_inc``, ``rd_pending``,
``out_valid``, ``rd_drop``), which load in every cycle, stay on the free
clocks. The Gray pointers are still plain registers that change one bit a
write or read, and their synchronizers are untouched.

- The input word is used only while ``in_valid`` is set, and both load from
  the same sb_valid, so the word needs no clock between words.
- The macro holds its output until the next read, so the output word, which
  used to load in every cycle, has the same value in every cycle when it loads
  only after a read.
- Each pointer enable is the flush or the write or read that moves it, the same
  signal that drives the macro. ``write`` includes the full test, a 10-bit
  compare of two registers, and ``rd_issue`` the empty test and rd_ready. Both
  had more than 4 ns of slack at release 1.0.

Macro enables. A_MEN and A_WEN are ``write`` and B_MEN and B_REN are
``rd_issue``, while A_REN and B_WEN are tied low. Each is asserted exactly in
the cycles in which a pointer moves, so the macros see an enable only for a
real write or read, and the wrapper needed no change. Reads taken while the
reader drops words after a flush are real reads of words that are then
discarded.

Port slices and port registers
------------------------------

Every AXI4 channel and the decoded stream end in an ``axi_slice`` at the
pins. The slice has a main and a skid entry. Valid, data and ready leave it
from flops on both sides, and the ready input from the pin reaches only the
slice's own registers, so each transfer is taken exactly once. The B and R
slices take the pins on their upstream side. The sample inputs are registered
under their pins in the top.

.. list-table::
   :header-rows: 1

   * - slice
     - width
     - fields, most significant first
   * - u_slice_aw, u_slice_ar
     - 49
     - id, addr, len, size, burst
   * - u_slice_w
     - 73
     - data, strb, last
   * - u_slice_b
     - 6
     - id, resp
   * - u_slice_r
     - 71
     - id, data, resp, last
   * - u_slice_dec
     - 33
     - data, last

Slice clock gating. Each slice has two gates, one for each entry:

.. list-table::
   :header-rows: 1

   * - group
     - flops
     - enable
   * - main entry (``main_data``)
     - WIDTH
     - ``skid_valid``, or a word taken (s_valid and ``ready_q``)
   * - skid entry (``skid_data``)
     - WIDTH
     - ``main_valid`` and ``ready_q``

Over the six slices the 12 gates hold 562 of the 580 flops of the RTL. The
18 control flops (``main_valid``, ``skid_valid``, ``ready_q``) stay free.

- ``ready_q`` is the inverse of ``skid_valid`` from the first cycle after
  reset, so the skid entry's enable opens only while the skid entry is empty
  and the main entry full. A word taken while the main entry advances also
  lands in the skid entry and is never used. The skid entry's input is then
  s_data alone, and m_ready no longer reaches it. At release 1.0 the path from
  m_axi_wready to ``u_slice_w.skid_data`` was the worst port path, with 0.97
  ns of slack.
- Whether the main entry advances depends on m_ready, which is a pin on the
  AW, W, AR and stream slices, with 1.0 to 1.4 ns of slack to the main entry
  at release 1.0. The gate's enable would have to be met about 0.35 ns
  earlier than the register's input, so m_ready stays out of it. The main
  entry keeps its advance condition as a hold in its input multiplexer, and
  the gate only shuts it while no word is offered and the skid entry is
  empty. It is the one gated group of the block with a hold left in its RTL.
- On the B and R slices s_valid is the m_axi_bvalid or m_axi_rvalid pin, so it
  reaches the main entry's gate. Those paths had 2.58 and 1.64 ns of slack to
  the main entry at release 1.0. The effect of the gate's earlier clock on
  them has not been timed yet.

A frame's decode ends when the pins take its last word. The top registers
that handshake (dec_valid, dec_ready and dec_last together) and passes it to
the decoder front end one cycle later.

Wrappers
--------

The SRAM wrappers tie A_DLY and B_DLY high and every BIST input low. The
single-port wrappers drive A_REN low during a write, so a macro's output keeps
the last word read. The clock gate is ``sg13g2_slgcp_1`` and the clock mux is
``sg13g2_mux2_2``. The gate cell is on the kit flow's list of cells not to
use, so synthesis must keep the instantiated cells as they are.

Checks run
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - occ testbench (tests/unit/occ_tb.sv) with the kit's cell models:
       functional, shift with scan_clk idle, 12 shift pulses, 16 captures at
       assorted phases alternating between the controllers, return to
       functional
     - pass; seen to fail with a window of one pulse and with the gate's test
       enable on scan_en
   * - xfifo testbench (tests/unit/xfifo_tb.sv) with the kit's SRAM and
       clock gate models, scan_en low: steady traffic, a stalled reader,
       twelve flushes of 1 ns and 200 ns, a flush during an overflow, the
       last word delivered at the end, a window of 5 us without traffic in
       which no gate opens, and a flush without traffic that clears both
       pointers and opens each tail gate exactly 8 times
     - pass (6,534 words, 20 overflow events, 13 flushes); seen to fail
       without the drop after a flush, without the pointer clear and without
       the mark after a drop; the output trace equals release 1.0's under
       release 1.0's testbench
   * - make -f tools/infra.mk unit-xfifo-fail-demo: the xfifo testbench on
       a copy with the write pointer's enable without the flush, the read
       pointer's without the flush, and the output word loaded on the read
       instead of the cycle after
     - each fails (pointers not cleared by the flush without traffic; no word
       ever read, the pointers being unknown; the reader one word short at the
       end)
   * - axi_slice testbench (tests/unit/axi_slice_tb.sv) with the kit's clock
       gate model, scan_en low: 5,000 cycles of random valid and ready, the
       skid entry filled and drained with nothing offered, 200 idle cycles in
       which neither gate opens, and the port reset with both entries full
     - pass (2,954 words in order, each once, and 882 loads of the main entry
       from the skid entry alone); seen to fail with the skid entry bypassed
       and with ready held high while the skid is full; the output trace
       equals release 1.0's under release 1.0's testbench
   * - make -f tools/infra.mk unit-slice-fail-demo: the testbench on a copy
       whose main entry's enable lacks skid_valid
     - fails (word 11 taken where 12 was expected)
   * - occ alone in synthesis at the slow corner
     - 12 cells, 5 flops, 7.5 ns of slack at 8.398 ns by the synthesis
       estimate
   * - the occ testbench on that netlist, with the kit's cell models and no
       delays
     - pass
   * - lint of every file and elaboration of the whole top with the landed
       units
     - clean for the files above
   * - the whole top in a four-state simulation, 2 us after the resets in
       functional mode (a scratch bench, not kept)
     - no unknown valid or ready pin and no unknown FIFO control

The unit tests and the demonstrations run with ``make -f tools/infra.mk
unit-infra``. The flush tail
was not seen to matter at the mission's clocks, because both sides detect the
reset within a cycle of each other there.
