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
At most 240 writes are outstanding. BREADY is held high.

Frame slots
~~~~~~~~~~~

Slot s starts at ``cfg_dram_base + s * cfg_slot_stride``. The low seven bits of both
settings read as zero, so that every slot is aligned to 128 bytes and no 16-beat read burst
crosses a 4 KB boundary. A slot holds 365,440 bytes, so the stride must be at least that.

* A frame start allocates the lowest free slot below ``cfg_num_slots``. With none free the
  whole frame is skipped and ``st_frame_dropped_inc`` pulses.
* A frame is complete when 512 rows of exactly 48 words have arrived with no lost-data tag and
  no new frame start. The slot's complete flag is set once the write responses of all its
  writes have returned, and ``st_frame_written_inc`` pulses then.
* A frame cut short (lost-data tag, a row of the wrong length, a frame start, or
  ``cfg_fec_enable`` falling) frees its slot at once and counts as missing. Writes still in
  flight to it are ordered before any later write to the same slot, because all writes use
  one ID.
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
* An automatic decode reads a copy only if its complete flag is set at the decode start.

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

Port rules
----------

While ``fec_open`` is low, ``rd_ready`` is low and no new AW, W or AR transfer starts. A
transfer already presented stays valid until it is accepted, as AXI requires. BREADY stays
high and RREADY is high while a read-back runs, so that responses to earlier requests drain.
In reset every valid and ready output is low.

Verification
------------

``tests/unit/fec_front_tb.sv`` drives the unit with an AXI4 memory model that gives random
ready, valid gaps and response latency on every channel, checks that valid and payload hold
until ready, that no read of a slot passes an outstanding write to it, that no burst crosses
4 KB, and that nothing starts while ``fec_open`` is low. The steps are compared with
``model/combine.py`` and the slot contents with ``model/deint.py``, from vectors that
``tests/unit/fec_front_vectors.py`` writes. The make include for the runs is in tools/.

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

With every ready high and a 20 to 60 cycle memory latency, a replay of two copies sends the
146,304 steps in about 167,000 cycles (1.14 cycles a step), against the decoder's three
cycles a bit.
