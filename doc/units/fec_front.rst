Decoder front end (fec_front)
=============================

Ports
-----

The top instantiates ``fec_front`` in the clk_fec domain. The AXI signals are the plain
channel signals that go to the ``axi_slice`` in front of the pins.

.. code-block:: systemverilog

   module fec_front (
     input  logic        clk,
     input  logic        rst_n,
     input  logic        scan_en,
     input  logic        fec_open,
     input  logic        cfg_fec_enable,
     input  logic        cfg_auto_decode,
     input  logic [31:0] cfg_dram_base,
     input  logic [31:0] cfg_slot_stride,
     input  logic [2:0]  cfg_num_slots,
     input  logic [1:0]  cfg_div_delay,
     input  logic [5:0]  cfg_punct,
     input  logic        cfg_dec_cmd_stb,
     input  logic [2:0]  cfg_dec_slot_a,
     input  logic [2:0]  cfg_dec_slot_b,
     input  logic        cfg_dec_use_b,
     input  logic        rd_valid,
     input  logic [63:0] rd_word,
     output logic        rd_ready,
     output logic [3:0]  m_axi_awid,
     output logic [31:0] m_axi_awaddr,
     output logic [7:0]  m_axi_awlen,
     output logic [2:0]  m_axi_awsize,
     output logic [1:0]  m_axi_awburst,
     output logic        m_axi_awvalid,
     input  logic        m_axi_awready,
     output logic [63:0] m_axi_wdata,
     output logic [7:0]  m_axi_wstrb,
     output logic        m_axi_wlast,
     output logic        m_axi_wvalid,
     input  logic        m_axi_wready,
     input  logic [3:0]  m_axi_bid,
     input  logic [1:0]  m_axi_bresp,
     input  logic        m_axi_bvalid,
     output logic        m_axi_bready,
     output logic [3:0]  m_axi_arid,
     output logic [31:0] m_axi_araddr,
     output logic [7:0]  m_axi_arlen,
     output logic [2:0]  m_axi_arsize,
     output logic [1:0]  m_axi_arburst,
     output logic        m_axi_arvalid,
     input  logic        m_axi_arready,
     input  logic [3:0]  m_axi_rid,
     input  logic [63:0] m_axi_rdata,
     input  logic [1:0]  m_axi_rresp,
     input  logic        m_axi_rlast,
     input  logic        m_axi_rvalid,
     output logic        m_axi_rready,
     output logic        bm_valid,
     output logic [14:0] bm_soft,
     output logic        bm_first,
     output logic        bm_last,
     input  logic        bm_ready,
     input  logic        dec_last_accepted,
     output logic        st_frame_written_inc,
     output logic        st_frame_dropped_inc,
     output logic        st_axi_error_inc,
     output logic        st_frame_decoded_inc,
     output logic [31:0] st_last_decode_cycles,
     output logic        st_dec_busy
   );

``dec_last_accepted`` is a one-cycle pulse from the top when the last word of a decoded frame
is accepted at the output of ``outstream`` (``dec_valid_o & dec_ready_i & dec_last_o``). We
use it to end a decode, so ``st_frame_decoded_inc``, ``st_last_decode_cycles`` and
``st_dec_busy`` all come from this unit and the top takes none of them from the decoder.

Design
------

The unit holds six modules: ``deint``, ``frame_slots``, ``axi_master``, ``combine``, the
``slot_address`` helper (used twice) and the generated ``deint_tables``. The staging SRAM is
the ``sram_sp_512x64`` wrapper, instance ``u_staging``.

Write side
~~~~~~~~~~

``deint`` takes one FIFO word at a time and sends its 15 soft bits down a four-stage address
pipeline, one bit a cycle. Rows are counted from the row-start tags after a frame start, and
the column is the word's position in the row times 15 plus the bit's lane. For row
32b + r and column 36p + c the coded bit is found without a search:

