############
Verification
############

The top-level testbench ``bbrx_tb`` (``tb/bbrx_tb.sv``) drives ``bbrx`` only at its pins and checks
it against the specification, the interface document and the bit-exact model. It was written from
those documents and the unit notes, not from the RTL. Every run is self-checking and ends with
``BENCH PASS`` or ``BENCH FAIL``. ``design.json`` lists the runs, and sign-off starts each one from
the repository root with ``+period_ns`` added.

Testbench
=========

The design stands once, as ``dut``, among these neighbours, each in a file of its own:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - module
     - role
   * - ``tb_samples``
     - front end. Plays a stored stream of 16-bit I/Q samples, one every 8 clk_dsp cycles, looping or
       once. A probe sample can be put on the pins for chosen edges.
   * - ``tb_dram``
     - SoC DRAM behind an AXI4 slave port, 8 MB of 64-bit words, reset by rst_fec_n as the
       interconnect port is. Checks every burst and records every byte written and every beat read.
   * - ``tb_stream``
     - consumer of the decoded stream, reset by rst_fec_n. Collects words and their last flags, with
       ready held high, random, or held low.
   * - ``tb_ring``
     - register ring master. Sends six-byte packets with an idle cycle after each, and collects every
       packet that leaves the node. One process runs all transactions.
   * - ``tb_handshake``
     - valid/ready rules for one channel, instantiated on AW, W, B, AR, R and the decoded stream.

Clocks run at their stated periods in every run: clk_dsp at 8.398 ns (or ``+period_ns``), clk_fec at
8.695 ns, clk_ring and scan_clk at 40 ns. The test inputs are held in functional mode, except for one
capture in the dsp run (below). Every run has a watchdog (6 ms of simulated time unless
``+watchdog_us`` says otherwise).

Inputs and resets
-----------------

Each neighbour drives its pins as the flops of a real neighbour would, at the external budget of the
port after the rising edge of the port's clock (specification, Clocks and modes, port budgets), and
never on the edge. In RTL simulation a gated clock rises a delta after the clock it comes from, so an
input that changed on the edge could reach a gated register one cycle early.

==============================================  ==========  ===============
inputs                                          clock       driven by
==============================================  ==========  ===============
smp_valid, smp_i, smp_q                         clk_dsp     ``tb_samples``
AXI4 readies and the B and R channels           clk_fec     ``tb_dram``
dec_ready                                       clk_fec     ``tb_stream``
ring_in_valid, ring_in_data                     clk_ring    ``tb_ring``
==============================================  ==========  ===============

A neighbour's state changes on the edge, and its pins follow at the next drive point, the budget after
an edge. A change that the bench makes between edges, such as a probe sample or a held ready, also
waits for the next drive point. The sample source, the DRAM model and the stream consumer schedule a
drive point only when their state changes, so an idle port costs no simulation time.

The DRAM model and the stream consumer share rst_fec_n, as the interconnect and the consumer of the
SoC do. They stay in reset from the start until the pin has first fallen, because the design runs
unreset before that, and their pins follow a reset at the drive point too. A reset released before
the drive point of its cycle therefore leaves the readies high for the first edge after it.

Every reset pin starts released and falls at 68 ns. By then each reset synchronizer has seen two
edges of its clock and come up released, so the fall of the pin gives every flop with an asynchronous
reset a falling edge. Verilator, as the bench builds it, starts every flop at zero and applies an
asynchronous reset only on such an edge or on a clock edge, so a reset held from time 0 reached a
gated register only because its gate opens during reset. Each reset is released 2 ns after a rising edge of its own
clock, and the reset runs release theirs 1 to 3 ns after an edge, before that cycle's drive points.

``bbrx_tb`` checks the timing of every drive. A run fails when an input changes at any time other
than its port's budget after a rising edge of its clock, or when a reset is released within 1 ns of
an edge of its own clock. ``make -f tools/bench.mk bench-drive-demo`` moves the sample source onto
the clock edge (``+sample_delay_ns=0``), and the ring run then fails on the first sample.

Settings before the stream
--------------------------

Every run writes its settings while both fast domains are still held in reset, once the ring node
answers. A fast domain opens only after the ring has sent it every setting and then its marker
(interface, Settings transfer), so the bench releases the domains and starts the sample stream only
when STATUS shows both open. The stream therefore never meets a setting that is not yet in effect.

Three runs write settings while the domains are open and then start the stream: the ring run before
its NCO case, the reset_ring run after each ring reset, and the mbist run after the self-test. They read CTRL back after the last write. The
reply comes 13 clk_ring cycles after the idle cycle that ends the last write's packet, while a write
is in effect within six and writes take effect in the order written, so the read confirms every
setting before it. The long_frame and receive-only runs write their settings during reset in the same
way.

DRAM model
----------

The throughput figure assumes this model, with ready and valid always high:

=====================================  =======================
parameter                              value
=====================================  =======================
read latency, AR handshake to first R  40 clk_fec cycles
write latency, last W beat to B        40 clk_fec cycles
read bursts in flight                  at most 8
R beats                                one a cycle, in order
=====================================  =======================

The model fails a run on a burst that is not INCR, is wider than the bus, crosses 4 KB or has the
wrong ID, on a wrong WLAST, on a write strobe outside the beat, and on an address outside its window.
It also tracks each frame slot that the bench has configured and fails a run on:

- a read of a slot while any write to it still waits for its response (DR-1),
- a write to a slot whose read-back has started and not finished (DR-17),
- a read burst out of the read-back order.

The read-back order is the one that the decoder front end's notes give. The bench arms it with each
DEC_CMD start, and a decoder reset disarms it. Each copy is read as the last 160 bytes of its slot
(the 64 wrap steps), the whole slot, then its first 160 bytes, in bursts split at 128-byte
boundaries, so a copy takes 2,859 bursts (4 + 16 beats, 2,855 of 16, then 16 + 4). With both copies
the bursts alternate A, B at the same offset. Every AR address and length must be the next one of
that plan, and a burst with no plan armed fails too, so a copy that must not be read (USE_B clear)
is never read.

The memory is filled with a non-zero pattern at the start, so a copy read without its flag would not
act as erasures by chance (DR-18).

Failed writes are chosen by slot. The bench sets a mask of slots (``failed_slots``), and every write
whose AW lands in one of them is answered with the response that the bench picks (SLVERR, DECERR or
EXOKAY). The decision is taken when AW is taken, so changing the mask never splits a write. With
``reject_failed`` set such a write is not stored and its bytes are counted apart, so the slot keeps
what it held before. A rejected write cannot race a read of its slot, so it is left out of the two
order checks above, and a command decode may read a slot while the receiver's failed writes to it go
on. The older ``error_slot`` setting, used by the stalls run, still answers SLVERR and stores the
write.

Protocol checks
---------------

On each channel ``tb_handshake`` fails a run when valid falls before ready, when the payload changes
while valid waits, when valid or ready is unknown, and when a transfer happens while the pin reset is
low. The port slices clear as rst_fec_n falls, so at every edge that samples a reset low the
design's valid outputs (AW, W, AR, dec) and ready outputs (B, R) must be low, and a monitor in every run
checks the same at the first edge after rst_fec_n rises. ring_out_valid must be low from the third
edge of a ring reset on, because the ring synchronizes the assertion of its reset.
After any reset pulse the stability checks pause for eight edges, since the reset withdraws an
offered transfer.

Capture
-------

The dsp run puts the block through one capture of the DSP controller (test_occ_sel = 0), as the
tester runs it, and observes it through the sample port, because the DSP domain has no outputs of
its own:

1. scan_clk is stopped low, and test_mode rises at an instant when clk_dsp, clk_fec, clk_ring and
   scan_clk are all low, so that no clock mux makes an edge.
2. scan_en rises (shift with scan_clk stopped, so no chain moves) and a sample is put on the pins,
   which no edge may take, because no PLL pulse passes in shift.
3. scan_en falls 2 ns after a clk_dsp edge. The infrastructure notes place the two capture pulses on
   the fourth and fifth clk_dsp edges after that. The sample leaves the pins at the drive point after
   the fourth.
4. test_mode falls with all clocks low again, and scan_clk restarts.

The first pulse alone sees the sample, so it is stream sample 0, one of the SYM_OFFSET samples
skipped. The stored stream then starts at its sample 1, and the stored rows must match the model
byte for byte. With no capture pulse, or with a PLL pulse in shift, the stream is off by a sample and
the rows differ. The fec controller gets no pulse in this capture, which the run does
not observe, because every AXI and stream channel is idle then. Because scan_en is high only while
scan_clk is stopped, the capture also holds on a netlist with its chains stitched.

Expected data
=============

