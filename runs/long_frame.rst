Long-frame run
==============

Sign-off's bench never stores a complete frame, because 512 symbols take 8.85 million clk_dsp cycles.
So the complete flag, the automatic pairing of the two copies and the release of a slot after its
read-back were checked only by the decoder front end's unit testbench, and three of the mutants that
survive sign-off's mutant check sit on those paths. The long-frame run covers them at the top level.
It is a top of its own, ``bbrx_long_tb`` (``tb/bbrx_long_tb.sv``), with the bench's DRAM model, stream
consumer, ring master and handshake checks, and it runs in the own checks (``make -f tools/checks.mk
check-long-frame``), not in CI and not in sign-off's bench.

Stream
------

``scripts/gen_long_frame.py`` writes the inputs into the build folder at run time: 1,588 OFDM symbols
(3,430,380 samples, one every 8 clk_dsp cycles) with NCO_FREQ 0x01234567, SOFT_SHIFT 2 and SMOOTH 1,
and the model's slot contents and decoded words. Frames 1 and 2 carry the same transfer frame and
frame 4 another one. The design runs with D = 1, two slots and AUTO_DECODE set.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - symbols
     - frame
     - what happens
   * - 0 to 3
     - 0
     - NUM_SLOTS is 0, so the frame is dropped. FEC_ENABLE then falls and rises, which restarts the
       pairing, and FRAME_ALIGN starts frame 1.
   * - 4 to 515
     - 1, copy A
     - stored whole in slot 0 and held for its partner, with no read
   * - 516 to 1,027
     - 2, copy B
     - stored whole in slot 1. The pair is decoded automatically from both slots.
   * - 1,028 to 1,075
     - 3, copy A
     - both slots wait for their read-back, so the frame is dropped and counted. FRAME_ALIGN starts
       frame 4 after the decode.
   * - 1,076 to 1,587
     - 4, copy B
     - stored whole in slot 0, which the read-back has released. Its copy A is missing, so it is
       decoded alone.

The run checks every byte of each stored frame against the model (written exactly once by each
frame), both decodes word by word (4,568 words each, dec_last on the last), the read-back order of each
decode in the DRAM model, reads only after the last write response of their frame, no write into a
slot being read, 1,096,320 write and 137,160 read beats, and FRAMES_WRITTEN 3, FRAMES_DECODED 2 and
FRAMES_DROPPED 2 with no overflow, dropped symbol or AXI error. The model decodes both transfer frames
without a bit error.

Paths reached
-------------

- ``deint`` closing a frame with ``close_ok`` after 512 whole rows, and ``frame_slots`` setting the
  complete flag after the last write response (st_frame_written_inc)
- a copy A kept in the pairing history and paired with the copy B that follows, both read
- a pair whose copy A is missing: decode_use_a clear, so ``axi_master`` reads copy B alone
- the slot freed by the last read beat of an automatic decode, and a frame dropped for want of a slot
- FEC_ENABLE low clearing period_started, the phase and the history (``frame_slots.sv`` line 262)
- LAST_DECODE_CYCLES of an automatic pair, 390,355 clk_fec cycles, the same as a DEC_CMD decode

Run time
--------

The run used the RTL of commit fd0b8b4 in Verilator 5.046, built with the bench's options (``-O1``,
four build jobs) and simulated on one thread, on the 15-core machine with a load average of about 10
from other work.

=====================================  ===============================
step                                   wall time
=====================================  ===============================
stream and model (Python)              61 s
build                                  9 s (about 25 s without cache)
simulation, 234.1 ms simulated         98.4 s
whole check                            169 s
=====================================  ===============================

The simulation covers 27,873,787 clk_dsp and 26,921,686 clk_fec cycles, so it runs at 283,000
clk_dsp cycles (and 274,000 clk_fec cycles) a second, 2.38 ms of simulated time a second. A decode
slows it down: the bench's workload run, mostly decoding, manages 0.97 ms a second. The run is well
within the time of the own checks, so no projection was needed.

First attempt
-------------

The first run failed on frame 1, with 39,182 of its 365,440 bytes off by one against the model. The
model matched the stored rows exactly once the first two samples were dropped: the stream had started
as soon as the reply to the CTRL write came back, but a write takes effect up to six clk_ring cycles
after its packet, so the sample port opened two samples late and every symbol started two samples
later than the model's. This is the behaviour that the interface document gives. The testbench now
waits eight clk_ring cycles after that write before the stream starts. Sign-off's bench starts its
stream the same way and passes, so there the port is open in time.

Mutants
-------

Sign-off's mutant check runs only the bench of ``design.json``, so it was not run on this testbench,
and its counts stay as the verification notes give them. Each of the three survivors on these paths
was written into a copy of the RTL and run through the check:

.. list-table::
   :header-rows: 1
   :widths: 34 44 22

   * - mutant
     - how the run fails
     - after
   * - ``deint.sv`` 210, ``!s4_valid`` inverted for close_ok
     - frame 1 is never closed as complete: FRAMES_WRITTEN reads 0 after it
     - 32 s, frame 1
   * - ``frame_slots.sv`` 262, period_started left set while FEC_ENABLE is low
     - frame 1 becomes a copy B and is decoded alone at once, a read-back that no decode expects
     - 32 s, frame 1
   * - ``axi_master.sv`` 189, use_a stuck at 1
     - the decode of frame 4 reads copy A from slot 1 (read burst 0 at 800d92e0, expected 800592e0)
     - 93 s, frame 4

All three are killed. The mutants were run on the RTL of commit 5d5d94b, which differs from fd0b8b4
only in the FFT's write-request registers.

Bad input
---------

The expected paired decode with bit 0 of word 1,000 inverted (``make -f tools/checks.mk
fail-demo-long-frame``) fails the run at the paired decode, after 78 s::

  ERROR 152789353000: paired decode of frames 1 and 2: word 1000 is 2041f1c8 last 0, expected 2041f1c9
  long_frame: FAIL (exit 0, see .../long_frame/sim_bad.log)

Not covered
-----------

The run uses D = 1 only, with ready always high on every channel, and no frame with lost data or a
row of the wrong length. Those cases stay with the decoder front end's unit testbench.

Failed writes
-------------

Release 1.3 marks the slot of every write whose response is not OKAY, and every decode reads a copy
from a marked slot as erasures (interface document, Failed writes). Release 1.2 only counted such a
response in AXI_ERRORS, so a slot whose writes had failed and were not stored went into the automatic
decode with whatever older frame it still held (R-14 of the design review). The second scenario of the
top stores and rejects complete frames under the automatic pairing, which sign-off's bench cannot reach.
It is built with ``FAILED_WRITES`` defined, takes its inputs from ``scripts/gen_long_frame.py
--scenario failed_writes`` and runs as ``make -f tools/checks.mk check-long-frame-failed-writes``.

After the same start-up as the run above, six frames are received with D = 1, four slots and
AUTO_DECODE set. Frames 0 and 1, 2 and 3, 4 and 5 each carry one transfer frame. Every received copy
is weak: SOFT_SHIFT 4 gives soft values of 1 and 2, all of the right sign. Slots 0 to 2 start with
strong copies (values near 7) of three other transfer frames, so a stale slot that entered a decode
would decide it. The DRAM model answers SLVERR to every write to a slot in its ``failed_slots`` mask
and stores nothing (``reject_failed``). The mask changes only while the frame being written uses a
slot whose bit stays the same.

.. list-table::
   :header-rows: 1
   :widths: 16 12 7 11 54

   * - symbols
     - frame
     - slot
     - writes
     - what happens
   * - 4 to 515
     - 0, copy A
     - 0
     - rejected
     - Slot 0 is marked and keeps its stale frame. The frame still counts in FRAMES_WRITTEN.
   * - 516 to 1,027
     - 1, copy B
     - 1
     - stored
     - The pair reads slot 1 alone and must give the model's decode of frame 1 alone.
   * - 1,028 to 1,539
     - 2, copy A
     - 2
     - rejected
     - The read-back holds slots 0 and 1, so the frame takes slot 2, which is marked and keeps its
       stale frame.
   * - 1,540 to 2,051
     - 3, copy B
     - 0
     - stored
     - Its frame start clears the mark of slot 0. The pair of slots 2 and 0 must give the decode of
       frame 3 alone. This is the case of R-14.
   * - 2,052 to 2,563
     - 4, copy A
     - 1
     - rejected
     - The read-back holds slots 2 and 0, so the frame takes slot 1, which is marked and keeps frame 1.
   * - 2,564 to 3,075
     - 5, copy B
     - 0
     - rejected
     - Both copies are marked. The decode reads nothing and must give the model's decode of an
       all-erasure frame.

We first planned the all-erasure pair as frames 0 and 1. A decode that reads no copy ends its
read-back at once and frees both slots, so frame 2 would have taken slot 0, and the interface fixes no
time for that release beyond the last read beat, which such a decode does not have. A pair with a
copy to read holds its slots for its whole read-back, about 23 symbols, which fixes the allocation, so
the all-erasure pair comes last.

The model checks before the run that the cases separate. Without the marks, the three pairs would
decode 73,035, 73,017 and 73,036 of their 146,176 bits differently from the expected decodes, and
frames 1 and 3 alone decode without a bit error.

The run checks:

- the slot of each frame, from the write addresses of its second and third rows
- FAILED_SLOTS in each frame, reading 0, 1, 1, 5, 4, 6, 7 and finally 7
- AXI_ERRORS equal to the failed responses seen at the pins early in frame 0, and 0xFFFF from frame 1
  on
- FRAMES_WRITTEN after each frame, FRAMES_DECODED after each decode, FRAMES_DROPPED 1 for the start-up
  frame, and no overflow or dropped symbol
- every byte of frames 1 and 3 against the model, written once, and the stale frames of slots 0 and 2
  byte for byte, never written
- each decode word by word, with the number of its words that equal the decode without the marks
- the read-back order of slot 1 and then slot 0 alone, no read in the last decode, reads only after the
  last write response of their frame, and no write into a slot being read (the DRAM model)