* k0 = 3r mod 32, because 11 times 3 is 1 mod 32,
* d = (c - 11 k0) mod 36, q = d mod 4, s = 4 (d div 4) mod 9 and t = 9q + s, so k = 32t + k0,
* m = (b + 9p) mod 16 and i = 320k + 20m + V\ :sup:`-1`\ (p).

A k of 1142 or more marks one of the 3,200 positions outside P1, and that soft bit is
dropped. The small tables (11 k0 mod 36 by row, V\ :sup:`-1`, and s) are in
``rtl/gen/deint_tables.sv``, written by ``python3 model/deint.py --tables``.

Each soft bit becomes one AXI write: AWLEN 0, AWSIZE 0, AWBURST INCR, AWID 0, address
slot base + i, the sign-extended byte on all eight lanes and a one-hot WSTRB on the address's
low three bits. AW and W are presented together from one register and leave independently.
At most 240 writes are outstanding, the one in the AXI entry counted. BREADY is held high.

Frame slots
~~~~~~~~~~~

Slot s starts at ``cfg_dram_base + s * cfg_slot_stride``. The low seven bits of both
settings are taken as zero, so that every slot is aligned to 128 bytes and no 16-beat read burst
crosses a 4 KB boundary. A slot holds 365,440 bytes, so the stride must be at least that.

* A frame start allocates the lowest free slot below ``cfg_num_slots``. With none free the
  whole frame is skipped and ``st_frame_dropped_inc`` pulses.
* A frame is complete when 512 rows of exactly 48 words have arrived with no lost-data tag and
  no new frame start. The slot's complete flag is set once the write responses of all its
  writes have returned, and ``st_frame_written_inc`` pulses then.
* A frame cut short (lost-data tag, a row of the wrong length, a frame start, or
  ``cfg_fec_enable`` falling, between words as well) frees its slot at once and counts as
  missing. The cut is taken only once the address pipeline and the AXI entry are empty, and is held meanwhile
  (``cut_held``), because ``cfg_fec_enable`` can rise again during the wait. The cut frame then
  waits for its outstanding responses, like a whole frame, before the next frame can start.
* A low ``cfg_fec_enable`` sets ``cut_held`` in every state of the word state machine while a frame
  is open or is being given a slot, so a fall is kept even while writes are held back. In EMIT
  the rest of the word is dropped. A fall after the last word of a frame has been emitted (DRAIN)
  leaves the frame whole.
* Every B response therefore belongs to ``cur_slot``. One that is not OKAY (``write_error``)
  sets the slot's bit in ``failed``, and a frame start that is given a slot clears that slot's
  bit. The two never meet in one cycle, because the last response of the earlier frame returns
  at least a cycle before ``mark_pending`` falls.
* A slot is freed after the last read beat of its automatic decode.

Reset clears every flag and frees every slot. While ``cfg_fec_enable`` is low, words are
taken from the FIFO and discarded, no frame is stored, and the pairing restarts.

Pairing and decode start
~~~~~~~~~~~~~~~~~~~~~~~~

Frames are numbered from the first frame start after reset or after ``cfg_fec_enable``
rises. With D = ``cfg_div_delay`` greater than zero, frame n is copy A and is decoded together
with frame n + D (copy B, the diversity-delayed copy) when n mod 2D < D. With D = 0 every frame
is decoded alone with copy B erased.

* The pair is queued when copy B's complete flag is set, or when copy B is known to be missing.
  A missing copy is read as erasures (zero). A pair with neither copy is not decoded.
* With ``cfg_auto_decode`` low, the pair's slots are freed at that point instead.
* ``cfg_dec_cmd_stb`` queues a decode of ``cfg_dec_slot_a`` and, with ``cfg_dec_use_b``, of
  ``cfg_dec_slot_b``, whatever their flags, and frees nothing. Any slot 0 to 7 can be named, so
  firmware can replay frames kept in slots that the receiver never writes.
* The queue holds eight decodes. An automatic pair that finds it full is not decoded, and its
  slots are freed without a count. A command waits for room in a holding register of one
  entry, and a second command replaces the one waiting there.
