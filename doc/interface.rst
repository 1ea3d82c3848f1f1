#####################
bbrx interface
#####################

The block ``bbrx`` takes 16-bit I/Q samples on clk_dsp, writes soft bits to SoC DRAM and reads them
back over a 64-bit AXI4 master on clk_fec, and sends decoded P1 frames on a 32-bit valid/ready stream,
also on clk_fec. Firmware reaches its registers over the SoC's daisy-chained register ring on clk_ring.
This document gives what is seen at the ports and registers, fully enough to verify from. Where two
requests can meet on one address or resource, it gives the outcome or says that the order is free.

Every figure below was read from the RTL, its unit notes or the testbench's DRAM model, and the decode
figure from the testbench's workload run.

Ports
=====

All data ports are sampled or launched on the rising edge of their clock. Every sample, AXI4, stream
and ring input other than a ready input is registered under its pin, and every such output leaves a
flop. The ready inputs (m_axi_awready,
m_axi_wready, m_axi_arready, dec_ready) go straight to the register slice of their own channel.
"Not reset" means that the value is undefined until the first transfer and must be ignored while the
channel's valid is low.

Samples
-------

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 8 6 44 12

   * - name
     - width
     - dir
     - clock
     - edge
     - meaning
     - reset value
   * - smp_valid
     - 1
     - in
     - clk_dsp
     - north
     - a sample is present. Samples must be at least 8 clk_dsp cycles apart.
     - input
   * - smp_i
     - 16
     - in
     - clk_dsp
     - north
     - in-phase part, two's complement
     - input
   * - smp_q
     - 16
     - in
     - clk_dsp
     - north
     - quadrature part, two's complement
     - input

The port has no ready. A sample is taken when smp_valid is high while the DSP domain is open
(STATUS.DSP_OPEN) and CTRL.DSP_ENABLE is set. Otherwise it is ignored. A sample that follows the previous
one by fewer than 8 cycles restarts the derotator's sequence and the earlier sample is lost. Whether the
lost sample counts toward SYM_OFFSET and the symbol position is not specified.

AXI4 master
-----------

The master has 64-bit data, 32-bit addresses and 4-bit IDs. Writes use ID 0 and reads ID 1.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 8 6 44 12

   * - name
     - width
     - dir
     - clock
     - edge
     - meaning
     - reset value
   * - m_axi_awid
     - 4
     - out
     - clk_fec
     - north
     - always 0
     - not reset
   * - m_axi_awaddr
     - 32
     - out
     - clk_fec
     - north
     - byte address, slot base plus coded-bit index
     - not reset
   * - m_axi_awlen
     - 8
     - out
     - clk_fec
     - north
     - always 0 (one beat)
     - not reset
   * - m_axi_awsize
     - 3
     - out
     - clk_fec
     - north
     - always 0 (one byte)
     - not reset
   * - m_axi_awburst
     - 2
     - out
     - clk_fec
     - north
     - always 1 (INCR)
     - not reset
   * - m_axi_awvalid
     - 1
     - out
     - clk_fec
     - north
     - write address valid
     - 0
   * - m_axi_awready
     - 1
     - in
     - clk_fec
     - north
     - write address ready
     - input
   * - m_axi_wdata
     - 64
     - out
     - clk_fec
     - north
     - the soft byte repeated on all eight lanes
     - not reset
   * - m_axi_wstrb
     - 8
     - out
     - clk_fec
     - north
     - one-hot, lane awaddr[2:0]
     - not reset
   * - m_axi_wlast
     - 1
     - out
     - clk_fec
     - north
     - always 1
     - not reset
   * - m_axi_wvalid
     - 1
     - out
     - clk_fec
     - north
     - write data valid
     - 0
   * - m_axi_wready
     - 1
     - in
     - clk_fec
     - north
     - write data ready
     - input
   * - m_axi_bid
     - 4
     - in
     - clk_fec
     - north
     - response ID, not checked
     - input
   * - m_axi_bresp
     - 2
     - in
     - clk_fec
     - north
     - response. Anything but OKAY (SLVERR, DECERR, and EXOKAY, which a write without exclusive
       access must not get) counts in AXI_ERRORS and marks the slot of its write in FAILED_SLOTS.
     - input
   * - m_axi_bvalid
     - 1
     - in
     - clk_fec
     - north
     - write response valid
     - input
   * - m_axi_bready
     - 1
     - out
     - clk_fec
     - north
     - write response ready, high whenever the slice has room
     - 0
   * - m_axi_arid
     - 4
     - out
     - clk_fec
     - north
     - always 1
     - not reset
   * - m_axi_araddr
     - 32
     - out
     - clk_fec
     - north
     - byte address, 8-byte aligned
     - not reset
   * - m_axi_arlen
     - 8
     - out
     - clk_fec
     - north
     - beats minus one, at most 15
     - not reset
   * - m_axi_arsize
     - 3
     - out
     - clk_fec
     - north
     - always 3 (eight bytes)
     - not reset
   * - m_axi_arburst
     - 2
     - out
     - clk_fec
     - north
     - always 1 (INCR)
     - not reset
   * - m_axi_arvalid
     - 1
     - out
     - clk_fec
     - north
     - read address valid
     - 0
   * - m_axi_arready
     - 1
     - in
     - clk_fec
     - north
     - read address ready
     - input
   * - m_axi_rid
     - 4
     - in
     - clk_fec
     - north
     - read ID, not checked
     - input
   * - m_axi_rdata
     - 64
     - in
     - clk_fec
     - north
     - read data
     - input
   * - m_axi_rresp
     - 2
     - in
     - clk_fec
     - north
     - read response. A beat that is not OKAY is taken as erasures and counts in AXI_ERRORS.
     - input
   * - m_axi_rlast
     - 1
     - in
     - clk_fec
     - north
     - last beat of a burst
     - input
   * - m_axi_rvalid
     - 1
     - in
     - clk_fec
     - north
     - read data valid
     - input
   * - m_axi_rready
     - 1
     - out
     - clk_fec
     - north
     - read data ready, high whenever the slice has room
     - 0

