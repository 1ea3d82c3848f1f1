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