* An automatic decode reads a copy only if its complete flag is set at the decode start, and
  no decode reads a copy whose slot is in ``failed`` then. Slot 7 is never marked. The entry's
  slots are freed by its valid bits, not by the use bits, so a marked copy still releases its
  slot, and with neither copy used ``read_done`` pulses as soon as the read-back reaches R_RUN.

Decodes run one at a time. A decode starts when the queue is not empty and the previous one
has ended, that is, its last read beat has arrived and ``dec_last_accepted`` has pulsed.
``st_last_decode_cycles`` is the number of clk_fec cycles from the decode start to that pulse.
Because the copy B flag is set only after its write responses, no read of an automatic decode
can pass a write of its own frame.

Read-back
~~~~~~~~~

Each used copy is read in the step order that the decoder needs. The WRAP = 64 steps before
the end come first (bytes 365,280 to 365,439), then the whole frame, then the first 64 steps
again (bytes 0 to 159), 45,720 beats a copy. Reads are INCR bursts of 8-byte beats with ARID
1, split at 128-byte boundaries, so most are 16 beats. With both copies the bursts alternate
between A and B at the same offset. Two beats make one staging word of sixteen 4-bit soft
values (the low nibble of each byte). Copy A uses staging words 0 to 255 and copy B 256 to
511, each as a ring, and a burst is only requested when its ring has room. A beat with a
non-OKAY RRESP is written as erasures.

Combiner
~~~~~~~~

The combiner reads word w of both rings, adds the values (a stored -8 reads as -7, so sums
stay within -14 to +14) and keeps two summed words. Each pair of steps takes the next five sums.
Bit k of ``cfg_punct`` keeps output k mod 3 of step k div 3 of the pair, and kept outputs take
the five sums in order. With a pattern of other than five ones, a sixth kept output reads as
zero and unused sums are skipped, so the step count never changes. The pattern is taken at
the decode start. One step a cycle is sent while the summed words last, and a word takes
four cycles to fetch, which leaves room for the read-data writes that win the SRAM port.

``bm_first`` marks the first step sent and ``bm_last`` the 146,304th. WRAP is a localparam
in ``axi_master``, ``combine`` and the decoder, and must stay a multiple of 32 so that each
wrap segment is a whole number of staging words.

Status
------

.. list-table::
   :header-rows: 1

   * - signal
     - meaning
   * - st_frame_written_inc
     - a frame's complete flag was set
   * - st_frame_dropped_inc
     - a frame found no free slot
   * - st_axi_error_inc
     - a BRESP, or an R burst with any RRESP, was not OKAY (an R error that meets a B error is sent a cycle later)
   * - st_frame_decoded_inc
     - ``dec_last_accepted`` during a decode
   * - st_last_decode_cycles
     - cycles from decode start to ``dec_last_accepted``
   * - st_dec_busy
     - a decode is running
   * - st_failed_slots
     - the marks, one bit a slot (``failed``)

Port rules
----------

While ``fec_open`` is low, ``rd_ready`` is low and no new AW, W or AR transfer starts. A
transfer already presented stays valid until it is accepted, as AXI requires. BREADY stays
high and RREADY is high while a read-back runs, so that responses to earlier requests drain.
In reset every valid and ready output is low.

Clock gating
------------

At the real rate the deinterleaver takes a soft word once in several hundred cycles, and the read-back,
combiner and decode control work only while a frame decodes, about 4 ms in each 1.49 s frame. We
therefore put almost every register of ``fec_front`` and ``outstream`` behind a clock gate
(``clock_gate``, test enable ``scan_en``). Each group loads on every edge of its gated clock, so its
enable is the OR of every condition under which one of its registers may change. Every enable is a
register, a port or a few gates from them, and none passes through the staging read data or an adder.

Deinterleaver and frame slots
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============  =========================================================  =====  ======================================
group           registers                                                  flops  enable
==============  =========================================================  =====  ======================================
word            ``soft_word``, ``tag_row``, ``tag_frame``, ``tag_lost``    63     a word taken (``rd_valid & rd_ready``)
control         ``state``, ``bit_index``, ``in_frame``, ``row``,           39     a word taken, ``state`` not IDLE,
                ``row_words``, ``partition``, ``part_column``, the four           ``frame_close``, or ``cut_idle``
                event pulses, ``cut_held``
