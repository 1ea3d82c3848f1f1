RTL freeze
==========

We froze the RTL at commit 93de12d, the last commit that touches ``rtl/``. It sets ACS_UNITS to 32
(``runs/first_synthesis.rst``). From here on an RTL change needs a reason from a report, a review or a
failing test, written in its commit message.

The first full pass to a routed database, route-3 (``runs/signoff_1.rst``), gives the figures from which
the outline is fixed.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-3
   * - die (um)
     - 2,920 x 1,460, 4.263 mm2
   * - core (um)
     - 2,849.8 x 1,383.5, 3.943 mm2
   * - standard cells without fill (mm2)
     - 0.865
   * - SRAMs (mm2)
     - 1.195
   * - utilization, cells and SRAMs over the core (``scripts/utilization.tcl``)
     - 52.24%

At 52% the same cells and SRAMs need a core of 3.962 mm2. With the ring and the margins of route-3
(70.2 um in x and 76.5 um in y between die and core) a 2:1 die of 2,926.56 x 1,463.28 um (4.282 mm2,
on the 0.48 um grid) gives 52.0%. That outline is 6.6 um wider and 3.3 um taller than route-3's.

Route-3 was built on the first outline and its sign-off run was already under way at the freeze, so
the routed block still sits at 52.24%. The larger outline goes into the floorplan settings with the
next layout run; until then the 0.24-point excess stands in ``signoff/pending``.

Route-4 carries that outline and measures 51.96% (``runs/closure.rst``).

Change after the freeze
=======================

One change entered the RTL after the freeze, at 5a61a5e. The FFT's symbol buffers take one packed
write-request register per buffer, feeding both banks, in place of one register per bank. Both banks of
a buffer always took the same request, and the register-by-register RTL check could not pair the four
registers of the unpacked array with the netlist's (``runs/closure.rst``). The change removes two
registers and no function. The FFT unit test, lint, the bench, the equivalence check and the rtl check
pass on it. Sign-off counted 42,813 synthesized cells on route-3 and 42,748 on route-4.

Release 1.1 change
==================

Release 1.1 changes the RTL for one reason, R-7 of the design review: release 1.0 had no functional
clock gate, so all 6,462 scan flops were clocked on every edge, and the flops and the clock trees took
47 mW of the 74.2 mW at the workload. The plan (specification, Clock gating) had its own review before
the RTL changed, and its findings are DR-20 to DR-25.