Writes. Every soft bit is one single-beat write of one byte. The byte holds the 4-bit soft value
sign-extended, and the coded-bit index i (0 to 365,439) is its offset in the slot. At most 240 writes
are outstanding. The address and data of a write are offered together, and AW and W then complete
independently.

Reads. Reads are INCR bursts of 8-byte beats, split at 128-byte boundaries, so that most are 16 beats
and none crosses a 4 KB boundary. Only the low nibble of each byte is used. The block expects R beats
of one burst together and in order, which a single ID gives.

Decoded stream
--------------

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 8 6 44 12

   * - name
     - width
     - dir
     - clock
     - edge
     - meaning
     - reset value
   * - dec_valid
     - 1
     - out
     - clk_fec
     - north
     - a word is offered. It stays high with its data until dec_ready is seen high.
     - 0
   * - dec_data
     - 32
     - out
     - clk_fec
     - north
     - 32 decoded bits. The first bit of the word is in bit 31.
     - not reset
   * - dec_last
     - 1
     - out
     - clk_fec
     - north
     - last word of a frame
     - not reset
   * - dec_ready
     - 1
     - in
     - clk_fec
     - north
     - the consumer takes the word
     - input

A P1 frame of 146,176 bits leaves as 4,568 words, bit 0 of the frame in dec_data[31] of the first word.
The bits are descrambled with the additive sequence of x^11 + x^9 + 1, whose 11-bit register is loaded
with 0x3FF at the start of every frame. A frame whose length is not a multiple of 32 is padded with zeros
in the last word.

Register ring
-------------

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 8 6 44 12

   * - name
     - width
     - dir
     - clock
     - edge
     - meaning
     - reset value
   * - ring_in_valid
     - 1
     - in
     - clk_ring
     - west
     - a packet byte is present
     - input
   * - ring_in_data
     - 8
     - in
     - clk_ring
     - west
     - packet byte
     - input
   * - ring_out_valid
     - 1
     - out
     - clk_ring
     - west
     - a packet byte leaves for the next node
     - 0
   * - ring_out_data
     - 8
     - out
     - clk_ring
     - west
     - packet byte
     - 0x00

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 8 6 44 12

   * - name
     - width
     - dir
     - clock
     - edge
     - meaning
     - reset value
   * - clk_dsp
     - 1
     - in
     - own
     - west
     - 119.07 MHz from the radio PLL
     - input
   * - clk_fec
     - 1
     - in
     - own
     - west
     - 115 MHz from the system PLL, asynchronous to clk_dsp
     - input
   * - clk_ring
     - 1
     - in
     - own
     - west
     - 25 MHz, asynchronous to both
     - input
   * - rst_dsp_n
     - 1
     - in
     - none
     - west
     - DSP domain reset, active low, asynchronous
     - input
   * - rst_fec_n
     - 1
     - in
     - none
     - west
     - decoder domain reset, active low, asynchronous. Also ARESETn of the AXI port and the stream's reset.
     - input
   * - rst_ring_n
     - 1
     - in
     - none
     - west
     - ring domain reset, active low, asynchronous
     - input
   * - scan_clk
     - 1
     - in
     - own
     - west
     - 25 MHz test clock for shift and for the ring's capture
     - input
   * - test_mode
     - 1
     - in
     - static
     - west
     - 1 in shift and capture, 0 in functional mode
     - input
   * - scan_en
     - 1
     - in
     - scan_clk
     - west
     - 1 in shift. Its fall starts a capture, with two PLL pulses on the fourth and fifth PLL edges
       after it, or one edge later.
     - input
   * - test_occ_sel
     - 1
     - in
     - static
     - west
     - controller that captures: 0 for clk_dsp, 1 for clk_fec
     - input
   * - scan_in
     - 12
     - in
     - scan_clk
     - west
     - scan chain inputs
     - input
   * - scan_out
     - 12
     - out
     - scan_clk
     - west
     - scan chain outputs, 0 in the RTL until the chains are stitched
     - 0

Pin order
---------

The north edge holds 326 pins and the west edge 52. The north order follows the fabric tile's
interface list, which runs west to east in 64 bit slices with a control group after every eight
slices. Slice s holds m_axi_rdata[s] and m_axi_wdata[s], even slices add dec_data[s/2], and every
fourth slice adds smp_i[s/4] and smp_q[s/4]. The control groups follow in this order:

1. smp_valid
2. m_axi_wstrb, m_axi_wlast, m_axi_wvalid, m_axi_wready
3. the AW channel
4. the B channel
5. the AR channel
6. m_axi_rid, m_axi_rresp, m_axi_rlast, m_axi_rvalid, m_axi_rready
7. dec_valid, dec_ready, dec_last
8. none (the east end)

The flow's generator writes the pin order from that list, one pin a line from west to east, and
refuses a list that repeats a pin or does not give exactly 326. The list and the order are frozen with
the RTL. The west edge holds the ring at the top, the clocks and resets near mid-height and the test
pins below.

Register ring
=============

Packets
-------

A packet is six bytes on consecutive clk_ring cycles with ring_in_valid high, followed by at least one
cycle with ring_in_valid low.