pipeline        ``s1_*`` to ``s4_*`` with their valid bits                 111    ``advance`` while EMIT or a stage holds
                                                                                  a bit
slot address    ``u_slot_address``: ``running``, ``step``, ``slot_q``,     38     ``start`` or ``running``
                ``address`` (the same in ``axi_master``)
slot state      ``busy``, ``complete``, the current slot and mark,         51     a frame event, ``mark_pending``,
                pairing phase and history, ``open_*``, written and                ``read_done``, a pulse to clear, or
                dropped pulses                                                    ``cfg_fec_enable`` low with pairing
                                                                                  state to clear
failed          ``failed``                                                 7      a frame start or ``write_error``
queue           ``queue``, ``queue_write``, the command register           84     a frame event, ``mark_pending``, a
                                                                                  waiting command or its strobe
request         ``queue_read``, ``active``, ``decode_slot_*``,             21     ``pop``
                ``decode_use_*``
run             ``running``, ``read_seen``, ``dec_seen``,                  5      ``pop``, ``running`` or the decoded
                ``decode_start``, ``st_frame_decoded_inc``                        pulse
count           ``cycles``                                                 32     ``pop`` (restart at 1), or
                                                                                  ``running`` before the last word
result          ``st_last_decode_cycles``                                  32     ``running & dec_last_accepted``
==============  =========================================================  =====  ======================================

AXI master and combiner
~~~~~~~~~~~~~~~~~~~~~~~

==============  =========================================================  =====  ======================================
group           registers                                                  flops  enable
==============  =========================================================  =====  ======================================
write           ``aw_pending``, ``w_pending``, ``write_outstanding``       10     ``wr_valid``, the entry busy, or
                                                                                  writes outstanding
entry           ``m_axi_awaddr``, ``entry_soft``                           36     a write accepted
read            ``read_state``, copies, slots, ``base_start``,             17     ``decode_start``, ``read_state`` not
                ``m_axi_arvalid``, ``m_axi_rready``, ``read_done``,               R_IDLE, ``read_done`` or ARVALID
                ``room_*``
position        ``segment``, ``offset``, ``segment_beats``, ``ar_copy``,   69     the start of R_RUN, or a read request
                ``ar_finished``, ``reserved_*``                                   issued (``ar_issue``)
base a, base b  ``base_a``, ``base_b``, one gate each                      64     ``base_done`` in R_BASE_A or R_BASE_B
request         ``m_axi_araddr``, ``m_axi_arlen``                          40     ``ar_issue``
data            ``r_copy``, ``r_odd``, ``r_error_burst``,                  33     ``decode_start``, R_BASE_B, or an R
                ``stage_written_*``                                               beat
hold            ``r_hold``                                                 32     the first beat of a staging word
busy            fetch state and index, read tags, ``cur_valid``,           26     ``decode_start``, ``active``, a fetch or
                ``next_valid``, ``bm_valid``                                      tag in flight, ``bm_valid``, or a
                                                                                  summed word to move up
stage           ``stage_q``                                                64     ``tag1_valid``, the cycle after a
                                                                                  granted read
config          ``use_*``, ``keep``, ``offset``                            26     ``decode_start``
step            ``active``, ``half``, ``pointer``, ``step_count``          24     ``decode_start`` or a step sent
                                                                                  (``load``)
output          ``bm_soft``, ``bm_first``, ``bm_last``                     17     ``load``
sum             ``next_sum``                                               80     ``tag2_valid`` or ``decode_start``
window          ``cur_sum``                                                80     the summed word moved up
==============  =========================================================  =====  ======================================

Stream packer
~~~~~~~~~~~~~

