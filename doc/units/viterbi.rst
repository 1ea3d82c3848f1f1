Viterbi decoder and output stream
=================================

The decoder (``viterbi``) takes the depunctured steps of a P1 transfer frame from the combiner, runs
the 64-state add-compare-select recursion, stores one 64-bit decision word per step in the 256x64
traceback macro and traces back in blocks. The output stream (``outstream``) descrambles the decoded
bits and packs them into 32-bit words for the stream slice at the pins. Both run on clk_fec.

The bit-exact models are ``model/viterbi.py`` (encoder, puncturing, decoder) and
``model/outstream.py`` (scrambler, packer).

Code
----

The mother code has K = 7 and rate 1/3, with generators 133, 171 and 165 (octal) for g0, g1 and g2.
The encoder register holds the newest bit in bit 6 and the oldest in bit 0, and output g_i is the parity
of the register ANDed with generator i. The code is tail-biting: the register starts with the last six
bits of the frame, so the state after step N - 1 equals the state before step 0.

The puncturing helper takes a 6-bit pattern in which bit 3 (t mod 2) + i keeps output g_i of step t.
MP1 uses 0x1F, which drops g2 of every odd step (rate 2/5, 365,440 coded bits for 146,176 bits).

Every generator taps both ends of the register, so the two branches into a state carry complementary
labels, as do the two branches out of a state. The array uses this to share one branch difference
between both states of a butterfly.

Input steps
-----------

A step is {g2, g1, g0}, three 5-bit soft values from -14 to +14, where a positive value means coded
bit 0 and 0 means erased or punctured. For a frame of N steps the combiner sends steps N - 64 to N - 1,
then 0 to N - 1, then 0 to 63, with ``bm_first`` on the first and ``bm_last`` on the last of them. The
decoder takes N from ``bm_last``, so any N of at least 1 decodes, which the unit tests use for short
frames. The P1 frame has N = 146,176, so 146,304 steps are sent.

A step with ``bm_first`` starts a frame only when no frame is in the decoder, otherwise it waits. Steps
without ``bm_first`` outside a frame, and steps after ``bm_last``, are dropped. A ``bm_first`` inside a
running frame is taken as an ordinary step.

Branch and path metrics
-----------------------

The branch metric of a label is the sum of the soft magnitudes where the label disagrees with the sign
of the soft value (0 to 42). This is the correlation metric up to a constant and a factor of two, and
the branch stage also registers the eight label correlations, which are the branch differences that
the compare needs. Path metrics start at zero, the smaller candidate wins, and on a tie the
predecessor ending in 0 wins.

Path metrics are 9 bits wide and wrap. The compare takes the sign bit of the 9-bit difference of the
two candidates, which orders them exactly while their true distance stays below 256. We bounded the
distance between any two path metrics by iterating, to a fixpoint, the largest difference that one step
can produce from the bounds of the step before, with every branch difference at its worst (14 per
differing coded bit). The bound converges at 168, so two candidates differ by at most 168 + 42 = 210.
Soft values of -15 or -16, which the combiner never sends, raise this to 192 + 48 = 240, still inside
the range. No renormalization or minimum search is needed, and the recursion is one 9-bit add beside a
9-bit three-input sum for the compare, and a select. The model checks its 9-bit decisions against
unwrapped metrics, and the largest spread seen on noisy frames is about 100.

Add-compare-select array
------------------------

With ``ACS_UNITS`` = 64 every state has its own unit and a step takes one cycle. With 32 units a step
takes two cycles: units b and b + 16 (b = 0 to 15) form the butterfly of predecessors 2a and 2a + 1,
with a = b in the first cycle and a = b + 16 in the second. The first cycle writes new states 0 to 15
in place and holds new states 32 to 47 in a 16-word register, because the second cycle still reads
the old metrics of states 32 to 63. Each butterfly has its own copy of the phase register, which
selects every input of its two units. The decision word is written at the end of the step in both
cases.

Decision store and traceback
----------------------------

The 256-word macro is used as a ring. Step j is written to word j mod 256, and a word is free again
once the traceback that decodes it has read it. Traceback runs from state 0 over a depth of 64 steps,
then decodes a block of 96 steps. A block therefore needs 64 + 96 words being read and 96 words being
written behind it, which fills the 256 words exactly. Writes have priority on the single port, and the
traceback reads in every cycle that does not write. Read data is registered as it leaves the macro,
and the next cycle selects the decision bit with the state and shifts it in.

The first decoded step is sent step 64 (step 0 of the frame). The first traceback starts when sent
step 223 has been written, and each later one 96 steps further on. The last traceback starts at the
last sent step and converges over the 64 steps sent again at the end, so the depth must equal the
wrap of 64. It decodes the 1 to 96 steps that remain (64 for the P1 frame, 1,523 tracebacks in all).