=====  ======================================================================
byte   content
=====  ======================================================================
0      node ID. This block answers 0x01.
1      command: bit 7 write, bit 6 done, bit 5 error, bits 4:0 register address
2..5   data, most significant byte first
=====  ======================================================================

The node registers every byte at its input and again at its output, so a byte leaves two clk_ring
cycles after it arrives. A packet for another node, or one whose done bit is already set, passes
unchanged. A packet with this node's ID and done clear is answered on its way through:

- Byte 1 leaves with done set, error set when the address is not mapped or a write meets a read-only
  register and clear otherwise, and bits 7 and 4:0 unchanged. The request's own error bit is ignored.
- For a read, bytes 2 to 5 leave replaced by the register's value, which is taken in the cycle in which
  byte 1 is seen, so the 32 bits are always one consistent value. An unmapped address reads 0.
- For a write, bytes 2 to 5 pass unchanged. The register is written in the cycle after the last byte,
  and only when ring_in_valid falls after exactly six bytes and no error was flagged.

A packet whose valid falls before byte 5 is forwarded as far as it came, and every node drops it, so a
short write changes nothing. A packet longer than six bytes is forwarded whole, answered with done set
and with the value on a read, but it never writes. Idle output bytes are zero.

DRAM slots
----------

Slot s starts at DRAM_BASE + s x SLOT_STRIDE and holds one received frame, one byte per coded bit.
Byte i is coded bit i of the P1 frame (0 to 365,439), so the slot is in decode order. The
specification gives the P1 interleaver that maps i to its row and column. The byte is the 4-bit soft value sign-extended, where a
positive value means coded bit 0 and zero is an erasure. The 3,200 positions of the matrix that carry
no P1 bit are not written.

FEC_ENABLE falling cuts the frame that is being stored, also when it is set again while the block's
writes are still held back by the memory. Only the soft bits already on their way to the AXI port
are still written, and the frame counts as missing. A fall after the frame's last soft-bit word leaves
the frame whole.

Frames are numbered from the first frame start after rst_fec_n or after FEC_ENABLE rises. With
D = DIV_DELAY above 0, frame n is copy A and is decoded with frame n + D (copy B, the diversity-delayed
copy) when n mod 2D < D. With D = 0 every frame is decoded alone with copy B erased.

Every frame that was stored in a slot, whole or cut short, waits for the write responses of all its
writes before the next frame can start. Each write response therefore belongs to the frame that was
given a slot last.

Failed writes
-------------

A write that the memory answers with SLVERR or DECERR may not have been stored, so the slot can still
hold an older frame at that byte. Every write response other than OKAY marks the slot of the frame
that the write belongs to, and FAILED_SLOTS shows the marks, bit s for slot s.

- Every decode, automatic or commanded, takes a copy from a marked slot as erasures over the whole
  frame, the same outcome as a copy whose every read beat is not OKAY. No beat of that copy is read.
- A decode takes the marks as they stand in the cycle in which it starts, the cycle from which
  LAST_DECODE_CYCLES counts. A mark set by a response in that same cycle or later does not change
  that decode, and applies to every decode that starts after it.
- A mark is cleared when its slot starts to take a new frame, at the frame start that gives the slot
  to that frame, and by a reset of clk_fec. Nothing else clears it, so a mark can outlive a change of
  NUM_SLOTS. A slot that firmware keeps at or above NUM_SLOTS for replays stays marked until
  rst_fec_n, whatever firmware writes into it, so replays should use a slot that has not been marked
  since the last reset of clk_fec. Slot 7 never is.
- Marks change nothing else. The complete flags, the pairing, the decode queue and the slot
  allocation work as before, a frame with failed writes still counts in FRAMES_WRITTEN at its last
  response, and AXI_ERRORS counts every response that is not OKAY.

Registers
---------

The ring node holds every register. Settings (RW) are shadow registers in the ring domain, copied into
the fast domain that uses them as described under Settings transfer. Status registers (RO) are copies
of counters and flags that run in the fast domain that produces them, refreshed by every round trip of
that domain's link. Access is one of:

- RW: read and written over the ring. Only the ring writes a setting, so no hardware update can meet a
  ring write on one.
- RO: read only. A write sets the error bit of the answer and changes nothing.
- WO: a bit that acts when it is written as 1 and reads as 0.

No register is cleared by a read or by writing ones to it. Bits outside the fields read as 0 and are
ignored on writes. Addresses 0x0F and 0x18 to 0x1F are unmapped: a read returns 0 and a write
changes nothing, and both set the error bit. The self-test's registers at 0x0C to 0x0E are given under
Memory self-test.

The reset column gives the value read after the reset that the next column names. A shadow is cleared
by rst_ring_n alone, and the fast domain's copy of it is reloaded from the shadow after its own reset.
A status copy is cleared by rst_ring_n, and the counter behind it only by the reset of its own domain.
Each counter is 16 bits and stops at 0xFFFF.