==============  =========================================================  =====  ======================================
group           registers                                                  flops  enable
==============  =========================================================  =====  ======================================
scrambler       ``scrambler``                                              11     a bit accepted
shift           ``packed_bits``, ``count``, ``padding``                    37     ``shift`` (a bit, or a pad bit)
word            ``dec_data_o``, ``dec_last_o``                             33     ``complete``
==============  =========================================================  =====  ======================================

The groups hold 1,139 of the 1,144 flops of ``fec_front`` (28 gates) and 81 of the 82 of
``outstream`` (3 gates). Six stay on the free clock:

- ``done`` of both ``slot_address`` instances, which must fall in the cycle after the gate has closed.
- ``m_axi_bready``, which rises once after reset and then holds.
- ``st_axi_error_inc`` and ``r_error_pending``, which take a B response at any time and would need a
  gate of their own for two flops.
- ``dec_valid_o``, which clears on ``dec_ready_i`` at any time.

Secondary conditions and points to note:

- Slot state. ``cfg_fec_enable`` low frees the slots held in the pairing history and restarts the
  frame numbering with no word arriving, so the slot gate stays open while it is low and pairing state
  remains. The end of a read-back frees the slots of an automatic decode, and the gate also opens for
  one cycle to clear each of its own pulses.
- Decode count. ``pop`` restarts ``cycles`` at 1, and the count stops at the last word
  (``dec_seen``). ``st_last_decode_cycles`` loads only at ``dec_last_accepted`` during a decode. A reset
  of the domain clears both without a clock edge.
- The queue entries and pointers are written on a push, which comes from the pairing logic, too deep
  for an enable. Their gate opens on the events that can push, and the entries keep their own write
  select inside it.
- ``next_sum`` no longer clears while no copy is in use. The clear at ``decode_start`` leaves it at
  zero for such a decode, because nothing is fetched.
- ``r_hold`` loads on the first beat of a word only, so a gate held open overwrites it with the bus
  contents of a gap. The deinterleaver's pipeline and the combiner's windows likewise move only with
  their gates.
- The AXI ready and valid inputs of this unit are registered outputs of the port slices, so the
  enables that use them (``advance``, a write accepted, an R beat) start at a register in this domain.
  None comes from a pin.
- The slot address now shifts the slot bits through ``slot_q`` instead of indexing them by ``step``.

Staging SRAM. The 512x64 wrapper drove ``A_REN`` with the inverse of the write enable, so the staging
macro saw a read enable in every cycle without a write, idle or not (0.35 pJ a clock edge at the
typical corner against 0 with every enable low). The wrapper now drives ``A_WEN`` and ``A_REN`` with
the memory enable, as for the FFT's symbol buffers. In this unit the memory enable is a read-data write
(``stage_wr_en``) or a fetch in F_READ_A or F_READ_B (``stage_rd_req``), so ``A_REN`` is high exactly
when a read is granted and ``A_WEN`` exactly on a write.

Results
~~~~~~~

Both units were synthesized alone at the slow corner with clk_fec at 8.695 ns and 0.3 ns of
uncertainty, and again at 6.5 ns, the RTL of release 1.0 and the gated RTL with the same synthesis.

==========  ============  =====  =====  =====  ===============  =====================================
unit        RTL           cells  flops  gated  slack, 8.695 ns  at 6.5 ns
==========  ============  =====  =====  =====  ===============  =====================================
fec_front   release 1.0   6,636  1,135  0      +0.21 ns         misses by 0.01 ns, staging macro
                                                                output to ``stage_q``
fec_front   gated         5,236  1,135  1,130  +0.04 ns         misses by 0.02 ns, the same path
outstream   release 1.0   250    82     0      +4.17 ns         met, +1.97 ns
outstream   gated         123    82     81     +6.03 ns         met, +3.84 ns
==========  ============  =====  =====  =====  ===============  =====================================

The gated column counts the flops clocked from a functional gate in the synthesized netlist. The cells
of ``fec_front`` other than the macro take 93,956 um2 against 105,134 um2 before (-10.6%). At 8.695 ns
synthesis builds the slot address adder for area and meets the period by 0.04 ns in both instances.
The 6.5 ns run shows the depth of the logic, and there the worst path is unchanged. The worst enable
path, to the gate of ``base_b``, has 5.9 ns of slack at 8.695 ns with ideal clocks.