- Every unit takes scan_en and gates its register groups through the ``clock_gate`` wrapper, 154 gates
  in all (commits c52688c, 248e11e, e04b664, 3de28e9, 0c6a4ef and fa3736b, one for each owner's units).
  Each enable is the OR of every condition under which its group changes, and the groups lost their hold
  multiplexers. The SRAM wrappers assert a macro's read and write enables only for an access.
- The gate wrapper opens while its registers' reset is asserted (22804e2). Without it a two-state
  simulator never applied the reset that the top-level testbench holds from time 0 to a register behind
  a closed gate, and four of the bench's fourteen runs decoded wrong words.
- The Viterbi decoder clears its path metrics with the last decision word of a frame instead of holding
  the clear through the whole idle time, which would have clocked 576 metric flops on every idle cycle.

The top-level testbench, unchanged and now locked, passes all fourteen runs on this RTL. Each unit's
testbench checks its gates closed over idle windows and its secondary enable terms, and fails on a
copy of the RTL with one enable broken (the unit notes list the demonstrations). Synthesis counts
35,511 cells against release 1.0's 42,757, with 6,475 registers. The outline follows from the routed
design of this RTL (specification, Floorplan and clocking).

Release 1.3 change
==================

Release 1.3 changes the RTL late, for one reason, R-14 of the design review. A write response that was
not OKAY only counted in AXI_ERRORS. The frame still counted in FRAMES_WRITTEN, the automatic pairing
still paired it, and the decode read its slot back as if the frame were there. Where the memory had
not stored the writes, the slot still held an older frame, and that frame entered the decode.

The failed-write scenario of the long-frame run (long-frame run record, Failed writes) shows the fault
on release 1.2's RTL (f7f1897). Slot 2 holds a strong stale frame, the memory answers SLVERR to every
write of frame 2 into it and stores none, and frame 3, a weak copy, is stored cleanly in slot 0. The
pair of slots 2 and 0 must decode as frame 3 alone. Release 1.2 decodes it with the stale frame, word
for word as the model does without the marks::

  ERROR 301336802000: decode of frames 2 and 3 (slot 2 marked): 4568 wrong words of 4568
  failed_writes: decode of frames 2 and 3 (slot 2 marked): 4568 of 4568 words equal the decode without the marks
  ERROR 301336802000: read beats after the decode of frames 2 and 3 (slot 2 marked) is 182880 (2ca60), expected 91440 (16530)
  LONG FRAME FAIL

The other two pairs of the run, one with copy A marked and one with both copies marked, fail on release
1.2 in the same way, and FAILED_SLOTS is not mapped there. The run passes on the RTL of ce0f472.

The change stays in the clk_fec units that already tracked frames, slots and read errors, and in the
status path to the ring. ``axi_master`` passes each failed B response to ``frame_slots``, which marks the
slot of the current frame, clears a slot's mark when a frame start gives it out, and takes a marked copy
out of a decode at its start. ``deint`` closes a cut frame only with its writes out of the pipeline and
holds the cut meanwhile, and ``frame_slots`` makes a cut frame wait for its responses like a whole one,
so every response has one owner. The marks cross to the ring in the fec status snapshot through the
existing link and synchronizer wrappers, and ``regs`` maps them at 0x17. The change adds 23 flops, all
gated and on the scan chains of their domains. There is no new port, so the pin order, the die, the
macros, the power grid and the clock plan are release 1.2's, and ``ACS_UNITS`` stays 32. The front end's
unit bench gained five tests (write_error, write_error_both, write_error_alone, cut_error,
disable_wait), and the top-level bench two runs (failed_writes, mark_clear).

Release 1.5 change
==================

Release 1.5 adds the memory self-test of the nine SRAMs (specification, Memory self-test), for one
reason. Every wrapper tied the macros' BIST pins low, scan treats the macros as black boxes and no
functional pattern reaches every cell of every array, so a production test program could not screen
the memories, which hold most of the block's area. The plan, the interface's registers and cases and
their review (DR-39 to DR-49) came before this RTL.

New modules are ``mbist_controller`` (one instance in each fast domain), ``mbist_compare`` (eleven
instances, one beside each port's read data register) and ``mbist_lock`` (the four-phase FIFO lock in
clk_dsp). The four wrappers take the BIST signals and connect each BIST clock pin to its port's clock
net. The units that hold a port's read data register (``fft``, ``chest``, ``xfifo``, ``combine``,
``viterbi``, ``viterbi_traceback``) open its gate on the capture signal, and ``chest`` and ``xfifo``
gain the 88 read data flops that port A of the FIFO macros and the estimator's upper bits lacked.
``framer``, ``framer_derotator`` and ``frame_slots`` report when the chain is quiet and hold work
during a test. In the ring, ``cfg_tx``, ``cfg_link_rx``, ``cfg_rx_dsp``, ``cfg_rx_fec``, ``ring_top``
and ``regs`` carry the start commands and the two status words, and track each start until it is
answered. ``bbrx`` instantiates the controllers and the lock.

Synthesis counts 37,228 cells and 6,910 registers against release 1.4's 35,482 and 6,498, so the
change adds 412 flops, the controllers' and new read data registers gated and on the scan chains of
their domains. The ports, the pin order, the macros' arrangement and edges and the clock plan are
release 1.4's, and ``ACS_UNITS`` stays 32. The ID register reads 0x0BB50002.
