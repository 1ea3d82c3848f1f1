#############
Design review
#############

Before design work began, the plan of ``bbrx`` was reviewed against the requirements, the reference
paper and the kit's LEF and Liberty data. Each finding was shown by a concrete failing case, and the
plan was fixed before the RTL was written. DR-1 to DR-15 are those findings. DR-16 to DR-19 came from
a second review of the plan. R-1 to R-6 came from reading the landed design after the first full pass.
R-7 to R-10 came from reading release 1.0's routed netlist, DEF and power report. The clock gating that
R-7 asks for changed the clock structure, so its plan had a review of its own, with only the
requirements and that plan, and DR-20 to DR-25 are its findings. R-11 to R-13 came from reading
release 1.1's README, run records, specification and pictures. R-14 came from reading release 1.2's
interface. Its fix, a late change of function, had a review of its own with only the requirements, the
specification and interface changes and the RTL plan, and DR-26 to DR-33 are its findings. R-15 was
found by the bench of that change. The square derivative's floorplan plan (specification, Derivative in
a square outline) had a review of its own with only the requirements, the specification and that
plan, and DR-34 to DR-38 are its findings. Release 1.5's memory self-test (specification and interface,
Memory self-test) had a review of its own with only the requirements, the specification and the
interface, before its RTL was written, and DR-39 to DR-49 are its findings. No finding relaxed a
requirement.