``scripts/gen_cases.py`` writes every input and expected file into ``tests/cases/``, each beginning
with a line that says so, and ``tests/cases/cases.svh`` with the settings that the files assume. The
transmitter side is ``model/tx.py``: scrambling, the tail-biting encoder, puncturing to rate 2/5, the
P1 interleaver into the 512 x 720 matrix, QPSK on the 360 data subcarriers of the twenty primary main
partitions with BPSK on their 22 references, and OFDM symbols of 2,048 points with a 112-sample
prefix. ``model/bbrx_model.py`` chains the unit models into the receiver's expected output.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - file
     - contents
   * - ``loop_samples.hex``
     - four symbols that repeat without a seam: the stream is rotated so that symbol 0 starts at sample
       300 (SYM_OFFSET), and its carrier offset of 2^26 per sample makes whole turns over one loop
   * - ``loop_soft.hex``
     - the FIFO words (15 soft bits each, 48 a row) of the first 40 symbols of that stream, from the
       chain model with NCO_FREQ 2^26, SOFT_SHIFT 2 and SMOOTH 1
   * - ``default_soft.hex``
     - the same stream met with every DSP setting at its reset value, after a ring reset, with the
       estimator going on from the symbols it took before
   * - ``nco_samples.hex``, ``nco_soft.hex``
     - four symbols whose carrier offset changes from 0x01234567 to 0x02000000 at symbol 2, and their
       FIFO words
   * - ``copy_a.hex``, ``copy_b.hex``
     - two received copies of one P1 frame (146,176 bits), as the 365,440 decode-order bytes of a
       slot, with independent noise
   * - ``copy_stale.hex``
     - a strong copy of another frame, standing for DRAM contents that were never received
   * - ``copy_weak.hex``
     - a third copy at a lower amplitude (2.5 against 4.0, same noise), which decodes alone with
       28,620 bit errors, so that nearly every decision of the decoder is close
   * - ``decoded_both.hex``, ``decoded_alone.hex``, ``decoded_weak.hex``
     - the 4,568 words that the model decodes from both copies, from copy A with copy B erased (three
       bit errors against the frame sent), and from the weak copy alone
   * - ``decoded_stale.hex``, ``decoded_b_alone.hex``, ``decoded_erased.hex``
     - the decodes of the failed-write runs, with the stale copy in slot 0, copy A in slot 6 and copy
       B in slot 7: slot 0 alone while it is not marked, copy B with slot 0 marked as copy A, and
       slot 0 marked as both copies, which is the decode of an all-erasure frame

The generator takes the failed-write decodes from the model's marks (``SlotMarks`` in
``model/bbrx_model.py``), which set a mark on a failed response and clear it at the frame start that
gives the slot out. It also checks that copy A with a marked copy B equals ``decoded_alone.hex``, and
that every decode the bench compares only in part (its first 300 words) differs within those words
from the outcome that the other rule would give.

The bench checks DRAM contents byte for byte. For each row it maps every column to its coded bit with
the plan's P1 interleaver (forward, computed by the bench at start), so the design's inverse is
checked independently, and requires the byte at slot base plus that index to be the soft bit
sign-extended and written exactly once. It also requires the total of bytes written to match, so no
stale or repeated word goes unnoticed. Decoded words are compared one by one, with dec_last on the
4,568th word only.

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 12 58 18 12

   * - run
     - what it checks
     - findings
     - time (s)
   * - workload
     - Copies A and B preloaded in slots 6 and 7, which the receiver never writes. A DEC_CMD start
       decodes the frame while the looped stream runs through the front end into slot 0. Every word,
       the 91,440 read beats, FRAMES_DECODED, and the 24 rows stored. Prints ``FIGURE
       frame_decode_cycles`` and fails above 459,999.
     - DR-1
     - 17.4
   * - dsp
     - One capture of the DSP controller that takes a sample as stream sample 0 (below). Then six
       symbols through framer, FFT, estimator, FIFO and deinterleaver at a base address other
       than the window's: every byte and address, no read, every counter at 0. Then a decode of the
       weak copy with read errors on a stale copy B, whose first 1,000 words must match the model's
       decode of the weak copy alone, and which must count in AXI_ERRORS.
     - DR-10, DR-18
     - 9.3
   * - reset_dsp
     - rst_dsp_n for 1 ns and for 3 us in mid-symbol, with a probe sample on the pins in the first
       cycle after each. The 1 ns pulse comes while the FIFO reader holds a frame-start word: the
       DRAM model stops taking writes at the first write of the last word of the row before a
       FRAME_ALIGN frame start, and lets them go after the flush. That word must be stored whole and
       nothing after it, so the frame start that waited is never taken. NCO_FREQ reads back the
       firmware's word and the next frame matches the model byte for byte, so the word in effect is
       that word, the probe was not taken and no stale FIFO word was stored.
     - DR-3, DR-4
     - 8.4
   * - reset_fec
     - rst_fec_n for 1 ns and for 3 us while a decode (copy B stale and not used) runs and a frame is
       being stored. AXI and stream outputs are low at every edge that samples the pin low, the DRAM
       model and the stream's consumer reset with the pin and are ready in the first cycle after it. No word of the cut frame
       appears afterwards, DRAM_BASE reads back the firmware's value, nothing is stored before the next
       frame start, that frame lands byte for byte at the firmware's base, and a new decode starts from
       word 0.
     - DR-3, DR-4, DR-11, DR-12, DR-18
     - 8.0
   * - reset_ring
     - rst_ring_n for 1 ns and for 3 us in the middle of a write packet, with a second packet starting
       in the first cycle after the release. Neither is applied or forwarded, every register reads its
       reset value, the receiver stops with CTRL at 0, and once CTRL is set again the stored rows match
       the model with NCO_FREQ, SYM_OFFSET and SOFT at their reset values and slot 0 at address 0.
     - DR-4, DR-5, DR-16, DR-19
     - 11.0
   * - stalls
     - Random ready and gaps on AW, W, AR, R and B, random dec_ready, a decode of both copies and a
       frame stored at the same time. FEC_MODE changes in mid-decode, which must not touch the
       decode under way. Then dec_ready is held low: the read-back must stop and the decode resume
       intact. Then every write of one phase gets SLVERR, and AXI_ERRORS must count each.
     - DR-1, DR-6, DR-17
     - 6.4
   * - overflow
     - DRAM refuses writes until the FIFO overflows. The stored rows of the cut frame must be whole
       rows, then a prefix of whole words, then nothing. The frame forced by FRAME_ALIGN after the
       overflow lands in the freed slot. With NUM_SLOTS at 0 the next frame is dropped whole and
       counted, even when slots come back in its middle. With AUTO_DECODE set, pairs without a complete
       copy are never read and nothing leaves on the stream.
     - DR-10, DR-17, DR-18
     - 17.6
   * - ring
     - Every register at reset, every setting written with three patterns and read back through its
       mask, errors on writes to read-only registers (ID, FAILED_SLOTS, MBIST_DSP, MBIST_FEC), which
       change nothing, a write to MBIST_START without a start bit, which starts nothing, and errors on
       reads and writes of every unmapped address (0x0F, 0x18 to 0x1F), forwarding of a
       foreign packet and of an answered one, a short and a long write that change nothing, then an NCO
       word written in symbol 1 that must apply from symbol 2, checked byte for byte.
     - DR-5, R-14
     - 3.2
   * - failed_writes
     - Slot 0 (NUM_SLOTS = 1) holds the stale copy, and the DRAM model answers every write to it with
       SLVERR and stores none. A DEC_CMD decode of slot 0 alone starts before the stream, so the
       receiver's frame fails its writes while the decode runs. FAILED_SLOTS must show slot 0 while
       STATUS shows the decode busy, and the decode must still equal the model's decode of the stale
       copy, all 4,568 words and every read burst. Every failed byte was rejected, and AXI_ERRORS
       counts every response. Then slot 0 as both copies: no read at all, the 4,568 words of an
       all-erasure frame, FRAMES_DECODED at 2. Then slot 0 as copy A and slot 7 as copy B: only copy
       B is read, and the first 300 words equal copy B decoded alone.
     - R-14
     - 27.7
   * - mark_clear
     - The same slots, with DECERR and then EXOKAY answers. The mark must survive a frame dropped with
       NUM_SLOTS at 0, FEC_ENABLE falling and rst_ring_n for 1 ns and for 3 us in mid-frame. A read of
       FAILED_SLOTS starting in the first cycle after each ring reset is dropped, and the first read
       after the node reopens shows the mark. A decode of copy A with slot 0 as copy B then reads only
       copy A and decodes it alone. rst_fec_n for 3 us while that decode runs and slot 0 takes failed
       writes: FAILED_SLOTS keeps the mark during the reset, a read starting in the first cycle after
       it returns the mark or 0, and once FEC_OPEN reads 1 the register and AXI_ERRORS read 0 and a
       decode reads slot 0 again. rst_fec_n for 1 ns while a decode reads, with the same outcome. Last,
       a frame that takes slot 0 with no failed write clears the mark at its frame start, before any of
       its writes is answered, and a decode then reads slot 0.
     - R-14
     - 22.5
   * - mbist
     - The test program, through the ring alone. CTRL is cleared while symbol 0 is in the FFT, both
       tests start with one MBIST_START write, and both registers are polled to their end (Memory
       self-test below). Both end with DONE and no REFUSED, FAIL or FIRST field, the DSP test waits
       for its chain to drain, and the FEC test waits for the DSP test. Then the settings are written
       as for first use, with no reset: the first 300 words of a decode of both copies match the
       model, and the restarted stream's first two rows match the model's stream from its first
       symbol byte for byte, so the estimator has dropped its references.
     - DR-39, DR-40, DR-41, DR-43, DR-45
     - 6.8
   * - mbist_resets
     - Starts while both enables are set are refused, with REFUSED alone. The FEC test alone, started
       while symbol 0 is in the FFT, waits until the DSP chain is quiet, runs while a DSP test waits
       for the lock, and goes on through a 3 us rst_dsp_n to DONE with FAIL 0 and its full length. A
       FEC start while a decode runs is refused and keeps the last DONE. A DSP test goes on through a
       3 us rst_fec_n and a 3 us rst_ring_n to DONE. rst_dsp_n in mid DSP test ends it and the waiting
       FEC test then takes the lock. rst_fec_n in mid FEC test ends that test, and the waiting DSP
       test then runs in full, with a second start of it refused. Around each fast reset the status
       word keeps its last copy during the reset, a read in the first clk_ring cycle after it gets
       that copy or 0, and once the domain is open it reads 0. A read in the first cycle after the
       ring reset is dropped. Writes to MBIST_DSP and MBIST_FEC get the error bit and change nothing.
     - DR-42, DR-43, DR-46, DR-49
     - 4.4
   * - reset_fec_short
     - A commanded decode's AR, a frame's AW and W and a decoded word wait with their readies low, and
       rst_fec_n falls 4 ns after a clk_fec edge and rises 2 ns after the next, so one edge samples it
       low. The DRAM model and the stream's consumer leave reset with the pin and are ready at the first
       edge after it. Every AXI valid and ready output and dec_valid must be low at the edge that
       samples the pin low and at the first edge after it (AXI4, Reset), the consumer must take no word
       of the cut frame, and the next commanded decode's first 300 words must match the model.
     - R-15, DR-11
     - 2.2
   * - ring_reset_packet
     - 56 rounds of all three resets low and rst_ring_n rising alone while back-to-back six-byte packets
       for another node arrive with one idle cycle between them, a packet's byte 0 at edges 1 to 7 after
       the release, and rst_fec_n and rst_dsp_n rising 10 cycles later, 0 to 7 cycles apart, either
       first. Every packet forwarded must be a whole packet that arrived, in order, and the node must
       forward the last one.
     - DR-5
     - 1.2
   * - write_outstanding
     - Two symbols into a frame with each B response 3,000 to 3,060 clk_fec cycles after its write,
       AWREADY and WREADY each high in half the cycles at random and BVALID held back in 30%. The count
       of AW handshakes without their B response, which a monitor keeps in every run, must never pass
       240 (interface, Writes), and must reach 200, so that the run presses the limit. The rows stored,
       the count back at 0 and AXI_ERRORS at 0.
     - none
     - 2.9
   * - fec_enable_cut
     - Two symbols, the first a frame start, stored in slot 0 (NUM_SLOTS 1, DIV_DELAY 0), then CTRL = 1
       and two more symbols, CTRL = 3 again 1,200 samples into the second, before any of their
       soft-bit words leaves the estimator, and two more symbols. Nothing may be written after the fall
       until the next frame start, FRAMES_WRITTEN stays 0, and a frame started by FRAME_ALIGN lands in
       slot 0 from row 0 byte for byte with FRAMES_DROPPED at 0, so the cut frame's slot was freed.
     - none
     - 7.7
   * - fec_enable_hold
     - The same frame and slot. The DRAM model stops taking writes after 1,000 of them, inside row 1.
       4,000 clk_fec cycles later, with AW waiting, CTRL = 1 is written and 20 clk_ring cycles after it
       CTRL = 3, so the deinterleaver takes no word while FEC_ENABLE is low. Once the writes resume, at
       most 20 may follow, all in row 1 (the word in flight and the writes ahead of it in the address
       pipeline and the AXI entry). Nothing more is written until a frame start made by FRAME_ALIGN two
       symbols later, FRAMES_WRITTEN stays 0, and that frame lands in slot 0 from row 0 byte for byte
       with FRAMES_DROPPED and FIFO_OVERFLOW at 0.
     - none
     - 3.1
   * - long_frame
     - Not one of sign-off's runs: a top of its own, ``bbrx_long_tb``, with the same neighbours, run by
       the own checks. 1,588 symbols with D = 1, two slots and AUTO_DECODE. Frame 0 finds no slot,
       FEC_ENABLE falls and rises, frames 1 and 2 (copies A and B of one frame) are stored whole and
       decoded as a pair, frame 3 is dropped while the pair holds both slots, and frame 4, a copy B
       whose copy A is missing, lands in the released slot 0 and is decoded alone. Every stored byte,
       both decodes word by word against the model, the read-back order, the frame counters
       (``runs/long_frame.rst``).
     - DR-1, DR-17, DR-18
     - 98
   * - long_frame, failed writes
     - The same top built with ``FAILED_WRITES``, also in the own checks. 3,076 weak symbols into four
       slots with D = 1 and AUTO_DECODE, while the DRAM model refuses and does not store every write of
       frames 0, 2, 4 and 5, and slots 0 to 2 start with strong stale frames. The pairs of slots 0 and
       1 and of slots 2 and 0 (R-14's case, slot 0 cleared by frame 3's clean rewrite) must decode as
       their copy B alone, and the last pair, both copies marked, as the all-erasure frame with no read.
       The slot of each frame, FAILED_SLOTS and AXI_ERRORS at settled points, the frame counters, every
       stored byte and the stale bytes left in place (``runs/long_frame.rst``).
     - R-14, DR-26
     - 1,746