.. csv-table::
   :header: address, register, bits, field, access, reset, cleared by, meaning
   :widths: 7, 13, 6, 12, 6, 10, 10, 36

   0x00, ID, 31:0, ID, RO, 0x0BB50002, none, "block identity and revision, a constant (0x0BB50001 up to release 1.4)"
   0x01, CTRL, 0, DSP_ENABLE, RW, 0, rst_ring_n, lets samples in (clk_dsp)
   0x01, CTRL, 1, FEC_ENABLE, RW, 0, rst_ring_n, lets soft bits be stored (clk_fec). Commanded and queued decodes run whatever its value.
   0x01, CTRL, 2, AUTO_DECODE, RW, 0, rst_ring_n, queues a decode for every stored pair (clk_fec)
   0x02, NCO_FREQ, 31:0, NCO_FREQ, RW, 0, rst_ring_n, phase step per sample with 2^32 a turn. Taken at sample 0 of every symbol.
   0x03, SYM_OFFSET, 11:0, SYM_OFFSET, RW, 0, rst_ring_n, samples skipped after the sample port opens. Taken while the port is closed.
   0x04, FRAME_ALIGN, 8:0, FRAME_ALIGN, RW, 0, rst_ring_n, row number. Every write gives it to the next symbol that starts.
   0x05, SOFT, 3:0, SOFT_SHIFT, RW, 0, rst_ring_n, "soft-bit scaling 2^-(12 + SOFT_SHIFT). Taken when the estimator starts each symbol, after its FFT."
   0x05, SOFT, 5:4, SMOOTH, RW, 0, rst_ring_n, "reference smoothing 2^-SMOOTH. Taken when the estimator starts each symbol, after its FFT."
   0x06, FEC_MODE, 5:0, PUNCT, RW, 0x1F, rst_ring_n, bit k keeps output k mod 3 of step k div 3 of each pair of trellis steps. Taken at the start of each decode.
   0x06, FEC_MODE, 11:8, MODE, RO, 1, none, "service mode, 1 for MP1, the only one. A write to these bits is ignored without an error."
   0x07, DRAM_BASE, 31:0, DRAM_BASE, RW, 0, rst_ring_n, byte address of slot 0. Bits 6:0 read back as written but are taken as 0. Taken at each frame start for that frame's writes and at each decode start for its reads.
   0x08, SLOT_STRIDE, 31:0, SLOT_STRIDE, RW, 0, rst_ring_n, "bytes between slots, at least 365,440 (0x00059380). Bits 6:0 read back as written but are taken as 0. Taken at each frame start for that frame's writes and at each decode start for its reads."
   0x09, SLOTS, 2:0, NUM_SLOTS, RW, 0, rst_ring_n, slots 0 to NUM_SLOTS - 1 take received frames. Taken at each frame start.
   0x09, SLOTS, 5:4, DIV_DELAY, RW, 0, rst_ring_n, "diversity delay D in frames, 0 for decoding every frame alone. Taken at every frame end. Firmware changes it only while FEC_ENABLE is clear."
   0x0A, DEC_CMD, 2:0, SLOT_A, RW, 0, rst_ring_n, first slot of a commanded decode
   0x0A, DEC_CMD, 6:4, SLOT_B, RW, 0, rst_ring_n, second slot of a commanded decode
   0x0A, DEC_CMD, 8, USE_B, RW, 0, rst_ring_n, the commanded decode reads SLOT_B as copy B
   0x0A, DEC_CMD, 31, START, WO, 0, none, a write with START set queues a decode of the fields written with it
   0x0B, STATUS, 0, DSP_OPEN, RO, 0, "rst_ring_n, rst_dsp_n", every setting has reached clk_dsp since its last reset. Taken from the ring side of the link.
   0x0B, STATUS, 1, FEC_OPEN, RO, 0, "rst_ring_n, rst_fec_n", every setting has reached clk_fec since its last reset. Taken from the ring side of the link.
   0x0B, STATUS, 2, DEC_BUSY, RO, 0, "rst_ring_n, rst_fec_n", a decode runs (copy)
   0x10, SYM_DROPPED, 15:0, SYM_DROPPED, RO, 0, "rst_ring_n, rst_dsp_n", symbols dropped because no symbol buffer was free (copy)
   0x11, FIFO_OVERFLOW, 15:0, FIFO_OVERFLOW, RO, 0, "rst_ring_n, rst_dsp_n", overflow events of the soft-bit FIFO (copy)
   0x12, FRAMES_WRITTEN, 15:0, FRAMES_WRITTEN, RO, 0, "rst_ring_n, rst_fec_n", frames stored complete counted at their last write response (copy)
   0x13, FRAMES_DECODED, 15:0, FRAMES_DECODED, RO, 0, "rst_ring_n, rst_fec_n", decodes whose last word the stream has taken (copy)
   0x14, FRAMES_DROPPED, 15:0, FRAMES_DROPPED, RO, 0, "rst_ring_n, rst_fec_n", frames that found no free slot (copy)
   0x15, AXI_ERRORS, 15:0, AXI_ERRORS, RO, 0, "rst_ring_n, rst_fec_n", B responses and R bursts that were not OKAY (copy)
   0x16, LAST_DECODE_CYCLES, 31:0, LAST_DECODE_CYCLES, RO, 0, "rst_ring_n, rst_fec_n", clk_fec cycles from the start of the last decode to the acceptance of its last word (copy). It does not saturate.
   0x17, FAILED_SLOTS, 6:0, FAILED_SLOTS, RO, 0, "rst_ring_n, rst_fec_n", "bit s: slot s is marked, because a write of the frame last given that slot had a response that was not OKAY (copy)"

DEC_CMD reads back SLOT_A, SLOT_B and USE_B as last written, with START as 0. A write to DEC_CMD without
START changes the fields and starts nothing. FRAME_ALIGN is a command on every write, DEC_CMD only with
START.

LAST_DECODE_CYCLES counts from 1 at the start of a decode and is loaded when the pins take the decode's
last word. It is 32 bits wide and wraps after 2^32 cycles (37 s at 115 MHz), which only a stream held
back that long can reach.

Settings transfer
-----------------

Each fast domain has its own link from the ring. A link carries one register at a time as a held
32-bit word with an index, under a toggle request and acknowledge, each through a two-flop
synchronizer. The fast domain captures the word only into the register that the index names, so a
transfer never touches another register. Idle rounds carry no register and refresh the status copies.