Runs of the top-level testbench are named as in ``design.json`` and described in the verification
notes. Unit testbenches and the own checks are named by their make target, and sign-off checks by the
group name that the sign-off log prints. The status gives what was run on the design as it now stands:
the bench under sign-off (all its runs pass on the RTL), the two long-frame runs of the own checks, and
the whole sign-off run of release 1.3's layout (``runs/release_1.3.rst``), and for DR-34 to DR-38 the
square derivative's square-1 (``runs/derivative_square.rst``). Rows whose status names
route-3 or route-4 were last run on release 1.0, rows that name route-9 on release 1.1, and rows that
name route-14 on release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 25 22 14

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - DR-1
     - With the frame stored row by row, decode order needs a read beat for almost every soft bit,
       730,880 beats (6.4 ms) for two copies, so the decode misses 4 ms.
     - serious
     - Each soft bit is written as one byte at its decode-order address, so the read-back is sequential
       bursts (91,440 beats a pair). A pair is read only after all its write responses.
     - workload (``FIGURE frame_decode_cycles``, at most 459,999), stalls, and the read-after-write
       check of the DRAM model in every run. ``make -f tools/fec_front.mk fec-unit`` for the automatic
       decode of a stored pair.
     - passed: 390,338 cycles (3.39 ms). The bench decodes only on a command. The automatic decode of
       a stored pair is checked at the top level by the long_frame run (390,355 cycles).
   * - DR-2
     - A capture-mode false path between clk_dsp and clk_fec leaves the FIFO pointer crossings
       unbounded in that mode, which sign-off rejects.
     - serious
     - Capture mode keeps the functional set_max_delay and hold false path on every crossing, with the
       reason written beside it (``constraints/capture.sdc``).
     - ``make early`` in CI, sign-off's crossings and slack checks in all three modes
     - passed: crossings 10 of 10, slack 57 of 57
   * - DR-3
     - After rst_fec_n alone the decoder returns to default DRAM addresses while the ring still reads
       back the firmware's values, and the same happens to the NCO word after rst_dsp_n.
     - serious
     - A domain leaving reset reloads every setting from the shadows and opens its ports only after a
       closing marker. Each register is captured on its own.
     - reset_dsp, reset_fec, ``make -f tools/ring.mk unit-ring``
     - passed
   * - DR-4
     - A ring reset clears the request toggle and the DSP side takes it as a request and captures
       defaults, and a short rst_fec_n makes the FIFO reader read old words again.
     - serious
     - The FIFO is flushed on both sides by either reset, each side through its own edge-synchronized
       reset, and the reader then drops words up to a frame mark. The ring links clear their toggles
       only after captures have stopped.
     - reset_dsp, reset_fec, reset_ring, ``make -f tools/infra.mk unit-xfifo``,
       ``make -f tools/ring.mk unit-ring``, sign-off's crossings check
     - passed
   * - DR-5
     - A packet that starts right after rst_ring_n loses bytes to the reset synchronizer and the node
       takes a data byte as a header. An asynchronously cleared ring_out_valid can change within the
       next node's setup window.
     - serious
     - The node clears on a clock edge and takes nothing until it has sampled its input idle for one
       cycle, the cleared input register of the cycle after the clear not counting. Packets are
       separated by an idle cycle, and only a packet of exactly six bytes writes.
     - reset_ring, ring, ring_reset_packet, ``make -f tools/ring.mk unit-ring``
     - passed
   * - DR-6
     - A ready input registered under its pin reaches the W registers two cycles late, so a beat is
       written twice and WLAST comes late.
     - serious
     - Every channel ends in a two-entry register slice at its pins, and the ready inputs reach only
       the slice's registers, through buffers.
     - stalls (random ready on AW, W, AR, R, B and the stream, with the protocol checks),
       ``make -f tools/infra.mk unit-slice``, sign-off's slack check on the port budgets
     - passed
   * - DR-7
     - The first plan's Viterbi column (0.283 mm2) could not hold 0.30 to 0.35 mm2 of logic, and the
       FFT channel was at 67% before hold buffers.
     - serious
     - Each region is sized for at most 60% final density. The Viterbi region is about 1,400 by 360 um
       and the FFT channel about 170 um.
     - ``scripts/check_floorplan.py`` (``make check-floorplan``) on the placed design,
       ``make -f tools/checks.mk check-utilization`` on the routed one
     - passed: densest region at 0.482 on route-3
   * - DR-8
     - 0.65 mm2 of synthesized cells grow to 0.85 to 0.88 mm2, so a 3.55 mm2 core sits at 58%, and a
       2:1 core inside the ring gives a 1.98:1 die.
     - serious
     - The core is 3.94 mm2 in a 2:1 die of 2,920 by 1,460 um, utilization is measured on the routed
       design, and the outline is fixed at RTL freeze.
     - ``make -f tools/checks.mk check-utilization`` on the routed design, and the die area goal at
       RTL freeze
     - open: 52.24% on route-3 against 52%. RTL freeze is declared at 93de12d
       (``runs/rtl_freeze.rst``), which derives the 52% outline of 2,926.56 by 1,463.28 um for the next
       layout run. The die area goal belongs in the locked limits, which the project does not edit.
   * - DR-9
     - The FIFO macros' read and write pins alternate along the edge, so reader flops grouped at one
       end put 118 fF on a 64 fF output.
     - minor
     - Each flop sits under its own pin and both clock trees cross the channel.
     - sign-off's electrical check (capacitance), the placement picture ``runs/bbrx_placed.png``
     - passed: the capacitance items pass. The electrical check as a whole fails on an unbuffered
       scan_clk port, which is not this case.
   * - DR-10
     - Sixteen soft bits fill a 64-bit FIFO word, so no symbol or frame mark fits.
     - minor
     - A word carries a 4-bit tag and 15 soft bits.
     - dsp, overflow, ``make -f tools/chest.mk chest-unit``, ``make -f tools/infra.mk unit-xfifo``
     - passed
   * - DR-11
     - The stream's consumer does not learn of a decoder reset, and a frame cut after word 1,000 runs
       into the next one.
     - minor
     - dec_valid falls with rst_fec_n, and the consumer takes the same reset (integration notes).
     - reset_fec, reset_fec_short
     - passed
   * - DR-12
     - The plan did not say what the SoC's AXI interconnect must do on rst_fec_n.
     - minor
     - The interconnect port takes rst_fec_n and completes or aborts a burst cut by it (integration
       notes).
     - reset_fec, with the DRAM model reset by rst_fec_n, and sign-off's gatesim on the netlists
     - passed on the RTL. Open on the netlists: from an all-ones start every gatesim run stops on a
       transfer while in reset (B on the synthesized netlist, R on the final one).
   * - DR-13
     - The pin-order list left out m_axi_wlast and gave eight gaps for seven control groups.
     - minor
     - The interface list is complete, and its generator refuses a list that repeats a pin or does not
       give 326.
     - ``scripts/pin_order.py`` (``make pin-order``), the pin side and order items of
       ``scripts/check_floorplan.py`` in CI
     - passed, and seen to fail on two swapped north pins
   * - DR-14
     - A single-strength clock gate at the top of a subtree adds about 0.6 ns and breaks the clock
       slew limit.
     - minor
     - Gates sit at the leaves, and the insertion budget is 0.6 + 0.7 to 1.1 + 0.6 ns. Release 1.0 built
       no functional gate at all (R-7). Release 1.1 copies each gate of the RTL at the leaves in
       placement, and the budget counts 0.35 ns for the gate copy in place of the last buffer level.
     - ``make -f tools/checks.mk check-clock-tree`` on the routed design, sign-off's electrical check
       (slew)
     - passed on route-9 with 1,196 gates: at most 2.451 ns insertion (clk_fec) and 0.511 ns skew at the slow
       corner. Release 1.0's route-3 passed at 2.130 and 0.189 ns without functional gates.
   * - DR-15
     - The two-port macro's data comes 6.56 to 6.78 ns after its clock, later than the plan's 6.4 to
       6.6 ns.
     - minor
     - The figures are corrected. About 1.2 ns of the clk_fec period remains after the derated worst
       delay.
     - sign-off's slack check at the slow corner
     - passed
   * - DR-16
     - An odd number of NCO writes leaves the DSP synchronizer and its previous-value flop at 1. A ring
       reset just before a clk_dsp edge clears them at slightly different times, and the running NCO
       register captures a half-cleared shadow. A ring flop cleared just before its edge can likewise
       send a full-length packet with a wrong last byte.
     - serious
     - Every reset that clears crossing state, the sample port or the ring in a running domain asserts
       on a clock edge of that domain. The AXI and stream slices clear with rst_fec_n instead, as AXI4
       asks, and the logic that reads them is in the same reset. The ring's link ends stop capturing before their toggles are cleared, and the ring's
       node and shadows clear synchronously.
     - reset_ring (ring_out_valid low from the third edge of the reset), ``make -f tools/infra.mk
       unit-xfifo``, ``make -f tools/ring.mk unit-ring``, sign-off's crossings check (reset scheme)
     - passed. A simulation has no reset skew, so the assertion race itself is shown only by the
       structure.
   * - DR-17
     - Nothing held the next frame's writes behind the decoder's reads. Rows of the next frame arrive
       during a decode and overwrite unread soft bits at the same addresses, and with dec_ready low for a
       frame the whole unread part is replaced.
     - serious
     - Frames go to DRAM slots. A slot is freed only after its last read beat, and a frame that finds
       no free slot is dropped whole and counted in FRAMES_DROPPED.
     - stalls, overflow, the DRAM model's check of writes into a slot being read,
       ``make -f tools/fec_front.mk fec-unit``
     - passed. Reuse of a slot after its last read beat is checked at the top level by the long_frame
       run, in which a frame is stored into a slot that the previous pair's read-back released.
   * - DR-18
     - After power-up or rst_fec_n, the earlier copy of the first pairs was never stored, yet both copies
       were read and added. Stale DRAM contents at full strength then cancel or reverse received soft
       bits, which a DRAM model cleared to zero hides.
     - serious
     - Each slot has a complete flag, cleared by reset, flush or lost data and set after its last write
       response. A copy without the flag is read as erasures, and frames are numbered afresh after a
       reset.
     - dsp, reset_fec, overflow, with the DRAM model filled with a non-zero pattern,
       ``make -f tools/fec_front.mk fec-unit``
     - passed
   * - DR-19
     - A ring reset returns the shadows to their reset values while the fast domains keep the old
       settings, so a read differs from what is in effect, and a later rst_dsp_n changes the NCO
       silently.
     - serious
     - A ring reset restores the reset values in effect. Every shadow is copied into both fast domains
       before the node accepts a packet.
     - reset_ring, ``make -f tools/ring.mk unit-ring``
     - passed
   * - R-1
     - ``[[retimed]]`` listed ``u_fft.mem_write*``, which took four registers' next states and eight
       SRAM enable inputs out of the register-by-register RTL check. A netlist that wrote a symbol buffer
       bank in a wrong cycle of a reachable state would have rested on the random runs alone.
     - serious
     - The synthesized logic was traced and equalled the RTL in every code of the buffer state, so the
       entry's reason was not true. The two banks of a buffer took equal write requests from separate
       registers of an unpacked array, which the RTL reading merged and numbered from the other end.
       One packed register per buffer now feeds both banks, and the entry is removed.
     - rtl check of the whole sign-off run on route-4 (``runs/closure.rst``), ``make -f tools/dsp.mk
       fft-unit``, the bench
     - passed: rtl 7 of 7 without the entry, 2,604 of 2,604 macro inputs proved
   * - R-2
     - Routed utilization was 52.24% on the first outline against the 52% target.
     - serious
     - The design is laid out on the 2:1 outline of 2,926.56 x 1,463.28 um that RTL freeze derived,
       with the floorplan's structure kept. The specification gives a band of 0.5 points around 52%, and
       ``scripts/utilization.tcl`` fails a routed design outside it.
     - own utilization check, the die-area goal in the whole sign-off run (``runs/closure.rst``)
     - passed: 51.96%, die 4,282,377 um2 against at most 4,283,000
   * - R-3
     - The top-level bench never stored a complete 512-symbol frame, so the complete flag, automatic
       pairing, slot release and the mutant survivors at ``deint.sv`` 210, ``frame_slots.sv`` 262 and
       ``axi_master.sv`` 189 rested on the decoder front end's unit bench.
     - moderate
     - The long_frame run streams 1,588 symbols through the sample port, stores complete frames of both
       copies across the diversity delay and checks the automatic pair and single-copy decodes against
       the model. It runs in ``make signoff``'s own checks, outside CI and the sign-off bench.
     - ``make -f tools/checks.mk check-long-frame`` (``runs/long_frame.rst``)
     - passed in 172 s (98 s of simulation, 283,000 clk_dsp cycles a second). Each of the three
       survivors, written into a copy of the RTL by hand, fails it. The sign-off's own mutant counts do
       not change, since it runs only the bench.
   * - R-4
     - The kit's extra DRC rules had not ended on any layout.
     - moderate
     - The extra rules run once on the release layout with a second configuration,
       ``signoff/bbrx_extra_drc.toml``, in the background with its own output folder.
     - ``signoff run signoff/bbrx_extra_drc.toml --only drc`` (``runs/release_1.0.rst``)
     - passed: drc 3 of 3 with the extra rules, in 51 minutes, every deck ended; layer density was not
       checked
   * - R-5
     - The model and scripts import NumPy, which CI did not install.
     - minor
     - ``.ci/run`` installs NumPy when it is missing.
     - CI
     - passed
   * - R-6
     - The README's picture did not show which macro is which.
     - minor
     - ``make picture`` and ``make picture-routed`` label each SRAM by its role.
     - ``runs/bbrx_placed.png``, ``runs/bbrx_routed.png``
     - passed
   * - R-7
     - The block had no functional clock gate, although the specification and DR-14 described leaf
       gates. Route-4 held only the controllers' two pulse gates, so all 6,462 scan flops were clocked on
       every edge: the flops took 30.5 mW and the clock trees' 1,446 buffers 16.7 mW of the 74.2 mW.
     - serious
     - Clock gates in the RTL on every register group that loads only on some cycles, copied at the
       leaves in placement (specification, Clock gating).
     - ``scripts/gated_share.py`` on the routed netlist, the gating unit tests, sign-off's power
     - passed on route-9, the release 1.1 layout: 6,248 of 6,465 functional flops (96.6%) behind
       1,196 gates, every unit at 76.4% (FIFO) or more (``runs/release_1.1.rst``); workload power
       41.19 mW by sign-off, 50.96 mW with the SRAMs' counted accesses; receive-only 12.57 mW
       against release 1.0's 48.66 mW
   * - R-8
     - One tie cell for each tied pin: 6,494 tie cells, 5,031 of them on the reset pins of flops without
       reset, 11.6% of the routed cells.
     - moderate
     - Tie cells are shared, at most 8 loads each within a stated distance (``flow/tie_cells.tcl``).
     - ``flow/tie_check.tcl`` in the placement and final stages, ``runs/cell_growth.rst``
     - passed on route-9: 2,654 tie cells for 6,533 tied pins (release 1.0: 6,494), at most 8
       loads each, longest 33.7 um against 35 um. The 1,725 SRAM pins keep a tie each, since sharing
       them slowed detailed routing along the macros' pin rows fourfold. Seen to fail at one load a tie.
   * - R-9
     - The growth from 42,757 synthesized to 55,834 routed cells was not accounted for by class.
     - moderate
     - ``scripts/cell_growth.py`` counts cells by class and purpose at every stage.
     - ``runs/cell_growth.rst``
     - passed: release 1.0 and 1.1 side by side by class and stage. Shift-mode hold cells on paths
       into the scan flops' data pins had no reason; a hold false path there (shift mode only, with the
       cell's next-state function as its proof) left 144 shift-mode hold cells on route-9 against 608
       on release 1.0
   * - R-10
     - The placed picture showed the SRAMs on a uniform fill, so where each unit's cells landed could not
       be seen.
     - minor
     - ``make picture`` colours the cells by unit.
     - ``runs/bbrx_placed.png``
     - passed: seven units in their own colours, SRAMs labelled, drawn by ``make picture``
   * - R-11
     - The GDS of release 1.1 had no metal fill, no run judged its density, and the kit's extra DRC rules
       had run on release 1.0's layout alone. The timing that was signed off saw no fill.
     - serious
     - Metal fill on Metal1 to TopMetal2 in the final database, kept off the SRAMs and the clock wires,
       and Activ fill in the GDS (integration notes, Fill and density). The final stage's repair is
       timed with the fill drawn. Sign-off's drc runs the kit's density rules, and the extra rules run
       on the release GDS in a configuration of their own.
     - sign-off (drc with the density deck), ``signoff/bbrx_extra_drc.toml``, the flow's route reports
       on the router's extraction with fill
     - passed on route-14, the release 1.2 layout: drc 3 of 3 with the density deck (590 rules) in the
       whole sign-off and 3 of 3 with the extra rules (862 rules) on the same layout, densities 31.43%
       to 46.41% on the metals and 36.41% on Activ; with fill the route reports give setup +0.431 ns
       and hold +0.094 ns. Sign-off's own slack leaves the fill out, which stands open in
       ``signoff/pending`` (``runs/release_1.2.rst``)
   * - R-12
     - The gate stage was balanced only inside each tap, so clk_fec's skew rose from 0.210 to 0.511 ns
       at the slow corner, 85% of its budget.
     - moderate
     - Taps, gate copies and free registers are balanced by the registers at the ends of the tree,
       gates and buffers included (specification, Balance across the tree).
     - ``scripts/check_clock_tree.py`` with release 1.2's bars (0.35 ns of slow skew, no insertion above
       release 1.1's), and its fail demo at 0.2 ns
     - passed on route-14: slow skew 0.272 ns (clk_dsp) and 0.274 ns (clk_fec), insertion 2.361 and
       2.230 ns slow, 0.974 and 0.927 ns fast, all with fill, against release 1.1's 0.292, 0.511, 2.411,
       2.451, 0.993 and 1.010 ns; met at the first attempt
   * - R-13
     - The top-level bench held its resets from time 0, drove inputs on the active clock edge and
       started the sample stream before the ring's settings had surely taken effect.
     - moderate
     - Resets fall after time 0 and rise away from their clock's edges, every input moves at its port's
       input delay after the edge, and the stream starts once STATUS shows both fast domains open
       (verification notes, Inputs and resets; ``runs/bench_races.rst``).
     - the bench's drive timing check and ``bench-drive-demo``, sign-off's bench, coverage and mutants
     - passed: all eight runs on the RTL and gatesim 16 of 16 on route-14's netlists, coverage 96.6% /
       94.5%, mutants 26 of 30 and 16 of 20. The one mutant that now survives (the ring link's early
       start) was caught before only through the race, and fails the ring's unit bench. The drive
       demo fails as it must
   * - R-14
     - A write response that is not OKAY only counted in AXI_ERRORS, so a copy whose writes the memory
       refused was paired and decoded as if stored. With NUM_SLOTS 4, DIV_DELAY 1 and AUTO_DECODE 1,
       slot 2 holding a strong stale frame and every write of the next frame into slot 2 refused, the
       pair combined the stale frame with a weak good copy and decoded differently from the good copy
       alone. Firmware could not tell which slot was hit.
     - serious
     - A failed write response marks the slot of its frame, every decode takes a copy from a marked slot
       as erasures, FAILED_SLOTS (0x17) shows the marks, and a cut frame waits for its responses so that
       every response has one owner (interface, Failed writes; specification, DRAM traffic).
     - bench runs failed_writes and mark_clear, the ring run's register checks, the long-frame
       failed-writes scenario (``make -f tools/checks.mk check-long-frame-failed-writes``), the front
       end's unit tests write_error, write_error_both, write_error_alone and cut_error
     - passed on release 1.3's RTL; the bench runs, the ring run and the long-frame scenario fail on
       release 1.2's RTL (``runs/rtl_freeze.rst``, ``runs/long_frame.rst``)
   * - R-15
     - An AXI write offered in the clk_fec edges before the port's outputs fall after rst_fec_n can be
       taken by an interconnect that is not in reset, and its response then arrives after the reset. The
       block counts it, marks slot 0, and its count of outstanding writes wraps, which stops the
       receiver's writes until the next reset.
     - minor
     - The AXI outputs fall as rst_fec_n falls, so no request is offered at an edge where an
       interconnect on the same reset is out of reset. The interface says that no response to a
       request from before the reset may reach the block after it and that the outcome of one that
       does is not specified.
     - interface, Resets, bench run reset_fec_short
     - closed for an interconnect on the same reset; a response that an interconnect returns after
       the reset anyway is outside the interface and is not simulated
   * - DR-26
     - A copy with use 0 used to mean a slot already freed, and no decode ran with neither copy. With a
       marked complete copy, if the slots were freed by the use bits or the read-back never signalled
       its end, an automatic decode of a marked frame would hold its slot for ever and every later frame
       would be dropped.
     - serious
     - Not a fault of the RTL: the slots of an automatic entry are freed by its valid bits, and the
       read-back signals its end as soon as it reaches its run state with neither copy used. The unit
       notes now say so.
     - front end unit tests write_error_both and write_error_alone (one slot, D = 0: a marked frame is
       decoded as erasures, releases its slot, and the next frame is stored and decoded), the bench's
       failed_writes run (two marked copies, no read), the long-frame failed-writes scenario
     - passed: no frame dropped in the unit tests, 4,568 words of the all-erasure decode in the bench
   * - DR-27
     - A mark outlives a change of NUM_SLOTS. A slot that firmware then keeps above NUM_SLOTS for a
       replay stays marked until rst_fec_n, whatever firmware writes into it, so every replay from it
       decodes as erasures.
     - moderate
     - None in the RTL: the clearing rule is part of the interface as specified (a new frame in the slot,
       or the decoder's reset). The interface tells firmware to replay from a slot not marked since the
       last decoder reset; slot 7 never is.
     - interface, Failed writes
     - open as stated (README, Open items)
   * - DR-28
     - The cut on FEC_ENABLE low is taken in DECIDE from the setting as it stands. Once a cut waits for
       the pipeline and the AXI port, FEC_ENABLE can rise again during a long AXI stall, and the word
       taken while storing was disabled would be stored and the frame go on uncut.
     - moderate
     - The cut is held (``cut_held``) from the cycle it is seen until the frame closes.
     - front end unit test disable_wait
     - passed; the test fails with the held cut taken out
   * - DR-29
     - The plan named no gate enable or reset for the new flops. A mark_pending gated by a whole frame's
       close alone would let a cut frame's late response mark the next frame's slot.
     - minor
     - The slot state's gate already opens on every frame close and while mark_pending is set; the marks
       have their own gate (a frame start or a failed response) and the unit reset. The unit notes list
       both.
     - own gating check, both equivalence steps, the four-state reset check, the bench
     - passed with release 1.3's sign-off and own checks (``runs/release_1.3.rst``)
   * - DR-30
     - The cut on rst_dsp_n was not shown to take the same wait.
     - minor
     - None needed: every cut, the one after a DSP reset's flush included, is taken in DECIDE on the next
       word (its lost-data or frame-start tag), so it takes the same wait.
     - bench run reset_dsp, the front end's unit tests damaged and cut
     - passed
   * - DR-31
     - "The marks as they stand in the cycle in which it starts" did not settle a failed response in
       the decode's start cycle.
     - minor
     - The interface says that a mark set in that cycle does not apply to that decode; the RTL registers
       the use bits at the start.
     - interface, Failed writes
     - no run produces that exact cycle; the outcome rests on the RTL's registered use bits
   * - DR-32
     - The port table said any response but OKAY marks, the Failed writes section only SLVERR and DECERR.
     - minor
     - Both say every response other than OKAY, EXOKAY included.
     - bench run mark_clear (marks made with DECERR and with EXOKAY)
     - passed
   * - DR-33
     - A read of FAILED_SLOTS during the decoder's reload could not be decided: the rows spoke of no round
       trip while the link is down, but reload rounds refresh the copies.
     - minor
     - The interface gives either value during the reload and the cleared marks once FEC_OPEN reads 1.
     - bench run mark_clear (first-cycle reads after each reset)
     - passed; the first-cycle read after rst_fec_n accepts either value, as the interface allows
   * - DR-20
     - Gates copied at the clock-tree stage come after placement has buffered the enable and scan_en nets
       for one gate each. The path metrics' gate, copied 80 times, would leave an enable net of 80 GATE
       pins against a fanout limit of 8, and the enable paths untimed until after the tree. Repair does
       not copy the gate itself, since Liberty marks it dont_use and dont_touch.
     - serious
     - The placement stage copies the gates after the first global placement and before any repair.
     - ``flow/place.tcl``, sign-off's electrical and timing checks
     - passed on route-9: copies of 8 pins after the first placement, split again at 120 um after
       the timing-driven placement, then every gate through a buffer; no electrical, slack or clock
       failure in the whole sign-off run
   * - DR-21
     - An enable that covers only a register's main event loses its other loads, since the RTL keeps no
       hold branch. A status count cleared by a write in a cycle without an event would keep its value.
     - serious
     - Every enable is the OR of every condition under which its group may change, and each secondary
       condition has a directed unit test.
     - the gating unit tests and their fail demos, the top-level bench, both equivalence steps, the release 1.0 equivalence
     - passed: every unit test and fail demo, the bench's fourteen runs, both equivalence steps.
       The proof of the synthesized netlist against release 1.0's RTL fails (a listed miss): release
       1.0 loaded the FIFO's write word on every cycle, so the macros' data pins differ in cycles
       without an access, which the checker compares
   * - DR-22
     - scan_en is held constant by case analysis in every mode, so its distribution to about 6,500 SE
       and several hundred SCE pins, which must settle within three PLL periods after it falls, is timed
       by no mode.
     - moderate
     - ``scripts/scan_enable_delay.tcl`` times it on the routed design at the slow corner against 3 x
       8.398 ns less the setup.
     - own check on the routed design
     - passed on route-9: latest SCE pin at 6.86 ns against 25.19 ns; seen to fail at 1 ns
   * - DR-23
     - A receive-only window of exactly two symbols is half warm-up, since the ping-pong buffers put each
       symbol's FFT and estimator work into the next symbol's time, and flatters the ratio to release 1.0.
     - moderate
     - The run plays at least four symbols and measures over whole symbols from the end of the second.
     - ``make -f tools/checks.mk power-receive``
     - passed: the window starts after two symbols and covers two whole symbols
   * - DR-24
     - The plan's unit table did not add up to the functional flop count, which can move a unit across
       the 70% line, and a gate whose enable is nearly always high would count as gated.
     - minor
     - The count takes the functional flops from the routed netlist and lists the ungated ones by name;
       the record gives each unit's gated-off share of the workload's cycles.
     - ``scripts/gated_share.py``
     - passed: the count lists its 217 ungated flops by name; on the workload the gates pass 20.0%
       of the clock edges to their flops (``scripts/gate_activity.py``)
   * - DR-25
     - Removing the hold multiplexers and sharing tie cells shrinks the cell area by several percent, so
       the frozen die would fall well below 52% utilization.
     - minor
     - The die is derived again at 52% from the recovered design, keeping 2:1, the macro order, the pin
       order and the regions, and the north pins' pitch is recomputed.
     - own utilization check, the die-area goal
     - passed: 2,889.60 x 1,444.80 um, 52.11% on route-9, north pins 8.65 um apart
   * - DR-34
     - The Viterbi region between traceback and staging is 784 by 361 um (0.283 mm2), about half of the
       2:1 die's, so the decoder alone would fill it to 53% to 60% before the combiner, and the decoder
       front end, the unit with the most flops (1,726), had no region at all in the square's plan.
     - moderate
     - The plan extends the decoder side west of the east column over about 600 um, from the FIFO pair's
       top to the north band, as the Viterbi region did on the 2:1 die. The own utilization check
       judges that ground as its viterbi and deint_axi regions on the square.
     - own utilization check (regions at most 0.60), sign-off slack
     - passed on square-1: viterbi region (x 597 to 2,001 um) 0.541, deint_axi 0.482, every mode met
   * - DR-35
     - The plan's north band (122.4 um under the staging macro, "as on the 2:1 die") disagreed by one row
       with the 2:1 section's 118.6 um.
     - minor
     - Both sections give 122.4 um, measured from route-16's staging macro to the core's top row edge.
     - the floorplan stage's macro listing
     - passed: 122.40 um on route-16 and on square-1
   * - DR-36
     - The north pin pitch was derived from 1,966.16 um, the die less its margins, and called 12 Metal2
       tracks on both dies; it is 12 or 13 tracks on the square and 18 on the 2:1 die, and the west
       pins' 12 um is 28 or 29 Metal3 tracks.
     - minor
     - The plan gives the pitch from the die less its margins, as the pin script spreads them, and the
       track counts of both dies.
     - floorplan check (pin items), the routed DEF's pins
     - passed on square-1: north pins 5.76 to 6.24 um apart, every pin item passing
   * - DR-37
     - The plan put the 2:1 die's farthest sinks 2,450 um east of the controllers; its core is 2,820 um
       wide and both trees reach the whole north edge, so they lie about 2,780 um east.
     - minor
     - The plan gives about 2,950 um Manhattan on the square against about 3,490 um on the 2:1 die.
     - the clock tree stage's trunk report, own clock tree check
     - passed on square-1: trunks of 2,446 and 2,341 um against 2,870 and 2,913 um on route-16
   * - DR-38
     - The estimator was called centred between the west edge and the FIFO pair but stands 9.6 um west of
       that midpoint, staging was said to lie under the middle of the north edge, and the core area and
       several channel widths were rounded from other edges than the script's.
     - minor
     - The estimator is centred between the west edge and the FIFO pair's 20 um gap, staging lies under
       the east 40% of the north edge, and every figure is taken from the placed macros on the core of
       x 35.04 to 2,001.12 um and y 37.8 to 1,999.62 um.
     - the floorplan stage's macro listing
     - passed: the table's figures equal square-1's placed outlines
   * - DR-39
     - Both domains started: the FEC test drops its request at LEAVE and the DSP side's grant,
       seen through two synchronizers, is still high when a later FEC request rises, so a FEC test
       could leave WAIT on the old grant while a DSP test holds port A of the FIFO macros.
     - major
     - The lock is a four-phase handshake. The request rises only once the synchronized grant has been
       seen low, and a FEC test counts as granted only while the grant it sees and its own request
       are both high.
     - bench run mbist (both domains started together)
     - passed on fdd80c7's RTL in bench run mbist, in Verilator and the four-state simulator: both
       started together, the FEC test showed WAITING through the DSP test and left its wait after
       the DSP test's last busy poll. The handshake has no assertion of its own, so the run sees
       only its outcome
   * - DR-40
     - The grant flop sat behind the DSP controller's clock gate, which is closed while that test is
       IDLE, so the grant could never rise for a FEC test.
     - moderate
     - The lock's flops and synchronizers are a module of their own (``mbist_lock``) outside the
       controllers' gates.
     - bench run mbist, own gated-share count (lock flops listed as ungated)
     - passed in bench runs mbist and mbist_resets: the FEC test was granted with the DSP test idle,
       alone and after a DSP reset, and after a DSP test. The gated-share count is not part of
       this status
   * - DR-41
     - Opening the read data registers' gate groups on the capture signal also opened their flag and
       state registers, which then loaded during the test and left the unit in another state.
     - moderate
     - Each gate that the capture signal opens holds the read data register alone. The traceback's
       read word gets its own gate for this.
     - bench run mbist (decode after the test), unit benches
     - passed in bench run mbist: after both tests and new settings, the first 300 words of a decode
       and the first two stored rows match the model. The unit benches are not part of this
       status
   * - DR-42
     - rst_dsp_n in mid FEC test flushes the FIFO's crossing reset into port B's read data registers
       and compares, so the FEC test would fail a good part.
     - moderate
     - The read data registers and compares have no reset. The interface gives the outcome of each
       reset during the other domain's test.
     - bench run mbist_resets
     - passed in bench run mbist_resets: the FEC test ran through a 3 us rst_dsp_n to DONE with
       FAIL 0, 12,173 to 12,403 cycles by its polls
   * - DR-43
     - A poll right after a start read the copy of the previous test (DONE 1, FAIL 0) before the
       domain had answered, so the test program took a stale pass.
     - moderate
     - The ring node tracks each start until the second status round after it was sent, and the
       domain's register reads BUSY 1 and all else 0 meanwhile. The test program covers the DONE,
       REFUSED and reset outcomes.
     - bench runs mbist and mbist_resets (poll in the first rounds), ring unit bench
     - passed in bench runs mbist and mbist_resets: every poll within 320 ns of a start read BUSY
       alone, also after a DONE and after a REFUSED result, and no poll showed an earlier result.
       The ring unit bench passes on the new map, but its vectors send no start
   * - DR-44
     - Deriving the die from placed area ignores the clock trees and hold repair, which added about
       24,000 um2 between placement and routing on route-16, so the routed utilization could leave
       the band.
     - moderate
     - The die is derived from the synthesized area scaled by route-16's growth from synthesis to
       routing (1.38) and derived again from the first routed pass if it leaves the band.
     - own utilization check on both outlines
     - passed: synthesis 1,819,506 um2 gave 52.07% at n = 434 and 51.94% on the square at 613 steps;
       routed, route-22 stands at 52.25% and square-7 at 52.18% (own utilization check in make
       signoff and in the square's own checks at 84bb4aa)
   * - DR-45
     - A 64-word or 256-word macro compared above its depth reads the wrapped or undefined word and
       fails a good part.
     - minor
     - Capture and compare are split by depth like MEN, so a small macro is neither captured nor
       compared above its depth.
     - fault runs (estimates and traceback faults at the last word), bench run mbist
     - passed in bench run mbist: FAIL 0 in both domains, so no small macro failed above its depth.
       The fault runs pass on the RTL and the final netlist with faults at the estimates' last word
       (63) and the traceback's (255), each reported at its own port and address
   * - DR-46
     - The DSP side could grant while a soft-bit word was still on its way to the FIFO's write port,
       which the FEC test's read-side check does not see.
     - minor
     - The DSP chain counts as quiet only with the FIFO empty as seen from its write side.
     - bench run mbist (DSP start while symbols are in the chain)
     - passed in bench run mbist_resets: the FEC test started alone while symbol 0 was in the FFT
       showed WAITING, left its wait no earlier than the FFT could end and ended with FAIL 0. mbist
       shows the DSP test's own wait for the drain (26.7 us)
   * - DR-47
     - Port A's read data now ends in clk_dsp registers. With the macro's derated 7.21 ns that path
       leaves about 0.94 ns at slow, the least of the macro read paths.
     - minor
     - The 64 new flops must sit under the port A pins, and the layout reports the path's slack.
     - sign-off slack, the layout's route reports
     - passed: the new flops stand at the port A pins, and the path leaves +0.751 ns on route-22 and
       +0.729 ns on square-7 at slow (the flow's extraction with fill); sign-off's slack passes on
       route-22 with its worst data path elsewhere (+0.507 ns)
   * - DR-48
     - The lock's request and grant crossings were missing from the crossings table, so sign-off's
       crossing check would not know their scheme.
     - minor
     - Both are listed as two-flop synchronizers and take the bound of every crossing between the fast
       clocks.
     - sign-off crossing check, sign-off slack
     - passed on route-22: crossings 10 of 10 and slack 57 of 57 in the record run
   * - DR-49
     - Text contradicted itself: an own-reset row against the resets table, the estimator rule under
       outcomes left open, the FEC start in the cycle a decode enters the queue, DSP_ENABLE in the
       grant's cycle, the settings that a ring reset sends, a square text that named the wrong
       release, the FEC test's wait without a limit, and the four-state check's place.
     - minor
     - Each text gives one rule, the interface's table of cases states the order where it is free,
       and the four-state check is stated at the macros' pins.
     - own four-state reset check, bench run mbist_resets
     - passed on the RTL in the own four-state reset check, with the 11 BIST enables at the macros'
       pins low and known (netlist not yet run), and in bench run mbist_resets