- 2,192,640 write responses, of which 1,461,760 failed and were rejected, and 730,880 bytes stored

Each status read waits until no write response has come for 2,000 clk_fec cycles and is repeated if
one comes while it runs. The copy in the ring is at most one link round old, far less than that, so
the read must return the value behind it exactly. Every step runs even after an error, so that a run
shows each rule that fails.

Release 1.2 against release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We ran the scenario on release 1.2's RTL (f7f1897, copied into the build folder) and on the RTL of
ce0f472, which holds the change (e42ea5f), with the same testbench and inputs. Every frame took the
same slot on both, because each pair with a copy to read holds its slots through its read-back.

.. list-table::
   :header-rows: 1
   :widths: 28 38 34

   * - check
     - release 1.2
     - release 1.3
   * - FAILED_SLOTS, eight reads
     - 0x17 unmapped, every read answered with the error bit and 0
     - 0, 1, 1, 5, 4, 6, 7, 7
   * - decode of frames 0 and 1
     - reads slots 0 and 1. All 4,568 words wrong, each equal to the decode without the marks
     - reads slot 1 alone (45,720 beats), equal to frame 1 alone
   * - decode of frames 2 and 3 (R-14)
     - reads slots 2 and 0. All 4,568 words wrong, each equal to the decode with slot 2's stale frame
     - reads slot 0 alone, equal to frame 3 alone
   * - decode of frames 4 and 5
     - reads slots 1 and 0 where no read may come. All 4,568 words wrong
     - no read, equal to the all-erasure decode
   * - LAST_DECODE_CYCLES
     - 390,355, 390,356 and 390,356
     - 390,349, 390,350 and 390,287
   * - slots, bytes, FRAMES_WRITTEN, FRAMES_DECODED, AXI_ERRORS
     - as expected
     - as expected
   * - run
     - LONG FRAME FAIL, 17,199 errors, 274,320 read beats
     - LONG FRAME PASS, 91,440 read beats

Of release 1.2's errors, 17,154 come from the DRAM model's read-order check, which flags every burst
of the reads that no plan expects. The lines of the R-14 pair on release 1.2::

  ERROR 301336802000: decode of frames 2 and 3 (slot 2 marked): word 0 is 80ca1c58 last 0, expected 12184f19
  ERROR 301336802000: decode of frames 2 and 3 (slot 2 marked): 4568 wrong words of 4568
  failed_writes: decode of frames 2 and 3 (slot 2 marked): 4568 of 4568 words equal the decode without the marks
  ERROR 301336802000: read beats after the decode of frames 2 and 3 (slot 2 marked) is 182880 (2ca60), expected 91440 (16530)
  run failed_writes: 17199 errors, 2192640 write beats, 274320 read beats, 13704 words taken
  LONG FRAME FAIL

and on release 1.3::

  failed_writes: decode of frames 2 and 3 (slot 2 marked): 0 of 4568 words equal the decode without the marks
  failed_writes: decode of frames 2 and 3 (slot 2 marked) took 390350 clk_fec cycles
  failed_writes: decode of frames 2 and 3: ok
  run failed_writes: 0 errors, 2192640 write beats, 91440 read beats, 13704 words taken
  long_frame_failed_writes: PASS

The run simulates 449.9 ms, 53.6 million clk_dsp and 51.7 million clk_fec cycles, in Verilator 5.046
with the bench's options (``-O1``, four build jobs, one simulation thread), on the 15-core machine with a
load average of 8 to 14 from other work. It runs at 258 us of simulated time a second, the same rate as
the first scenario's 234 ms in 906 s on the same day.

=====================================  ===============================
step                                   wall time
=====================================  ===============================
stream and model (Python)              135 s
build                                  14 s
simulation, release 1.3                1,746 s
simulation, release 1.2                1,736 s
whole check, inputs already written    1,763 s
=====================================  ===============================

The check therefore takes about half an hour, twice the first scenario, and the fail demonstration as
long again.

Bad input
~~~~~~~~~

``make -f tools/checks.mk fail-demo-long-frame-failed-writes`` expects, for frames 2 and 3, the decode
that slot 2's stale frame gives with frame 3, as if the slot had not been marked. On release 1.3 the
run fails at that pair and nowhere else::

  ERROR 301336750000: decode of frames 2 and 3 (slot 2 marked): word 0 is 12184f19 last 0, expected 80ca1c58
  ERROR 301336750000: decode of frames 2 and 3 (slot 2 marked): 4568 wrong words of 4568
  failed_writes: decode of frames 2 and 3: 9 errors
  long_frame_failed_writes: FAIL (exit 0, see .../long_failed_writes/sim_bad.log)

Not covered
~~~~~~~~~~~

- Each frame here has every write failed or none. A single failed write among stored ones, DECERR and
  EXOKAY, a frame cut short with failed writes, and the resets with marks set are left to the bench's
  failed-write runs and the decoder front end's unit testbench.
- The decode that reads no copy comes last, so the time at which it frees its slots is not checked.
- As in the first scenario, the run uses D = 1 with ready always high, and sign-off's mutant check does
  not run this testbench.