Sign-off takes twelve runs at most, so reset_fec_short, ring_reset_packet, write_outstanding,
fec_enable_cut and fec_enable_hold each go on in one of sign-off's runs, after reset_fec, reset_ring,
ring, mbist_resets and mbist (``+then=NAME``), with every setting of the bench's neighbours, the DRAM
model's memory and its records put back as at time 0 in between. The second test starts with a reset
of every domain, as every run does.

The times are the simulator's CPU seconds of each run on release 1.3's RTL, four runs at a time on
a shared machine, 131 s for the ten together. Sign-off's bench check measured 96 s for them, against
the 40 s that it advises, and 53 to 55 s for release 1.2's eight. The two failed-write runs add about
half, nearly all of it in decodes: a decode takes about 390,000 clk_fec cycles whatever it reads, and
failed_writes needs two whole ones. Release 1.1's bench, which drove its inputs on the clock edge,
took 23 s for its eight runs. The drive points add evaluations of the design: the first 400 us of
the workload run take 8.10 billion instructions against 6.72 billion before, about a fifth more. The
four-state simulator runs all ten as well (``make -f tools/bench.mk bench-four-state``), and every
run passes there too. The self-test's runs were timed on release 1.5's RTL, one at a time on a CPU of
their own, in wall seconds. The mbist run simulates 949 us and mbist_resets 676 us. In the
four-state simulator they take 45 s and 23 s, compile included, and pass with the same figures. All
twelve runs took 199 s one after the other on one CPU. On release 1.6's RTL, with the four new tests in
four of the runs, the twelve took 163 s one after the other, 105 s in sign-off's bench check, and 9
minutes in the four-state simulator, where all pass.

The long_frame run simulates 234 ms (27.9 million clk_dsp cycles) and is built in Verilator with the
bench's options. ``scripts/gen_long_frame.py`` writes its stream and the model's slot contents and
decoded words into the build folder first. The whole check (``make -f tools/checks.mk
check-long-frame``) took about three minutes with release 1.1's bench and about 16 minutes with this
one on a loaded machine, where release 1.1's bench took 9 (``runs/bench_races.rst``).

Throughput
----------

The workload measures from the first read-back request (m_axi_arvalid after the DEC_CMD write) to the
handshake of the word with dec_last, both at the pins. The design's own LAST_DECODE_CYCLES starts at
the decode start inside the block, a few cycles earlier.

=====================================  ===========
quantity                               clk_fec cycles
=====================================  ===========
frame_decode_cycles (at the pins)      390,338
LAST_DECODE_CYCLES (read on the ring)  390,355
limit (4 ms at 115 MHz)                459,999
=====================================  ===========

That is 3.39 ms, with 15% left. Both simulators give the same count, and it does not move with the
random start state.

Memory self-test
----------------

The bench sees a self-test only through the ring, so it judges each test by polls of MBIST_DSP and
MBIST_FEC, one register at a time, in turn while both tests are busy. A poll is placed in time by its
byte 1 on the pins, and these figures from the ring's rules (interface, Register ring) relate it to
the domain's state:

===================================================  ========  =============================================
quantity                                             value     reason
===================================================  ========  =============================================
value taken after byte 1 is on the pins              80 ns     two clk_ring cycles through the node
age of the copy that a poll reads                    480 ns    one link round and its crossing, with margin
time after the start in which polls read BUSY alone  320 ns    the answer comes from the second status
                                                               round, at least eight clk_ring cycles later
answer to an uncontested start seen by a poll        2.5 us    delivery, two rounds, one poll of each
===================================================  ========  =============================================