The decoded bits of a block come out newest first. They shift into a 96-bit register from the top and
leave from the top in step order, so a block of any length needs no pointer. The first decoding read
of a traceback waits until the previous block has left the register, which costs nothing when the
stream accepts a bit every cycle.

Schedule
--------

A block of 96 bits costs 96 writes and 64 + 96 reads on the one port, 256 cycles or 2.67 cycles a
bit, against the 3 cycles of blocks of 64. With 32 units the writes come every second cycle and the
reads fill the other cycles, which gives the same 256 cycles.

====================================================  ==================
item                                                  cycles
====================================================  ==================
decision writes, N + 128 steps                        146,304
traceback reads, 1,522 x 160 + 128                    243,648
sum (port busy every cycle)                           389,952
measured, ``ACS_UNITS`` = 64                          390,056
measured, ``ACS_UNITS`` = 32                          390,281
limit of the specification                            459,999
====================================================  ==================

The measured figures count from the acceptance of the first step to the acceptance of the last stream
word, with a step offered every cycle and ``dec_ready`` high, in the unit testbench. They leave about
70,000 cycles (15%) for the combiner and the DRAM read-back, which feed the decoder in the top-level
figure.

Output stream
-------------

The descrambler adds the x^11 + x^9 + 1 sequence. Its 11-bit register starts at 0x3FF (bits 9 to 0
set, bit 10 clear) for every frame. Each bit is XORed with register bit 9 XOR bit 0, which also enters
at bit 10 as the register shifts toward bit 0. The first sequence bits are 0, 1, 1, 0, 0, 1, 1, 0.

Bit k of a frame goes to word k / 32, bit 31 - (k mod 32), so the first bit of each word is
``dec_data[31]``. The P1 frame fills 4,568 words, and ``dec_last`` marks the last. A frame that ends
inside a word is padded with zeros, one a cycle. A finished word waits in the output register until it
is taken. ``bit_ready`` is low while ``fec_open`` is low, so nothing is accepted then.

Ports
-----

=====================  =========  ==============================================================
viterbi                direction  meaning
=====================  =========  ==============================================================
bm_valid               in         a step is offered
bm_soft[14:0]          in         {g2, g1, g0}, 5-bit two's complement each
bm_first, bm_last      in         first and last step sent for the frame
bm_ready               out        the step is taken; driven from a register
bit_valid              out        a decoded bit of steps 0 to N - 1, in order
bit_value, bit_last    out        the bit, and the mark on bit N - 1
bit_ready              in         the bit is taken
busy                   out        a frame or a waiting step is in the decoder
=====================  =========  ==============================================================

=====================  =========  ==============================================================
outstream              direction  meaning
=====================  =========  ==============================================================
fec_open               in         low while settings load after a reset; no bit is accepted
bit_valid, bit_value   in         decoded bits from the decoder
bit_last               in         the last bit of the frame
bit_ready              out        the bit is taken
dec_valid_o            out        a stream word is offered and held until taken
dec_data_o             out        the word
dec_last_o             out        the mark on the last word of the frame
dec_ready_i            in         from the stream slice
=====================  =========  ==============================================================

Size and timing
---------------

``viterbi`` alone, synthesized at the slow corner (1.08 V, 125 C) at 8.695 ns with 0.9 ns of
uncertainty for the setup uncertainty, scan muxes and skew, flattened, with the macro from its slow
Liberty. The slack is before placement, with wires estimated from fan-out and no buffering of large
nets.

===============  ======  =========  ===========
ACS_UNITS        cells   registers  worst slack
===============  ======  =========  ===========
64               10,664  1,034      +1.68 ns
32               8,970   1,195      -0.93 ns
===============  ======  =========  ===========

At 64 units the worst path is no longer in the recursion. At 32 units it runs from a phase register
through the input select, the compare and the metric adder, which synthesis placed behind the select
to save area. Its own estimate with buffered nets and wires meets the clock with 0.03 ns to spare, so
this path must be watched at placement. ``outstream`` adds about 80 registers.

Verification
------------

The unit testbench (``tests/unit/viterbi_tb.sv``) drives the steps that ``tests/unit/viterbi_vectors.py``
writes from the model and compares every stream word with the model's. It runs a noise-free and a
noisy full P1 frame (12.5% raw channel errors, about 400 bit errors left after decoding) and three
frames each of 97, 200, 1,000 and 4,000 bits, at both unit counts, with a step every cycle and with
input gaps and random ``dec_ready``. The short cases also run four-state. It fails on a changed
expected word. ``tests/unit/test_viterbi_model.py`` checks the model itself. The make include in
``tools/`` holds the commands.

Not yet run: the decoder behind the combiner and the DRAM read-back in the top-level testbench, and a
reset of the domain in mid-frame.