Verification
------------

``tests/unit/fec_front_tb.sv`` drives the unit with an AXI4 memory model that gives random
ready, valid gaps and response latency on every channel, and noise on RDATA while RVALID is low. It
checks that valid and payload hold until ready, that no read of a slot passes an outstanding write to
it, that no burst crosses 4 KB, and that nothing starts while ``fec_open`` is low. The steps are
compared with ``model/combine.py`` and the slot contents with ``model/deint.py``, from vectors that
``tests/unit/fec_front_vectors.py`` writes. ``st_last_decode_cycles`` is checked after every decode
against the cycles counted from the first busy cycle to ``dec_last_accepted``. The same bench holds an
``outstream`` with its own bit source and stream sink, checked against ``model/outstream.py``.
``scan_en`` is tied low. The settings and the reset change on clock edges, and the reset falls after
time 0 so that it reaches the gated registers. The make include for the runs is in tools/.

.. list-table::
   :header-rows: 1

   * - test
     - case
     - expected
   * - pair
     - D = 1, two whole frames, ``fec_open`` low for 2,000 cycles in mid-frame, every 5,000th BRESP an error
     - both slots equal the model, one paired decode, error count equal to the errors sent
   * - damaged
     - D = 1, a word missing in row 100 of copy A
     - A erased, B decoded alone, one frame written
   * - drop
     - D = 1, one slot
     - B dropped and counted, A decoded alone
   * - alone
     - D = 0, two slots, the second frame written while the first decodes
     - two decodes, each copy alone
   * - replay
     - firmware decode of two preloaded slots, pattern 0b111111
     - steps equal the model, sixth kept output zero
   * - read_error
     - as replay, with SLVERR on 16 bytes of copy A
     - those values read as erasures, one error counted
   * - idle
     - as pair, with 2,000-cycle windows after reset, after 2,000 words of copy A, with copy A
       held and after the decode
     - no gate of either unit opens in a window, then as pair
   * - disable
     - D = 1, two slots, copy A stored, ``cfg_fec_enable`` low for 20 cycles with no word, then
       copies A and B
     - no gate opens after the disable, A and B paired and decoded
   * - release
     - D = 0, one slot, the second frame sent after the first decode
     - the first read-back frees the slot, two decodes
   * - cut
     - D = 1, a frame start after 12,000 words of copy A
     - A cut and counted missing, B decoded alone
   * - reset
     - replay, with a reset after 50,000 steps and a decode command in the first cycle after it
     - outputs and ``st_last_decode_cycles`` cleared at once, then the replay's steps
   * - stream
     - seven frames of 1 to 257 bits into ``outstream``, random ready, ``fec_open`` low for 50
       cycles, 500-cycle windows between frames and at the end
     - words and last flags equal the model, no gate opens in a window

A failing demonstration (``fec-fail-demo`` in the make include) copies the RTL, breaks one enable and
passes only if the named test then fails. Each was seen to fail:

.. list-table::
   :header-rows: 1

   * - demonstration
     - enable broken
     - test and failure
   * - slot-disable
     - slot state without the ``cfg_fec_enable`` term
     - disable: the decode pairs the first copy A with the second, steps differ from step 0
   * - count-restart
     - count without ``pop``
     - replay: ``st_last_decode_cycles`` one short
   * - hold-open
     - ``r_hold`` gate held open
     - replay: steps differ from step 0
   * - window-open
     - ``cur_sum`` gate held open
     - replay: steps differ from step 2
   * - shift-pad
     - shift gate on accepted bits only
     - stream: the first frame ends inside a word, which is never sent, so 3 of 20 words arrive
   * - queue-idle
     - queue gate held open
     - idle: the queue gate opens on every cycle of the windows

With every ready high and a 20 to 60 cycle memory latency, a replay of two copies sends the
146,304 steps in about 167,000 cycles (1.14 cycles a step), against the decoder's three
cycles a bit.