From the start until BUSY falls every poll must read BUSY, with or without WAITING, and nothing else,
so no field of an earlier test shows. A test leaves its wait between its last poll with WAITING and
the next without, or within 2.5 us of a start that nothing holds, and ends between its last poll
with BUSY and its first without. The specification's 12,294 cycles must lie in the range that these
polls leave. The second of two tests must not leave its wait before the first has ended, both must be
done within the interface's 215 us plus the drain (the 4.9 us beyond their 2 x 12,294 cycles is kept
at other clk_dsp periods), and a test that waits for the DSP chain must not leave its wait before the
FFT of symbol 0 (11,342 cycles) can have ended.

============  ==========================================  ==================  ==========================
run           test                                        length by polls     DONE seen after the start
============  ==========================================  ==================  ==========================
mbist         DSP, after 26.7 us of drain                 12,089 to 12,432    129.6 us
mbist         FEC, after the DSP test                     12,131 to 12,412    236.5 us
mbist_resets  FEC, after the drain, through rst_dsp_n      12,173 to 12,403    133.9 us
mbist_resets  DSP, through rst_fec_n and rst_ring_n        11,953 to 12,370    103.8 us
mbist_resets  DSP, after the FEC test was reset            12,131 to 12,470    141.3 us
============  ==========================================  ==================  ==========================

The DSP test ran first, which the lock's rules give: the DSP side grants only while its own test is
idle and its chain quiet, and the DSP test was already waiting when the chain became quiet. The bench
does not rely on it and takes whichever ended first as the first.

In mbist_resets each reset lasts 3 us and starts about a third of the way into the test it cuts.
While a fast domain is in reset the bench polls the other domain's test, so that its wait and run are
placed closely, and stops 16 clk_ring cycles before the release to leave the ring free for the read
in the first cycle after it. A FEC test that waits for a DSP test being reset must show WAITING up to
the reset and must not leave its wait before the release. A DSP test that waits for a FEC test being
reset must not leave its wait before the reset falls, since the lock is released then.

Seen to fail
------------

Each check was seen to fail once on a bad input:

- one decoded word changed in ``decoded_both.hex`` fails the workload, and one soft bit changed in
  ``loop_soft.hex`` fails the dsp run;
- a DEC_CMD decode of the slot that the receiver is writing trips the read-after-write check;
- without the read errors on the stale copy, the dsp run's erasure check fails;
- a channel whose payload changes while waiting, whose valid falls early or which is valid in reset
  trips ``tb_handshake`` three times;
- a sample left on the pins through the second capture pulse puts the stored rows of the dsp run one
  sample off;
- one word changed in the long_frame run's expected paired decode fails that run;
- the sample source moved onto the clock edge fails the ring run on the drive timing check
  (``bench-drive-demo``);