- A write marks its register pending for every domain that uses it (CTRL for both). Pending registers
  go out lowest index first: CTRL, NCO_FREQ, SYM_OFFSET, FRAME_ALIGN, SOFT, MBIST_START to clk_dsp,
  and CTRL, FEC_MODE, DRAM_BASE, SLOT_STRIDE, SLOTS, DEC_CMD, MBIST_START to clk_fec. MBIST_START
  goes only to the domains whose bit is written as 1, and a reload does not send it.
- A write that meets the transfer of its own register keeps it pending, so the newer value follows.
  Two writes to one register before its transfer send only the second.
- A round of the link takes four clk_ring cycles plus about four cycles of the fast clock, and a write
  waits for at most the round already in flight. A write is therefore in effect within six clk_ring
  cycles of the idle cycle that ends its packet (180 ns in the ring's unit testbench, ``tests/unit/ring_tb.sv``). A packet takes at
  least seven cycles, so at the specified clocks writes take effect in the order written, although
  registers that are pending together go out in index order.
- FRAME_ALIGN, DEC_CMD with START and MBIST_START are commands as well as values. A command is sent with its value
  once the domain is open, and the receiver pulses its strobe in the cycle in which the new fields
  appear. A reload never strobes. Commands written while the domain is in reset or reloading are kept
  and merge into one, delivered right after the domain opens with the latest field values.

Reload. After a fast domain leaves reset, its settings are at their reset values. The ring sends every
register of that domain again, including writes made during the reset, then a marker, and the domain opens (its ``*_open`` and the STATUS bit
rise) only when the marker arrives. Its ports accept no transfer before that. The settings in effect
therefore equal the shadows whenever STATUS shows the domain open.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - ring write while the target domain is in reset or reloads
     - The shadow takes the value and its entry is pending. The marker that opens the domain is sent
       only when no entry is pending, so the value is in effect before STATUS shows the domain open. A
       command (FRAME_ALIGN, DEC_CMD with START) written then is delivered once, right after the
       marker, with the latest field values.
   * - ring write while its domain captures an earlier value of the same register
     - The capture in flight takes the earlier value, and the newer one follows in the next round. The
       last write wins.
   * - ring reset while a transfer is in flight
     - The receiver either completes that capture with the stable transfer word or never makes it, and
       the reload then overwrites it with the reset value. No other register changes.
   * - fast reset while a transfer is in flight
     - The capture is lost with the rest of that domain's settings and the reload replaces it. A
       command in that round, or a FRAME_ALIGN strobe already delivered, is lost with it.
   * - ring read of a register being written
     - Packets pass the node one at a time. A write takes effect in the idle cycle after its packet and a
       read samples when its byte 1 arrives, so the two never fall in one cycle. A read returns the
       value of every write packet whose last byte came before the read's byte 1, and a 32-bit value is
       never split.
   * - ring write in the cycle in which rst_ring_n takes effect
     - The reset wins. The shadow takes its reset value and the write is lost.
   * - ring write to a read-only register while hardware updates it
     - The answer carries the error bit and the register is not changed. The hardware update goes on. A
       write to FEC_MODE changes PUNCT and ignores MODE without an error.
   * - CTRL written
     - Each fast domain takes its own bits over its own link, so DSP_ENABLE and FEC_ENABLE can change at
       different times, each within the six cycles above.
   * - FRAME_ALIGN written twice before its transfer
     - One strobe is delivered, with the second row number.
   * - DEC_CMD written with START, and again before its transfer
     - One decode is started, with the fields of the last write, whether or not that write set START.
   * - ring read of a setting just written
     - The read returns the shadow at once. The fast domain applies it within the six cycles above.
   * - ring read of a status register while its counter counts
     - The copy is at most one link round old and is read whole.
   * - counter event in the cycle of the snapshot
     - The snapshot takes the value before the event, and the event shows in the next round.
   * - counter event in the cycle in which its domain's reset takes effect
     - The reset wins and the event is not counted.
   * - counter event at 0xFFFF
     - The counter stays at 0xFFFF.
   * - failed B response and the end of a failed R burst in one cycle
     - AXI_ERRORS counts at most one a cycle. The B response is counted in that cycle and the R burst in
       the first later cycle without a failed B response. A second failed R burst that ends while the
       first still waits behind failed B responses is counted together with it, once.
   * - ring read of a status register while its fast domain is in reset or reloads
     - No round trip completes while the domain is in reset, so the read returns the last copy taken
       before the reset. DEC_BUSY can therefore read 1 while FEC_OPEN reads 0. Each round of the
       reload refreshes the copies, so during the reload a read returns either that copy or the
       values after the reset. Once the domain is open, its counters read from 0 and FAILED_SLOTS
       has no mark from before the reset.
   * - ring read of a status register after rst_ring_n
     - The reload refreshes the copies before the node takes a packet. The copies of a fast domain that
       is held in its own reset read 0 until its link is up.
   * - sample while the DSP domain is closed or disabled
     - Ignored. The framer is idle and the next accepted sample is stream sample 0.
   * - symbol start while no symbol buffer is free
     - The whole symbol is dropped and SYM_DROPPED counts one.
   * - soft-bit word into a full FIFO
     - The word and every later word up to the next frame-start word are dropped, FIFO_OVERFLOW counts
       one event, and that frame-start word carries the lost-data mark. The frame being stored is cut,
       its slot is freed and it counts as missing.
   * - frame start while no slot is free
     - The whole frame is skipped and FRAMES_DROPPED counts one. Slots in use are untouched.
   * - decode reading DRAM while the next frame is written
     - They use different slots. A slot is allocated only when free, and both slots of an automatic decode
       are freed only at the end of its read-back, after the last read beat of every copy that it reads,
       so no write reaches a slot that is being read.
   * - failed write response
     - The slot of the frame that the write belongs to is marked, and AXI_ERRORS counts the response.
       See Failed writes under the register ring.
   * - failed write response of a frame that is cut short
     - Its slot is freed at the cut, as before, and marked by the response. The next frame starts only
       after the last response of the cut frame, so a late response never marks the slot of a later
       frame. The next frame given that slot clears the mark.
   * - failed write response and the frame start that clears the same slot
     - They never fall in one cycle, because a frame starts only after every response of the frames
       before it has returned.
   * - failed write response while a decode reads the same slot
     - The mark is set, and the running decode goes on with the data that the memory returns, because
       it took the marks when it started. Every later decode of the slot takes it as erasures until
       the mark is cleared. An automatic decode reads only complete slots, whose responses have all
       returned, so only a command can meet this case.
   * - mark cleared by a new frame while a queued decode names the slot
     - An automatic decode keeps its slots busy until its read-back ends, so no new frame can start in
       them. A queued command can name a slot that takes a new frame before the command starts. The
       command then takes the mark as it stands at its start, cleared, and reads what the new frame
       has written so far. The order is free, as for any command naming a slot that is being written.
   * - both copies of a decode marked
     - Both copies are erasures. The decode runs, sends its 4,568 words, which are the decode of an
       all-erasure frame, and counts in FRAMES_DECODED. An automatic pair is queued exactly as
       without the marks. It reads nothing, so its read-back ends, and its slots are freed, within
       a few clk_fec cycles of its start.
   * - ring read of FAILED_SLOTS in the cycle in which a mark is set
     - FAILED_SLOTS is a status copy. A mark set in the cycle of the snapshot shows in the next round,
       and the read returns the copy, at most one link round old.
   * - both AXI directions at once
     - AW/W and AR/R run independently and the interconnect may order them freely. The block itself
       reads a frame only after the write responses of all its writes have returned (the complete flag),
       so its own reads never pass its own writes.
   * - decode command naming a slot that is being written
     - The order is free. A command decode reads its slots whatever their complete flags and frees
       nothing, so firmware should replay only slots at or above NUM_SLOTS, which the receiver never
       writes. The marks apply as they stand at the decode start.
   * - incomplete copy
     - A copy whose frame was cut, lost data, or was never received before a reset or enable has no
       complete flag. The pair is decoded with that copy read as erasures (zero). A pair with neither
       copy is not decoded.
   * - decode queue full
     - The queue holds eight decodes. An automatic pair that finds it full is not decoded. Its slots are
       freed and no counter counts it. A command waits for room in a holding register of one entry, and
       in a cycle in which both are ready the automatic pair goes first. With at most seven slots the
       automatic pairs alone never fill the queue, so it fills only with commands.
   * - command arriving while the previous one waits for room in the queue
     - The new command replaces the waiting one, which is lost.
   * - stream held back (dec_ready low)
     - The decoder stalls, the read-back stalls when staging is full, and later pairs wait in the queue.
       Received frames keep being stored while slots last, and are then dropped and counted.
   * - rst_dsp_n alone
     - See Resets.
   * - rst_fec_n alone
     - See Resets.
   * - rst_ring_n alone
     - See Resets.

Resets
======

Each reset pin may be asserted alone, asynchronously, for any length. A 1 ns pulse is caught. The logic
behind it releases two edges of its own clock after the pin rises. The FIFO's flush takes edges of both
fast clocks, so clk_dsp and clk_fec must both run while either fast reset pin is low and for at least
10 cycles of each after it rises.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - pin
     - outcome
   * - rst_dsp_n
     - The framer, FFT and estimator reset at once. The sample port register clears on the second or third
       clk_dsp edge. Settings in clk_dsp return to their reset values and are reloaded from the shadows
       before the sample port opens again. SYM_DROPPED and FIFO_OVERFLOW restart from 0. The FIFO is
       flushed on both sides, with both fast clocks running. The decoder domain keeps running, cuts the frame it was storing (which
       counts as missing) and takes nothing until the next frame-start word written after the flush.
   * - rst_fec_n
     - The decoder domain resets at once. Every AXI valid and ready output and dec_valid fall at once,
       asynchronously as AXI4 allows, and are low at every clk_fec edge up to and including the second
       edge after the pin rises, so no port offers or accepts a transfer while the domain is in reset.
       Bursts in flight are abandoned, and the interconnect must complete or
       abort them, because it takes the same reset. A response
       to a request from before the reset must not reach the block after it, and the outcome of one
       that does is not specified. Every slot is freed, every complete flag and every
       mark cleared and the decode queue emptied. FAILED_SLOTS, like every status copy, keeps its last
       value while the domain is in reset. Each round of the reload refreshes the copies, so during
       the reload a read returns either that last value or the cleared marks, and from the time
       STATUS.FEC_OPEN reads 1 it returns the cleared marks or marks set since. A decoded frame cut part way is not finished, and the stream's consumer
       takes the same reset. Settings in clk_fec are reloaded before the AXI port and the FIFO reader
       open again. FRAMES_WRITTEN, FRAMES_DECODED, FRAMES_DROPPED and AXI_ERRORS restart from 0. The FIFO is flushed on both sides, with both
       fast clocks running, and the words that the estimator delivers meanwhile are dropped without counting an overflow. Frames are
       numbered again from the next frame start, so pairing starts afresh.
   * - rst_ring_n
     - The node and its shadows clear on a clk_ring edge (the assertion is synchronized too), so the
       ring outputs never change between edges. The node stops forwarding, so a packet in flight leaves
       short and every later node drops it. The shadows return to their reset values and are sent to both
       fast domains, which keep their settings until the reload brings the reset values and close their
       ports while the link is down. With CTRL at 0 the receiver then stops taking samples and storing
       frames until firmware sets CTRL again. The node passes nothing, and drops whole every packet that
       arrives, until every setting has reached each domain not held in its own reset and ring_in_valid
       has then been low for one cycle, so the first byte it takes is a header (39 clk_ring cycles after
       release in the same testbench). The counters keep counting in their domains, the marks
       stay set in clk_fec, and both read their values again once the links are up.

In test mode every reset synchronizer is bypassed and each domain's logic is reset straight from its pin.

Memory self-test
================

Each fast domain can test its SRAMs with its own controller at its functional clock (specification,
Memory self-test). Firmware or the tester starts a test with MBIST_START and reads the result in
MBIST_DSP and MBIST_FEC. A test takes 12,294 cycles of its clock once it runs: 103.2 us for the DSP
and 106.9 us for the FEC.

Registers
---------

MBIST_START is a command register like DEC_CMD's START. Each bit written as 1 is sent to its domain
as a command, once the domain is open, and reads as 0. MBIST_DSP and MBIST_FEC are status copies,
refreshed by every round of their domain's link.

.. csv-table::
   :header: address, register, bits, field, access, reset, cleared by, meaning
   :widths: 7, 13, 6, 12, 6, 10, 10, 36

   0x0C, MBIST_START, 0, DSP, WO, 0, none, starts the DSP domain's test
   0x0C, MBIST_START, 1, FEC, WO, 0, none, starts the FEC domain's test
   0x0D, MBIST_DSP, 0, BUSY, RO, 0, "rst_ring_n, rst_dsp_n", a start was accepted and the test has not ended (copy)
   0x0D, MBIST_DSP, 1, DONE, RO, 0, "rst_ring_n, rst_dsp_n", the last accepted test ran to its end (copy)
   0x0D, MBIST_DSP, 2, REFUSED, RO, 0, "rst_ring_n, rst_dsp_n", the last start was refused (copy)
   0x0D, MBIST_DSP, 3, WAITING, RO, 0, "rst_ring_n, rst_dsp_n", the accepted test waits for the chain to drain or for the FIFO lock (copy)
   0x0D, MBIST_DSP, 14:8, FAIL, RO, 0, "rst_ring_n, rst_dsp_n", "bit p: port p failed in the last accepted test. Ports 0 to 3 are the symbol buffers, 4 the estimates, 5 and 6 port A of the low and high FIFO macros (copy)"
   0x0D, MBIST_DSP, 19:16, FIRST_ELEMENT, RO, 0, "rst_ring_n, rst_dsp_n", element of the first failing read (copy)
   0x0D, MBIST_DSP, 22:20, FIRST_PORT, RO, 0, "rst_ring_n, rst_dsp_n", "port of the first failing read, the lowest when several fail in one cycle (copy)"
   0x0D, MBIST_DSP, 31:23, FIRST_ADDRESS, RO, 0, "rst_ring_n, rst_dsp_n", word address of the first failing read (copy)
   0x0E, MBIST_FEC, 3:0, "BUSY, DONE, REFUSED, WAITING", RO, 0, "rst_ring_n, rst_fec_n", as in MBIST_DSP for the FEC domain's test (copy)
   0x0E, MBIST_FEC, 11:8, FAIL, RO, 0, "rst_ring_n, rst_fec_n", "bit p: port p failed. Ports 0 and 1 are port B of the low and high FIFO macros, 2 staging, 3 the traceback decisions (copy)"
   0x0E, MBIST_FEC, "19:16, 22:20, 31:23", "FIRST_ELEMENT, FIRST_PORT, FIRST_ADDRESS", RO, 0, "rst_ring_n, rst_fec_n", as in MBIST_DSP (copy)

The FIRST fields hold 0 while FAIL is 0. PASS for a domain is DONE with FAIL all 0. An accepted start
clears DONE, REFUSED, FAIL and the FIRST fields and sets BUSY. A refused start sets REFUSED and changes
nothing else, so the result of the last test that ran is kept. BUSY falls in the cycle DONE rises.

From the write of a start bit until its domain's copy shows the answer to it, the domain's register
reads BUSY 1 and every other field 0, so a poll never returns the result of an earlier test. The ring
node takes the answer from the second status round after the command was sent, the first whose
snapshot the domain took after acting on it. A start held while its domain is in reset or reloads
reads the same way until it has been delivered and answered, and a ring reset ends the wait.

The ID register reads 0x0BB50002 from this release on (0x0BB50001 before), so firmware can tell
whether the self-test is there. Addresses 0x0F and 0x18 to 0x1F stay unmapped.

A start is refused when, in the cycle the command arrives:

- the domain's enable bit in CTRL is set, as its domain has taken it,
- the domain's own test is not idle (BUSY), or
- for the FEC, a decode runs (DEC_BUSY) or a decode or command waits in the queue.

Test program
------------

1. Clear CTRL (DSP_ENABLE, FEC_ENABLE, AUTO_DECODE), and wait until STATUS.DEC_BUSY reads 0 with no
   decode command outstanding.
2. Write MBIST_START with both bits set, or with one bit for one domain, and no further start until
   step 3 ends.
3. Poll MBIST_DSP and MBIST_FEC until each started domain reads BUSY 0. Then:

   - DONE 1, REFUSED 0 and FAIL 0 is a pass.
   - DONE 1 with FAIL not 0 is a fail (step 4).
   - REFUSED 1 with DONE 0 means that step 1 was not complete, and the test did not run.
   - DONE 0 and REFUSED 0 means that the domain was reset during the test, which must be run again.

   With both started the tests take their turns on the FIFO macros, so allow 215 us from the start
   plus the time that the DSP chain needs to drain.
4. On a fail, FAIL names each failing port and the FIRST fields the first failing read.
5. Write CTRL and the other settings as for first use. No reset is needed.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - start while the domain's enable is set
     - Refused. The enable is judged as the domain has taken it, so a write that clears the enable
       before the start always reaches the domain first: pending registers go out lowest index first
       and MBIST_START comes after CTRL.
   * - DSP start while a symbol is in the chain (enable already clear)
     - Accepted. The sample port closes at once, the test waits (WAITING) until the symbols in the
       buffers and the estimator have reached the FIFO and the FIFO has been read empty, then runs.
   * - FEC start while a decode runs or is queued
     - Refused. A start that arrives in the cycle in which an automatic pair or a command enters the
       empty queue is accepted, and that decode waits in the queue until the test ends.
   * - start while the domain's own test is busy
     - Refused. The running test goes on, and it ends with DONE and its result as usual and with
       REFUSED 1 as well.
   * - both domains started, or one started while the other's test is busy
     - Both run in full, one after the other. The order is free when both start within a few cycles.
       The second waits (WAITING) while the first holds the FIFO lock.
   * - FEC test while DSP_ENABLE is set
     - The FEC test waits (WAITING) until DSP_ENABLE is cleared and the DSP chain has drained. It runs
       only while the DSP sample port is closed. While it waits no decode starts, and only rst_fec_n
       ends the wait early.
   * - DSP_ENABLE set in the cycle in which the DSP side would grant the FIFO lock
     - Either the grant is given first, and the samples wait until the FEC test ends, or the enable
       is taken first, and the FEC test waits. The order is free.
   * - DSP_ENABLE set during a DSP test or while a FEC test holds the FIFO
     - Samples stay ignored until the test ends, then the port opens and the next accepted sample is
       stream sample 0. SYM_DROPPED does not count them.
   * - FEC_ENABLE set during a FEC test
     - Frames may be stored while the test waits. From the time the test runs until it ends the FIFO
       is not read. Decodes, automatic or commanded, are queued and start after the test.
   * - DEC_CMD with START during a FEC test
     - The command is queued as usual and its decode starts after DONE.
   * - write to MBIST_START during a test
     - A bit for the busy domain is refused as above. A bit for the other domain is a start of its own.
   * - write to MBIST_DSP or MBIST_FEC
     - The answer carries the error bit and nothing changes.
   * - ring read of MBIST_DSP or MBIST_FEC during a test
     - The copy is at most one link round old and is read whole, so BUSY, FAIL and the FIRST fields
       belong to one cycle.
   * - start written while its domain is in reset or reloads
     - Kept and delivered once, right after the domain opens, and judged then. Two such starts merge.
   * - rst_dsp_n during a DSP test
     - The test stops and the domain resets. MBIST_DSP reads its last copy until the link is up, then
       0 (no DONE). The memories hold undefined data. A FEC test waiting for the FIFO lock may take it
       after the DSP domain leaves reset.
   * - rst_dsp_n during a FEC test
     - The FEC test goes on and its result is valid, because its read data registers and compares
       take no reset from the FIFO's flush. The DSP side grants the lock again within a few clk_dsp
       cycles after its reset ends, long before its port can open after the reload's link rounds.
   * - rst_fec_n during a FEC test
     - The test stops and the domain resets. MBIST_FEC reads its last copy until the link is up, then
       0. The lock is released and a waiting DSP test runs.
   * - rst_fec_n during a DSP test
     - The DSP test goes on and its result is valid, for the same reason.
   * - rst_ring_n during a test
     - The test goes on. The copies read 0 after the ring reset and the result once the link is up.
       A start not yet delivered is lost with the other pending commands.
   * - the domain's own reset one cycle before DONE
     - The reset wins: the domain's status is cleared and DONE never reads 1 for that test. A ring
       reset at that time does not stop the test (row above).
   * - ring access in the first cycle after a reset ends
     - As for every register (Resets). After rst_dsp_n or rst_fec_n the node answers at once, with the
       last copy until the link is up. After rst_ring_n the node takes no packet until the settings have
       reached both domains.

What the test leaves
--------------------

- Memories: the checkerboard of element 12 (specification, Memory self-test) after a test that ran to
  DONE, undefined after a reset in mid-test.
- FIFO: empty as it was, pointers unchanged.
- FAILED_SLOTS, the complete flags, the slots, the decode queue and every counter: unchanged.
- Estimator: its reference estimates are dropped, so the next symbol loads its references as after
  rst_dsp_n.
- Settings and shadows: unchanged.

Throughput and the DRAM model
=============================

A decode of one frame with both copies reads 45,720 beats a copy, 91,440 in all, while the decoder runs.
The throughput figure (``frame_decode_cycles``, at most 459,999 clk_fec cycles) is measured with
dec_ready held high against the testbench's DRAM model with these settings, taken from
``tb/tb_dram.sv``:

=====================================  ===========================
parameter                              value
=====================================  ===========================
read latency, AR handshake to first R  40 clk_fec cycles
write latency, last W beat to B        40 clk_fec cycles
read bursts in flight                  at most 8
ready and valid on every channel       always (100%)
=====================================  ===========================

The top-level testbench's workload run uses the same 40 cycles and measured 390,338 clk_fec cycles
(3.39 ms), from the first read request to the handshake of the last word at the pins.