- the mbist run told to expect a failing port 0 of the DSP test (``+mbist_expect_dsp=00000102``) fails
  on the final MBIST_DSP word, and the mbist_resets run told to expect tests of 12,600 cycles
  (``+mbist_cycles=12600``) fails on its first test's bound of 12,173 to 12,403 (``bench-mbist-demo``).
  The other self-test checks (BUSY alone right after a start, the values allowed while busy, the
  turns on the lock, the drain's bound and the status words around a reset) have not been seen to
  fail;
- the read-back order, the flush at a frame start, the capture and the weak-copy decode each fail on
  the mutant listed for them below;
- release 1.2's RTL (f7f1897), built with this bench outside the repository, fails the three runs
  that check failed writes. The ring run gets the error bit on both reads of 0x17. In failed_writes
  FAILED_SLOTS never shows the mark, the decode of two marked copies reads slot 0 and differs in all
  4,568 words, and so does the decode of copy B with copy A marked in its first 300. In mark_clear no
  mark shows, the reads in the first cycle after each decoder reset come back with the error bit,
  and the decode of copy A with copy B marked reads slot 0 and differs in its first 300 words. The
  running decode of failed_writes matches on release 1.2, which has no marks at all. It is there for
  a design that applied a mark to a decode already under way.

Clock gating
------------

The top-level testbench cannot see a gate that opens too often, since the function does not
change, and a gate that opens too seldom shows only where a run reaches the lost load. Each unit's
testbench therefore checks its gates: every gated clock stays still over idle windows, every gate opens
at least once, and each secondary term of an enable (a clear without an event, a restart, a flush, a
reset of one domain alone) has a directed case. Each make include has a target that copies the RTL,
breaks one enable and passes only if the unit test fails:

=====================  ===============================================  ======================
unit                   fail demonstrations                              target
=====================  ===============================================  ======================
framer and FFT         four: a term dropped or a gate held open          ``dsp-gate-demo``
estimator              three: counts, interpolator, products             ``chest-gate-fails``
decoder front end      six: slot disable, count restart, hold, window,  ``fec-fail-demo``
                       stream padding, queue idle
Viterbi                three: metric clear, write side, reorder buffer  ``unit-viterbi-fail-demo``
ring                   four: count, status copy, setting, queue          ``unit-ring-fail-demo``
FIFO and slices        four: pointers, output word, main entry          ``unit-xfifo-fail-demo``,
                                                                        ``unit-slice-fail-demo``
=====================  ===============================================  ======================

Every demonstration failed the unit test as it must when it was written, and the unit notes describe
the gated groups and their tests.

Release 1.5's RTL
~~~~~~~~~~~~~~~~~

The unit benches had not all run since the self-test came in (fdd80c7, the RTL's last change). We
ran every unit target and fail demo of ``ring.mk``, ``dsp.mk``, ``chest.mk``, ``fec_front.mk``,
``viterbi.mk``, ``infra.mk`` and ``unit_mutants.mk`` on that RTL, with the includes of 2e7bb79 and
the benches of 51bfbcc, pinned to two CPUs (``UNIT_JOBS=2``). Together they took 800 s. Every unit
target passes, and every fail demo fails on its own check. The column on the right is the same set at
6cf57f6, before the fixes.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - target
     - result at 51bfbcc
     - at 6cf57f6
   * - ``unit-ring``, ``unit-ring-verilator``, ``lint-ring``
     - pass
     - pass
   * - ``unit-ring-fail-demo``
     - all four fail as they must
     - the same
   * - ``framer-unit``, ``framer-gate-demo``
     - pass, and both demos fail as they must
     - the same
   * - ``fft-unit``, ``dsp-unit-verilator``, ``dsp-lint``
     - pass (5 symbols, 14,336 bins)
     - no build
   * - ``fft-gate-demo``
     - both fail as they must (3 errors in 14,336 bins, 2,000 edges of the datapath clock when idle)
     - no build
   * - ``chest-lint``, ``chest-unit-poppy``, ``chest-unit-verilator``
     - pass (three seeds, 720 words each)
     - no build
   * - ``chest-unit-fails``, ``chest-gate-fails``
     - all four fail as they must
     - no build
   * - ``fec-unit`` (17 tests), ``fec-unit-poppy``, ``fec-lint``
     - pass
     - no build
   * - ``fec-fail-demo``
     - all six fail as they must
     - no build
   * - ``unit-viterbi-lint``, ``unit-viterbi-sim``, ``unit-viterbi-poppy``
     - pass (30 two-state and 8 four-state runs)
     - no build
   * - ``unit-viterbi-model``
     - pass
     - pass
   * - ``unit-viterbi-fail-demo``
     - all three fail as they must
     - no build
   * - ``unit-occ``, ``unit-slice``, ``unit-slice-fail-demo``
     - pass, and the demo fails as it must
     - the same
   * - ``unit-xfifo``
     - pass
     - no build
   * - ``unit-xfifo-fail-demo``
     - all three fail as they must
     - no build
   * - ``unit-mutants``
     - pass (four references pass, four mutants caught)
     - pass, with its own file lists
   * - ``fail-demo-unit-mutants``
     - fails as it must (the swap survives)
     - the same

The FFT, estimator, decoder front end, Viterbi decoder and FIFO instantiate ``mbist_compare``, which
their file lists lacked. With the lists corrected, four benches still failed on the unchanged RTL:

- the FFT bench did not build, because it connects by name and declared none of the self-test ports;
- the Viterbi bench's four-state run of the short97 case at 32 units had 12 of 12 words wrong;
- the FIFO bench's reader stopped at word 0 of 14,784 in four states;
- the decoder front end's four-state replay test received no step.

In the last three the self-test inputs were left floating, while the two-state runs read them as 0.
Each bench now holds every self-test input at its idle value (enables, capture, compare, mbist_hold
and rd_hold low), as the estimator's bench does since 68e7556, and takes the new outputs. The FIFO's
output word demo now edits the enable as it reads with the BIST capture term, since its old edit no
longer matched. The include and four-state gaps listed under Mutants below are closed by these
fixes.

The stand-alone synthesis scripts read no ``mbist_compare.sv`` either. With it added (c6fca73), the
unit synthesis targets ran on the same RTL. Their estimates, at each unit's own clock:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - target
     - cells
     - registers
     - worst slack by synthesis's estimate
   * - ``fft-synth``
     - 9,590
     - 1,192
     - +0.11 ns at 8.40 ns
   * - ``framer-synth``
     - 2,799
     - 317
     - +0.09 ns at 8.40 ns
   * - ``chest-synth``
     - 6,115
     - 967
     - +0.04 ns at 8.40 ns
   * - ``fec-synth``
     - 5,348
     - 1,144
     - +0.02 ns at 8.69 ns
   * - ``synth-viterbi``, 32 / 64 units
     - 7,276 / 8,458
     - 1,194 / 1,033
     - -0.520 / -0.318 ns at 8.69 ns

The Viterbi decoder's stand-alone figures are negative. They come from the unit script's own estimate
with no placement. The block's synthesis and its layout meet the clock on these paths (route-22's
record run), and these targets judge nothing in the release.

Mutants
-------

With the bench of this document, sign-off's coverage and mutant checks on release 1.3's RTL
(``signoff run signoff/bbrx.toml --only lock,design,bench,coverage,mutants -j 4`` at commit 3962589,
every check passing) give the figures below. Release 1.2's column is from the same command at commit
0f9fdd4, whose RTL and bench are release 1.2's (``runs/bench_races.rst``).

==============================================  ==========  ===========  ===========
figure                                          bar         release 1.2  release 1.3
==============================================  ==========  ===========  ===========
lines covered                                   90%         96.6%        97.1%
branches covered                                90%         94.5%        95.0%
mutants caught, all modules                     85% of 30   26 (86.7%)   27 (90%)
mutants caught, control logic                   70% of 20   16 (80%)     16 (80%)
==============================================  ==========  ===========  ===========

Coverage reached 2,524 of 2,599 lines and 1,344 of 1,414 branches. The mutant check took 23
minutes. One mutant of all modules and three of control logic were proved
equivalent and replaced. Four of the 27 and two of the 16 were caught by a run that hung rather than
failed. The check set aside 13 mutants without proof, each of which changes only an SRAM's idle
pins, unused reads, the order of words or scan mode, and drew others in their place. Seven survive
the bench:

.. list-table::
   :header-rows: 1
   :widths: 40 38 22

   * - mutant
     - what the design then does
     - caught by
   * - ``framer.sv`` 180, point_write stuck at 1 (all modules)
     - the framer writes a point into the symbol buffer on every accepted sample, prefix included; the
       stray writes land at a stale index that the right point overwrites later, so the bench's outputs
       do not change
     - ``make -f tools/dsp.mk framer-unit``: 35,741 errors, the first a point after the last symbol
   * - ``viterbi_traceback.sv`` 132, all_done stuck at 0 (control)
     - the traceback starts again while the decoder waits, which changes no decoded word but clocks its
       gated registers in idle time
     - ``make -f tools/viterbi.mk unit-viterbi-sim``: 7 gated clocks ran in an idle window
   * - ``chest_packer.sv`` 58, start stuck at 1 in the logic of frame (control)
     - the packer takes the frame tag from its input at every soft bit instead of at the symbol's start;
       the symbol buffer holds that input for the whole symbol, so no output of the block changes
     - ``make -f tools/chest.mk chest-unit``, whose frame tag cases change the input in mid-symbol at
       the estimator's port (commit fe6486f)
   * - ``frame_slots.sv`` 150, ``mark_clear && mark_complete`` stuck at 1 for finish_present (all
       modules)
     - as release 1.0's survivor at line 129: no output can change. Every reader of finish_present
       also requires finish, which still follows the condition as written, and a frame cut short
       finishes at its cut, not at its last response
     - none
   * - ``axi_master.sv`` 293, the R_RUN arm not taken for the master's R ready (control)
     - as release 1.0's survivor at line 250: m_axi_rready at the pin does not change
     - none
   * - ``frame_slots.sv`` 163, ``!role_alone`` stuck at 0 for role_a (control)
     - as release 1.0's survivor at line 142: no output can change
     - none
   * - ``cfg_tx.sv`` 101, enable_s stuck at 1 for the dsp link's link_up (all modules)
     - when the link comes up, the ring side sends its first round before it has seen the receiver
       enabled. The receiver captures it once enabled, so every later round, and with it each
       setting, moves by about a clk_ring cycle, still within the six cycles in which a write takes
       effect
     - ``make -f tools/ring.mk unit-ring``, whose link rule fails on both links

The first three came with the clock gating. The last one was caught by release 1.1's bench only
because that bench started the sample stream before a CTRL write had surely taken effect, and the
shifted round then lost the first sample. Sign-off's mutant check runs only the runs of
``design.json``, so it still counts all seven as survivors. Release 1.2's draw also left
``deint.sv`` 225 (``!s4_valid`` inverted for close_ok), which only a complete frame shows and the
long_frame run catches. This draw does not take it.

The draw took three mutants from the failed-write logic: a bit of the deinterleaver's state in the
cut that now waits for its writes (caught by the ring run), mark_complete inverted (proved
equivalent) and the survivor at ``frame_slots.sv`` 150 above. We therefore also ran hand-made
mutants of that logic, each in a copy of the RTL outside the repository, against the three runs
that check it:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - hand-made mutant
     - failing runs
     - first error
   * - marks not taken for copy A at the decode start
     - failed_writes
     - the decode of two marked copies reads slot 0
   * - marks not taken for copy B
     - failed_writes, mark_clear
     - the same, and copy B read with copy A in mark_clear
   * - copy B takes the mark of copy A's slot
     - failed_writes, mark_clear
     - copy B read in mark_clear, and copy B with copy A marked decodes as two marked copies
   * - no clear at a frame start
     - mark_clear
     - FAILED_SLOTS still 1 after the clean frame start
   * - marks kept through rst_fec_n
     - mark_clear
     - FAILED_SLOTS still 1 after the 3 us decoder reset
   * - the marks' clock gate opened by failed responses only
     - mark_clear
     - FAILED_SLOTS still 1 after the clean frame start
   * - FAILED_SLOTS read one bit low in the status copy
     - failed_writes, mark_clear
     - FAILED_SLOTS reads 2 for slot 0
   * - FAILED_SLOTS writable
     - ring
     - the write to 0x17 is answered without the error bit
   * - marks left out of the status snapshot
     - failed_writes, mark_clear
     - FAILED_SLOTS never shows the mark

Every one of them fails at least one run, and none needed a new test.

Release 1.7's record run (``make signoff`` at dc7bee1, route-24) gives 97.1% of lines (2,752 of 2,835)
and 95.2% of branches (1,447 of 1,520), and catches 26 of 30 mutants over all modules (one proved
equivalent, one set aside) and 16 of 20 in control logic (four proved equivalent). Its survivors are
the seven of the table above and ``mbist_controller.sv`` 328, ``u_mbist_dsp.any_fail`` stuck at 0. No bench run has a
faulty SRAM, so the first failing element, port and address are never taken there. The fault runs
catch it (Memory self-test fault runs, Mutants, ``any-fail``), and sign-off, which runs only the bench, still
counts it as a survivor.

Release 1.6's record run (``make signoff`` at 617ca3b, route-23) gives 96.9% of lines (2,743 of
2,830) and 95.2% of branches (1,442 of 1,515), with the same seven survivors as release 1.5's, one of
them (``axi_master.sv``) at line 295. Release 1.5's record run (``make signoff`` at 84bb4aa, route-22)
gave 97.1% of lines (2,738 of 2,821) and 95.2% of branches (1,439 of 1,512), and catches 27 of 30 mutants over all modules (one
proved equivalent, one set aside) and 16 of 20 in control logic (four proved equivalent), with the
bench's twelve runs. The draw took five mutants from the self-test's logic. Two in
``mbist_controller`` (an inverted bit of the first failing element, and the test's end taken whenever
its two-cycle count reads 1, in any state) and one in
``mbist_compare`` (an odd half's all-ones check stuck at 0) were caught by mbist_resets, and so was the
FIFO lock's grant condition in ``bbrx`` with its hold term inverted. A third in ``mbist_controller``
(bit 1 of the next state stuck at 1 where the two-cycle count ends) was proved equivalent. The seven survivors are
the seven of the table above at their new line numbers (``framer.sv`` 183, ``viterbi_traceback.sv``
145, ``chest_packer.sv`` 58, ``frame_slots.sv`` 154 and 167, ``axi_master.sv`` 293, ``cfg_tx.sv``
104).

We ran the four that unit benches catch again on release 1.5's RTL, unchanged since 84bb4aa, with
``make -f tools/checks.mk unit-mutants`` at commit 751fc8a. The target copies the RTL, writes
sign-off's mutant into the copy as one sed edit, fails unless exactly the named line changed, and runs
the unit bench on the copy. A mutant counts as caught only if the bench fails on its own check, and
every bench must first pass on the unchanged RTL. All four are caught:

.. list-table::
   :header-rows: 1
   :widths: 26 30 18 26

   * - mutant
     - edit in the copy
     - bench
     - result
   * - ``cfg_tx.sv`` 104, enable_s stuck at 1 in the dsp link's link_up
     - line 104, ``enable_s || ENTRIES == 6``, which changes the dsp link (6 entries) and not the fec
       link (7)
     - ``unit-ring``
     - 22 errors, each a dsp link request sent before the receiver was seen enabled
   * - ``framer.sv`` 183, point_write stuck at 1
     - line 200, the register's only reader, with ``1'b1`` for point_write
     - ``framer-unit``
     - 35,741 errors, the first at index 1936 of symbol 0
   * - ``viterbi_traceback.sv`` 145, all_done stuck at 0
     - line 70, the register's only reader, with ``1'b0`` for all_done
     - ``unit-viterbi-sim``
     - 7 gated clocks ran in an idle window, in the first run (clean case, 32 units)
   * - ``chest_packer.sv`` 58, start stuck at 1 for frame alone
     - line 54, ``frame <= frame_start`` ahead of the reset branch, so the counts still follow start
     - ``chest-unit-poppy``, ``chest-unit-verilator``
     - 2 errors in Poppy's seed 1, frame tag cases 3 and 4 at word 0

The run took 200 s on one CPU, reference runs included, so it runs with the own checks.
``fail-demo-unit-mutants`` swaps the operands on line 104 of ``cfg_tx.sv``, and the check reports that
edit as survived and fails. Sign-off's mutant check runs only the runs of ``design.json``, so it still
counts the four as survivors.

Two of these benches had not run on the RTL since the self-test came in (fdd80c7). The framer's
testbench lacked the framer's new busy output and did not build. The estimator's testbench left the
self-test inputs floating, so its four-state runs gave 722 errors a seed on the unchanged RTL, while
the two-state runs read those inputs as 0 and passed. Both testbenches were corrected at 68e7556.
The other unit benches and the unit synthesis scripts were brought up to the self-test's RTL after
that (Clock gating, Release 1.5's RTL), and ``unit-mutants`` now uses the includes' own file lists.

Release 1.0's draw, on its own RTL, caught 28 of 30 and 16 of 20 and left six survivors, described
below with the runs that catch them where one does.

Release 1.0's first draw left six survivors over all modules. Four of them now fail a run:

.. list-table::
   :header-rows: 1
   :widths: 40 38 22

   * - mutant
     - what the design then does
     - caught by
   * - ``xfifo.sv`` 225, rd_flush stuck at 0 for the reader's output valid
     - the word offered at a flush is offered again after it, so a waiting frame-start word is taken
     - reset_dsp, row 0 stored twice
   * - ``axi_master.sv`` 237, read_state bit 1 stuck at 0 where the offset is loaded
     - the first read-back after reset starts at offset 0, not with the last 160 bytes
     - every run that decodes, at its first read burst
   * - ``occ.sv`` 28, capture_start stuck at 0 (clk_dsp controller)
     - no capture pulse
     - dsp, rows one sample off
   * - ``viterbi_pm_array.sv`` 139, bit 1 of unit 0's branch difference stuck at 0
     - the compare for states 0 and 16 is off by two
     - dsp, weak-copy decode from word 11

With the earlier weak copy (amplitude 3.0) the last of these changed the decode only from word 1,104,
which is why the copy is now weaker. The remaining survivors change no output that a run of this
bench can reach:

- ``deint.sv`` 210, ``!s4_valid`` inverted for close_ok (all modules). The deinterleaver closes a
  frame as complete only after the 48th word of row 511, so only a complete frame of 512 symbols
  shows it. That takes 8.85 million clk_dsp cycles, about 80 s at the bench's speed, twice the
  budget of all runs together. The long_frame run fails on it, because frame 1 is never complete.
- ``frame_slots.sv`` 129, mark_clear stuck at 1 for finish_present (all modules). The mutant sets
  finish_present only in cycles where finish equals mark_clear, and every reader of finish_present
  (the pair request, the free mask and the pairing history) also requires finish. No output can
  change.
- ``axi_master.sv`` 250, the R_RUN arm not taken for the master's R ready (control). The ready toward
  the R slice stays high after a read-back instead of falling. The slice holds a beat only when the
  DRAM sends one, and after the last beat of a read-back no burst is outstanding, so an AXI slave
  sends none. m_axi_rready at the pin follows the slice's room and does not change.
- ``frame_slots.sv`` 142, ``!role_alone`` stuck at 0 for role_a (control). With DIV_DELAY at 0 the
  other term compares the phase with DIV_DELAY, which is then false anyway. No output can change.
- ``frame_slots.sv`` 262, period_started left set while FEC_ENABLE is low (control). Frames after
  FEC_ENABLE rises again pair one phase later. Pairing shows only in automatic decodes, and a pair is
  decoded only when one of its copies is complete, which again needs a complete frame. The
  long_frame run clears FEC_ENABLE after frame 0 and fails on it, because frame 1 is then decoded
  alone at once.
- ``axi_master.sv`` 189, use_a stuck at 1 (control). A DEC_CMD decode always reads slot A, so use_a
  is clear only in an automatic decode whose copy A is missing and copy B complete. The long_frame
  run decodes such a pair (frame 4) and fails on it, because copy A is then read from slot 1.

Sign-off's mutant check runs only the runs of ``design.json``, so it still counts these three as
survivors. Each of them, written into a copy of the RTL, fails the long_frame run
(``runs/long_frame.rst``).

Memory self-test fault runs
===========================

The bench's self-test runs see good memories only. ``tests/own/mbist_fault_tb.sv`` puts one fault into
one macro's kit model at a time and runs the self-test of that macro's domain. Each test must report
the port, element and address that the algorithm gives for that fault. ``tests/cases/mbist_faults.csv``
holds one test a row, with the expected FAIL field and first failing read worked out by hand from the
specification's element table (Memory self-test, Algorithm).

Testbench
---------

The testbench instantiates ``bbrx`` with ``tb_ring`` as its only active neighbour. Samples, AXI and the
stream are idle, CTRL keeps its reset value, so both enables are clear, and the resets are applied once
as in the bench. The rows then run one after the other in one simulation. For each row the testbench
clears the faulty macro's array, arms the fault, writes MBIST_START for the row's domain, waits 100 us
and polls the domain's status word every 2 us until BUSY reads 0. A row passes only if:

- DONE is 1, REFUSED and WAITING are 0 and no bit is unknown;
- FAIL equals the row's field, one port for a fault and none for the two clean runs;
- FIRST_ELEMENT, FIRST_PORT and FIRST_ADDRESS equal the row's, or read 0 in a clean run;
- the other domain's status word is unchanged;
- the fault changed the model at least once.

A row that names an unknown fault, leaves out a field that its fault uses or fills one that it does not
use, or places a word or bit outside its macro fails the run, and so does a table that cannot be read.

Fault injection
---------------

The kit's models are not changed. The testbench reads each model's multiplexed port signals
(``ADDR_MUX``, ``DIN_MUX``, ``BM_MUX`` and the enables, those of port A or B for a two-port macro), its
array and its read register through hierarchical references. At every falling edge of the port's clock
it takes the access that the macro made at the rising edge before, corrects the array or the read
register as the fault would have left them, and notes the access that the macro will make at the next
rising edge. The next read therefore sees the faulty memory. In the flat netlist each macro keeps its
RTL path as one escaped name, so the testbench changes only the prefix of its paths (the define
``NETLIST``).

The array is cleared before every row. A real part starts at random, so element 0 would make
transitions of its own, and a cell that cannot fall could fail in element 1 instead of element 3.
Clearing keeps the first failing read of each row fixed.

.. list-table::
   :header-rows: 1
   :widths: 18 48 34

   * - fault
     - model
     - first failing read
   * - ``stuck``
     - the cell holds the value
     - element 1 at the word for 1, element 2 for 0
   * - ``read_stuck``
     - one bit of the port's read register holds the value at every address
     - element 1 or 2 at address 0
   * - ``write_stuck``
     - every write through the port puts the value into one bit
     - element 1 or 2 at address 0
   * - ``transition``
     - the cell cannot rise (value 1) or cannot fall (value 0)
     - element 2 or 3 at the word
   * - ``decoder``
     - the address reaches the other word in place of its own, so one word has no address and another
       has two
     - element 1, at the higher of the two addresses
   * - ``decoder_double``
     - the address reaches its own word and the other one, and a read gives the AND of both
     - element 1 at the other word if it lies above, element 2 at the address if below
   * - ``inversion``
     - a write that takes the aggressor cell to the trigger value inverts the victim cell
     - table below
   * - ``idempotent``
     - such a write sets the victim to the value
     - table below
   * - ``state``
     - the victim holds the value while the aggressor holds the trigger value
     - table below
   * - ``mask_written``
     - the bit of that word is written while its mask bit is 0
     - element 6 at the word
   * - ``mask_not_written``
     - the bit of that word is written only when its neighbour's mask bit is 1 as well, as a short
       between the two mask lines would give
     - element 6 at the word

A coupling fault shows at its victim, at the first read after the aggressor has acted. Which element
that is depends on whether the aggressor lies below or above the victim, because the up and down
elements reach them in opposite orders:

============  ==================  =========================  =========================
fault         trigger, value      aggressor below victim     aggressor above victim
============  ==================  =========================  =========================
inversion     rise                1                          2
inversion     fall                2                          3
idempotent    rise, 1             1                          3
idempotent    rise, 0             4                          2
idempotent    fall, 1             5                          3
idempotent    fall, 0             2                          4
state         1, 1                1                          3
state         1, 0                2                          2
state         0, 1                1                          1
state         0, 0                2                          2
============  ==================  =========================  =========================

The two rows named ``idempotent_two`` couple words two addresses apart. Such words have the same
checkerboard value, so for them the checkerboard elements repeat the solid ones, and only the order
of the down elements finds the fault.

The rows named ``intra`` are state faults between neighbouring bits of one word, in which the
aggressor holds its trigger value only in the word 0xAAAA... (odd bits 1, even bits 0). No solid
element and no step of element 6 (all zeros, 0x5555..., all ones) writes that word, so only the
checkerboard shows these faults: element 8 at an odd address, where element 7 writes it, and element
9 at an even one, where element 8 does.

Cases
-----

Every fault is placed on each macro kind and on both ports of the FIFO macros:

===========================  ==================  =========  ==========  ============  ============
fault                        512 x 64            64 x 64    256 x 64    FIFO port A   FIFO port B
===========================  ==================  =========  ==========  ============  ============
stuck cell                   buffer 2, staging   estimates  traceback   low           high
read path stuck              buffer 0            estimates  traceback   high          low
write path stuck             staging             estimates  traceback   low           high
transition, rise             staging             estimates  traceback   high          low
transition, fall             buffer 3            estimates  traceback   high          low
decoder                      staging, buffer 1   estimates  traceback   low, high     high, low
inversion                    buffer 0, staging   estimates  traceback   low           high
idempotent                   buffers 0, 2 and    estimates  traceback   low           low, high
                             3, staging
state                        buffer 3, staging   estimates  traceback   high          low
neighbouring bits (intra)    buffer 1, staging   estimates  traceback   low           high
mask bit written             buffer 1, staging   estimates  traceback   low           high
mask bit not written         buffer 0, staging   estimates  traceback   high          low
===========================  ==================  =========  ==========  ============  ============

Port B of the FIFO macros is reached by the FEC test (ports 0 and 1), port A by the DSP test (ports 5
and 6), and the read and write path faults act on that port alone. The rows follow as the testbench
reads them. A trigger of 1 is a rising aggressor, and "-" marks a field that the fault does not use.

.. csv-table::
   :file: ../tests/cases/mbist_faults.csv
   :header-rows: 1

Results
-------

All 77 rows pass on the RTL and on the routed netlist, and every first failing read is the one that
the table gives. The RTL runs in Verilator, built with the bench's options. The netlists run in the
four-state simulator with the cells from the Liberty file as in the scan check, ``-nospecify``, from
an unknown start. The read data registers and the compares have no reset, so an unknown that reached
a fail bit would show there. Times are on two threads unless noted.

==========================================  ====  ======  ============================================
design                                      rows  result  time
==========================================  ====  ======  ============================================
RTL of fdd80c7 (``mbist-faults``)           77    pass    40 s to build, 29 s to run
synthesized netlist                         75    pass    71 s
routed netlist (``mbist-faults-netlist``)   77    pass    145 s on four threads, 5.3 minutes for 73
                                                          rows on two threads beside other runs
==========================================  ====  ======  ============================================

The netlists were the flow's outputs of the RTL of fdd80c7 (``build/bbrx/synth/bbrx.v`` and
``build/bbrx/6_final.v``), copied out of the build folder before each run because the flow was
rewriting them. The two rows added last had not been written when the synthesized netlist ran.

Both targets are among the own checks (``make -f tools/checks.mk checks``), so ``make checks`` and
``make signoff`` run them. Their fail demos are among ``fail-demos``:

- ``fail-demo-mbist-faults``: stuck0_buffer2 expected at address 301. The run failed with
  "first failing read element 2, port 2, address 301 expected" against address 300.
- ``fail-demo-mbist-faults-netlist``: rise_high_a expected on port 5, the low macro. The run on the
  routed netlist failed with FIRST_PORT 6.

Mutants
-------

``make -f tools/checks.mk mbist-mutants`` copies the RTL, makes one edit in the self-test, runs every
row in Verilator and passes only if the named row fails. Every mutant was caught:

======================  =========================================  ============================  ===========
mutant                  edit                                       named row                     rows failed
======================  =========================================  ============================  ===========
``compare-half``        ``mbist_compare``: the all-ones check of   ``stuck0_staging``            11 of 77
                        the even bits looks at their lower half
``address-up``          elements 3, 4, 10 and 11 run up from       ``idempotent_two_buffer0``    6 of 77
                        address 0
``solid-background``    elements 7 to 12 on the solid background   ``intra_estimates``           6 of 77
``mask-open``           element 6 writes under an open mask        ``clean_dsp``                 77 of 77
``mask-data``           element 6 writes under an open mask the    ``mask_written_staging``      12 of 77
                        word that its next read expects
``any-fail``            ``any_fail`` stuck at 0 in the DSP         ``stuck0_buffer2``            37 of 77
                        controller (7 ports) alone
======================  =========================================  ============================  ===========

- compare-half fails the rows whose faulty bit is an even bit in the upper half of the word and reads
  0 where a 1 is expected: stuck0_staging, read_stuck0_buffer0, write_stuck0_high_b, rise_estimates,
  rise_low_b, inversion_high_b, inversion_staging, idempotent_estimates, mask_written_high_b,
  mask_kept_estimates and mask_kept_staging. Nine of them end with FAIL 0, and the two inversion rows
  are reported late, in elements 3 and 5.
- address-up fails only the idempotent rows whose first failing read is in a down element. Four of
  them are still reported, in element 8 or 9, because the checkerboard gives neighbouring words the
  transitions that the down order would. The two idempotent_two rows end with FAIL 0. Every other row
  fails in the same element and address with either order, since an inversion, stuck or transition
  fault stays in its cell until the next read, whichever way the addresses run.
- solid-background fails the six intra rows and no other. Their aggressors never reach the trigger
  value, so each ends with FAIL 0.
- mask-open fails every row, the clean runs included, because element 6 then writes all ones before
  it reads 0x5555.... A good memory would fail too, so mask-data also writes the word that the
  following read expects. A good memory then passes, and only the twelve mask rows fail, each with
  FAIL 0.

- any-fail is the survivor of release 1.7's mutant draw. The first failing element, port and address
  are never taken, so every DSP row that expects a failure fails (37), and the clean rows and every
  FEC row pass. It was run at 4387046.

Each mutant takes about 40 s to build and 30 s to run, and the first five took 325 s. They are not among
the own checks.

What the fault runs do not cover
--------------------------------

- One fault at a time, one aggressor and victim pair for each fault and macro, at chosen words and
  bits. No row sweeps all neighbouring words or all bits. Two orders of the state fault (trigger 0
  with the aggressor above for value 1, below for value 0) have no row. They give the same elements
  as the other order.
- Faults are modelled in the behavioural model's array and read register, corrected after each
  access. Faults inside an access, such as a read that disturbs its cell, and retention faults are not
  modelled. Faults that need both ports of a FIFO macro at once are not tested by the design either
  (specification, Memory self-test, Faults detected).
- Coupling between bits of one word is run as state faults only. Inversion and idempotent faults
  between such bits have no row.
- The mask faults are modelled at one word, not on a whole mask line.
- No fault is placed in the self-test logic itself: the BIST pins' wiring, the read data registers, the
  compares or the controller's status. The mutants cover four kinds of such errors in the RTL, and run
  on the RTL only.
- The array is cleared before each row, so a fault that would show in element 1 from random starting
  contents is not run that way.
- Each row runs the test of one domain. A fault while both domains' tests run, one after the other, is
  not run.

Memory self-test cases
======================

The bench judges each test through the ring alone and runs only some of the interface's cases where
requests meet (interface, Memory self-test). ``tests/own/mbist_cases_tb.sv`` runs the others on the
RTL, one after the other in one simulation, with the bench's ring master, sample source, DRAM model
and stream consumer. Beside the ring it reads, by hierarchical reference, the macros' BIST pins, the
controllers' status ports, the link's start strobes and open flags, the framer's enable input and the
lock's ports and request flop. ``make -f tools/checks.mk mbist-cases`` builds it in Verilator with the
bench's options and runs it, and it is among the own checks. We chose Verilator because sign-off runs
the bench there and the run is short: 80 s to build and 13 s to simulate 2.69 ms on one CPU. It has
not been run in the four-state simulator or on a netlist.

Cases
-----

==================================  ===================================================================  ======
case                                driven and checked                                                   result
==================================  ===================================================================  ======
start written in reset and reload   Both starts written while both fast domains are held, a second FEC   pass
                                    start 1.1 us before the FEC domain opens and a second DSP start
                                    while rst_dsp_n is still held. Both words read BUSY alone, the FEC
                                    test shows WAITING and does not run while rst_dsp_n is held, each
                                    domain gets one start strobe (164 and 170 ns after it opens) and
                                    one whole test, and each word ends as DONE alone.
DEC_CMD during a FEC test           Written in the run of that FEC test. The first read burst comes      pass
                                    143 ns after DONE and none before, and the first 300 decoded words
                                    match the model. Registers 0x10 to 0x17 read 0 after both tests.
own reset one cycle before DONE     rst_dsp_n, and in a second case rst_fec_n, asserted at the falling   pass
                                    edge in the last cycle of LEAVE (BIST_EN last high two cycles
                                    before), while the status port shows BUSY without DONE. DONE never
                                    rises, the word reads BUSY or 0 during the reset and 0 once open.
ring reset one cycle before DONE    The same placement for a 3 us rst_ring_n. DONE rises, and the        pass
                                    first read after the ring opens gives DONE.
FEC test while DSP_ENABLE is set    Started one symbol into a stream. Twelve polls read WAITING, a       pass
                                    DEC_CMD start during the wait gives no read and DEC_BUSY 0. Once
                                    DSP_ENABLE is cleared the test leaves its wait after the chain has
                                    drained (96.2 us), FEC_ENABLE is set during its run, and the decode
                                    starts 143 ns after DONE with its first 300 words right.
DSP_ENABLE set during a DSP test    Samples from stream sample 1,234 on the pins and CTRL with both      pass
                                    enables written in the run. The sample port opens in the cycle
                                    of DONE, the stream restarts from sample 0 then, and rows 0 and 1
                                    of slot 0 match the model. SYM_DROPPED and FIFO_OVERFLOW read 0.
DSP_ENABLE in the cycle of the      A FEC test waits while a DSP test runs, so the grant is due in the   pass,
grant                               cycle after DONE. CTRL is written for its enable to arrive there.    not
                                    Offsets -27, -9 and +11 cycles. At -9 the FEC test waits until       forced
                                    DSP_ENABLE is cleared, then runs to DONE. At +11 it runs to DONE
                                    with samples on the pins held off, and the port opens after the
                                    grant falls.
FEC start as a decode enters the    DEC_CMD and the FEC start written while rst_fec_n is held. DEC_CMD   pass,
queue                               arrives first and the start 18 clk_fec cycles later, which is        not
                                    refused (REFUSED alone). The decode runs and no test does.           forced
start lost to a ring reset          Written while rst_dsp_n is held (BUSY alone), then a 3 us            pass
                                    rst_ring_n. No strobe and no test in 20 us after the domain opens,
                                    and MBIST_DSP reads 0.
==================================  ===================================================================  ======

After every DONE the testbench reads every macro of that domain, which must hold the checkerboard of
element 12. It did after all ten tests that reached DONE.

Neither meeting could be forced to the cycle. A command reaches a fast domain only at the end of a
link round, and the rounds follow clk_ring, four of its cycles (19 clk_dsp cycles) apart. The DSP
test also starts at the end of a round, so the cycle in which its DONE frees the DSP side keeps its
place against the rounds, and the enable lands 8 or 9 cycles before the grant's cycle or 10 or 11
after it. Releasing rst_fec_n so that the delivered FEC start set the grant's cycle came no closer
(-13 and +5 in 40 attempts). We take this to be because the CTRL write goes to clk_fec as well, and
a start pending with it leaves after it. The link carries one register a round, so DEC_CMD and MBIST_START never arrive in one
cycle, and 18 cycles is the nearest.

FIFO lock
---------

The testbench checks the lock's handshake at every edge of both clocks throughout the run. A signal
of a clock's own domain is sampled at that clock's falling edges, and the request and the grant as
the other side's synchronizer takes them, at its rising edges:

- the request rises only when the synchronized grant was low before that edge, and only for a FEC
  test that wants the lock, and falls only once the test no longer wants it or rst_fec_n came;
- the grant rises exactly two clk_dsp edges after the first edge that saw the request, and only if
  the DSP side was free before that edge;
- the grant falls exactly two edges after the first edge that saw the request low, and at no other
  time except rst_dsp_n;
- the synchronized grant rises one clk_fec edge after the first edge that saw the grant, and falls
  only after the grant or with the request;
- a FEC test runs only with its request, the synchronized grant and the grant all high, and a DSP
  test only without the grant;
- while the grant stands the framer's enable input is low, and while the FEC test runs port A of the
  FIFO macros has neither BIST_EN nor MEN and port B reads nothing functionally.

The run saw 5 grants and 5 whole handshakes and made 628,961 samples with no violation. After rst_dsp_n the
grant rose one edge after the release, earlier than a synchronizer cleared by that reset would
allow, so the checks follow the request through the reset. The synchronized grant falls in the same
edge as the request. Neither contradicts the specification.

Test length
-----------

Each domain's test is counted at the BIST_EN pins of all of its macros, in its own clock's cycles,
from the first to the last cycle in which any of them is high. The macros must agree in every cycle,
and each port must take 24 operations (BIST_MEN) for each of its words:

======  =============  ==========================  ====================  ========================
domain  BIST_EN high   DONE after the first cycle  specification         tests counted
======  =============  ==========================  ====================  ========================
dsp     12,292 cycles  12,294 cycles               2 + 12,288 + 2, and   7 (6 to DONE, 1 reset
                                                   12,294 to DONE        in LEAVE)
fec     12,292 cycles  12,294 cycles               the same              5 (4 to DONE, 1 reset
                                                                         in LEAVE)
======  =============  ==========================  ====================  ========================

Every test had exactly these lengths, and every port its 12,288 operations (1,536 for the estimates
and 6,144 for the traceback decisions).

Fail demonstrations
-------------------

Both are among ``fail-demos``:

- ``fail-demo-mbist-cases`` expects DONE after the DSP reset in the last cycle of LEAVE. The run failed
  with "status word reads 00000000 once the domain is open, 00000002 expected".
- ``fail-demo-mbist-cases-lock`` forces the grant low for ten clk_dsp cycles, 3,000 clk_fec cycles
  into the first FEC test. The run failed with "lock: grant fell in clk_dsp cycle 4372 while the
  request stood".

Not run
-------

- Neither meeting above at the exact cycle. The outcome at offset 0 is therefore not seen.
- A FEC start in the cycle in which an automatic pair enters the queue, which needs a stored pair of
  frames.
- FEC_ENABLE set while a FEC test waits, with frames stored meanwhile. It is set only in the run.
- The FIFO's pointers after a test. The testbench reads the memories and the counters only, and the
  FIFO holds no word while a FEC test runs, so "the FIFO is not read" is seen only at the macros'
  port B enables.
- The decodes started after a test are checked on their first 300 words and then ended by rst_fec_n.
- The netlists and the four-state simulator.

Not covered
===========

A complete frame through the front end takes 512 symbols, 8.85 million clk_dsp cycles, far beyond the
bench's time budget. So sign-off's runs never store a complete frame, and these cases are covered at
the top level only by the long_frame run, outside sign-off, and otherwise by the decoder front end's
unit testbench:

- the complete flag, FRAMES_WRITTEN and an automatic decode of a stored pair,
- a read of a frame after the last write response of that frame (the DRAM model's check is armed in
  every run, but sign-off's runs read only for DEC_CMD decodes),
- a decode with one complete and one missing copy,
- a slot kept from reuse until its last read beat, with the next frame dropped for want of a slot.

The receiver always takes the lowest free slot, and a cut frame frees its slot at once, so in
sign-off's runs every frame lands in slot 0. Marks on two slots at once, a mark on any other slot, a
marked slot in an automatic pair and a complete frame with failed writes need complete frames at
the top level, as the long_frame top stores them, and here rest on the decoder front end's unit
testbench (its write_error, write_error_both and cut_error tests). The two marked copies of
failed_writes are one slot named twice. No run aims a ring read of FAILED_SLOTS at the cycle in
which a mark is set.

The long_frame run uses D = 1 only, with every ready high. Pairing at D = 2 and 3 and a stored frame cut
by lost data or a short row rest on the unit testbench alone.

SYM_DROPPED never counts, because the FFT and the estimator keep up with one sample every 8 cycles,
and no counter is driven to saturation. Of the test modes the bench runs one capture of the clk_dsp
controller. Shift through the chains, the clk_fec controller's capture and the controllers' netlists
are left to the project's own scan shift and controller simulations.

The bench's self-test runs see passing parts only. FAIL and the FIRST fields are read as 0 throughout
there. That a fault is reported, and in which port, element and address, is shown by the fault runs
(Memory self-test fault runs), one fault at a time, outside the bench. In the bench the length of a
test is bounded by polls to a range about 300 to 500 cycles wide. The own cases testbench (Memory
self-test cases) counts it exactly at the BIST enables and runs the interface's cases that the bench
leaves out, on the RTL only. Two of them, DSP_ENABLE in the cycle of the grant and a FEC start in the
cycle in which a decode enters the queue, could not be forced to the cycle and were run 9 to 18 cycles
away from it. Still not run: a start meeting an automatic pair as it enters the queue, FEC_ENABLE set
while a FEC test waits, and the FIFO's pointers read after a test. The bench's sample stream is stopped
during the tests, and the cases testbench shows the sample port held closed. Both of the bench's drain
cases run with FEC_ENABLE clear, so the drained words are dropped, and the bench sees the wait but
not where the words went.

The specification leaves these points open, or settles them only in a unit's notes:

- Where exactly the two capture pulses fall is given by the infrastructure notes (the fourth and
  fifth clk_dsp edges after scan_en falls, or one edge later), not by the interface. The capture in
  the dsp run relies on the notes, with scan_en falling well away from a clk_dsp edge.
- A sample that follows the previous one by fewer than 8 cycles loses the earlier one, but whether
  the lost sample still counts toward SYM_OFFSET and the symbol position is not said. The bench does
  not test it, and the capture shows its sample to one pulse only.
- The order in which the writes of one FIFO word's soft bits leave is not given. The flush check
  stops the writes at the first one of the word, whichever it is.
