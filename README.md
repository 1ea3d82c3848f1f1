# Belturbet-BBRX

Belturbet-BBRX (`bbrx`) is the FM in-band on-channel layer-1 receive baseband of a car-radio SoC. It
turns 16-bit I/Q samples into soft bits through a symbol framer, a 2,048-point FFT and a channel
estimator, stores each frame and its diversity-delayed copy in SoC DRAM over a 64-bit AXI4 master, and
decodes them with a 64-state tail-biting Viterbi decoder onto a 32-bit stream. It is one flat block in
IHP SG13G2 with nine SRAMs, clocked at 119.07, 115 and 25 MHz. The block is flat, so there is no
hierarchy and no separate flat timing run.

<img src="runs/bbrx_routed.png" width="480" alt="routed bbrx">

The picture is route-22, release 1.5's 2:1 layout on its 52% outline with its metal fill (the blue
ground), drawn by `make picture-routed` with each SRAM labelled by its role. `runs/bbrx_placed.png` shows the
placed design with the cells coloured by unit. The square derivative's routed layout, square-10, is
[runs/bbrx_square_routed.png](runs/bbrx_square_routed.png) (`make OUTLINE=square picture-routed`).

**Release 1.5 is signed off on both outlines: the 2:1 block at commit 84bb4aa, the square derivative
at 7403609.** It adds an at-speed self-test of the nine SRAMs, started and read over the register ring with no new
port: one controller in each fast domain runs March C- on a solid and a checkerboard background with a
write-mask element through the macros' BIST pins at the functional clock, and MBIST_START, MBIST_DSP and
MBIST_FEC (0x0C to 0x0E) start it and give busy, done, a fail bit for every memory port and the first
failing element, port and address. ID reads 0x0BB50002. The plan is in the specification (Memory
self-test), the registers, the test program and every case where requests meet in the interface, its
review's findings DR-39 to DR-49 in `doc/design_review.rst`, the change in `runs/rtl_freeze.rst`, and
the layout, the runs and the figures in `runs/release_1.5.rst`.

- The 2:1 block is route-22 on a die re-derived at 52% (2,916.48 x 1,458.24 um). From a clean checkout
  of 84bb4aa, `make signoff` (with `SIGNOFF_ARGS="--record -j 8"` and the thread counts of
  `runs/release_1.5.rst`) builds it and its whole sign-off ends in SIGNOFF PASS (28 passed). Every own
  check passed there except the self-test power, whose runs compiled the fault testbench, since two
  make includes used one variable name; with that fixed (15e4122) it passes on the same build. At
  9030828, in the checkout of that record run, route-22 rebuilt byte for byte and `make checks` passed
  every own check, the self-test cases and the unit-bench mutants added since included.
  The release run (`signoff run signoff/bbrx.toml --release -j 9`) on the same build ends
  in SIGNOFF PASS (29 passed, record 16 of 16). Every later commit rebuilds its final DEF byte for
  byte (sha256 297b8f5c), and the kit's extra DRC rules pass on its GDS.
- The square derivative is square-10 on a die re-derived at 52% (2,059.68 um a side). From a clean
  checkout of 7403609, `make OUTLINE=square signoff` (with `SIGNOFF_ARGS="--record -j 12"`) builds it
  and its whole sign-off ends in SIGNOFF PASS (28 passed) with every own check passing; its release
  run on the same build at b4df1f2 ends in SIGNOFF PASS (29 passed, record 16 of 16), and the kit's
  extra DRC rules pass on its GDS. Two flow changes for the square came first: the final stage repairs slew once more after its hold repairs (square-8 failed
  sign-off's electrical check on one SRAM pin's slew), and the square's Metal2 fill stands closer to
  the wires (square-9 failed the kit's 800 um Metal2 density window, 24.4% against 25%).
- The self-test passes on all nine SRAMs in the bench runs mbist and mbist_resets on the RTL and on both
  netlists (sign-off's gatesim), and each of 77 fault runs, one fault in one macro's model at a time,
  reports exactly its memory, port, element and address, on the RTL and on each final netlist.

Timing with the fill stays the one item in `signoff/pending`, tried again on route-22 and square-10:
sign-off's extraction still leaves the fill out, and the flow's route reports with fill stand in for it.

Release 1.4 stays signed off at commit dcd0e7a (route-16 and square-1, `runs/derivative_square.rst`),
release 1.3 at 8366b45 (`runs/release_1.3.rst`), the last change of function before the self-test:
a refused DRAM write marks its frame's slot, a marked copy is decoded as erasures, and the register
FAILED_SLOTS (0x17) shows the marks (R-14). Release 1.2 stays signed off at f7f1897
(`runs/release_1.2.rst`), release 1.1 at 7dba369 (`runs/release_1.1.rst`) and release 1.0 at 8709867
(`runs/release_1.0.rst`). Each builds from its own commit.

## Targets and results: the 2:1 block

Every figure comes from route-22, built by `make signoff` from a clean checkout of 84bb4aa. "Record
run" figures are from its whole sign-off run with `--record`, "release run" ones from the release run
on the same build, the others from its own checks (`runs/release_1.5.rst`, which gives release 1.4's
figures beside them). Sign-off groups are named as its log prints them.

| target | limit | measured | run (record) |
|---|---|---|---|
| setup, every mode at slow, typical and fast | no failing endpoint | slack 57 of 57, corners 15 of 15; worst +0.422 ns (recovery of rst_fec_n at the path metrics' resets, shift and capture, slow), data paths +0.507 ns (clk_dsp, func and capture, slow, SRAM read data into the FFT), without fill | record run |
| hold, every mode at slow, typical and fast | no failing endpoint | worst +0.082 ns (shift, fast, the ring's transfer index into a settings gate), without fill | record run |
| setup and hold with the metal fill | no failing endpoint | worst setup +0.260 ns (func and capture, clk_dsp), hold +0.090 ns (capture, clk_fec), every mode at slow and fast | the flow's route reports on the router's extraction (open in `signoff/pending` as a sign-off item) |
| clock skew, controller and gates included, slow | at most 0.35 ns (limit 0.6) | clk_dsp 0.267 ns, clk_fec 0.215 ns (release 1.4: 0.255, 0.317) | own checks |
| clock skew, fast | 0.6 ns | clk_dsp 0.123 ns, clk_fec 0.105 ns | own checks |
| insertion delay, controller and gates included, slow / fast | 2.7 ns, and no more than release 1.1's 2.411 / 0.993 (clk_dsp) and 2.451 / 1.010 ns (clk_fec) | clk_dsp 2.357 / 0.977 ns, clk_fec 2.135 / 0.894 ns, with fill | own checks |
| SRAM clock pins, BIST clock pins included | each BIST clock pin on its port's leaf net | clk_dsp 14, clk_fec 8, every pair on one net | own clock check |
| die area | at most 4,283,000 um2 | 4,252,928 um2 (2,916.48 x 1,458.24 um), goals 2 of 2 pass | record run |
| utilization, routed, cells without fill and SRAMs over the core | 52% +/- 0.5 points | 52.25%, densest region 0.556 | own checks |
| layer density after fill | the kit's density rules | Activ 36.33%, Metal1 to Metal5 38.68 to 44.80%, TopMetal1 31.30%, TopMetal2 36.79%; drc 3 of 3 pass with the density deck | record run |
| DRC with the kit's extra rules | clean, no waiver | drc 3 of 3 pass (5,477 s) | `signoff/bbrx_extra_drc.toml` on route-22's GDS, built at 8f431b1 from the same DEF |
| functional flops behind a functional clock gate | at least 70%, in every unit | 96.7% (6,671 of 6,900), lowest unit 81.7% (FIFO), self-test 97.1% | own checks |
| power, workload activity, typical | at most 63 mW | 44.17 mW by sign-off, 54.00 mW with the SRAMs' accesses counted | record run, `scripts/macro_access_power.py` |
| power, receive only, real sample rate, typical | at most half of release 1.0's 48.66 mW | 14.66 mW (release 1.4: 13.01 mW) | own checks |
| power during the memory self-test, typical | derived, no limit | 86.83 mW for both tests at once, a bound (DSP test 64.15 mW + FEC test 37.34 mW - idle 14.66 mW), SRAMs 66.38 mW; IR drop derived from sign-off's in proportion to power: VDD 0.152%, VSS 0.106% | own checks (`power-mbist`) |
| static IR drop, each rail | 3% | VDD 0.078%, VSS 0.054% | record run |
| signals on Metal1 to Metal5 | no signal above Metal5 | routing 6 of 6 pass | record run |
| scan chains | at most 12 of at most 700 flops, one domain each | 12 chains of 523 to 591 flops, one domain each | placement log, own scan shift check |
| scan_en to every scan flop and gate | within 3 clk_dsp periods (25.19 ns) | latest pin 6.36 ns, slow corner | own checks |
| `frame_decode_cycles`, one P1 frame with both copies | at most 459,999 clk_fec cycles (4 ms) | 390,338 (3.39 ms) | workload run, record run |
| cells | about 31,000 planned, 62,000 in the limits | 37,228 synthesized, 48,548 routed | record run |
| tie cells | at most 8 loads within 35 um | 1,435 ties, longest 31.4 um | final stage's check |
| DRC, main rules | clean, no waiver | drc 3 of 3 pass | record run |
| router and antenna violations | none | 0 and 0 | record run |
| LVS | clean | 13 of 13 pass, SRAMs as black boxes | record run |
| electrical (slew, capacitance, fanout, port buffers) | clean | 28 of 28 pass | record run |
| clocks (propagated, sharp edges, ports near mean arrival) | clean | 27 of 27 pass | record run |
| final netlist against RTL | equivalent | rtl 7 of 7 pass, nothing listed as retimed | record run |
| final netlist against synthesized, placed netlist against RTL | equivalent | equiv 6 of 6 pass, with scan_en = 0; CI proves it in two steps | record run, CI |
| testbench on the netlists | every run passes | gatesim 24 of 24 pass, twelve runs on both netlists | record run |
| coverage, lines / branches | 90% | 97.1% / 95.2% | record run |
| mutants caught, all modules / control logic | 85% / 70% | 27 of 30 (90%, one proved equivalent, one set aside) / 16 of 20 (80%, four proved equivalent) | record run |
| memory self-test, all nine SRAMs | passes through the ring in both domains | mbist and mbist_resets pass on the RTL and both netlists; 77 fault runs each report exactly their memory, port, element and address on the RTL and the final netlist | record run (bench, gatesim), own checks (`mbist-faults`, `mbist-faults-netlist`) |
| controllers, scan shift, four-state reset | two pulses on the selected controller, every chain shifts, no control output unknown, every BIST enable low and known | pass on the final netlist | own checks |
| long top-level run, complete frames of both copies | automatic decodes equal the model | pass, 1,588 symbols | own checks (`long_frame.rst`) |
| failed DRAM writes (R-14): a refused copy decoded as erasures | the failing case decodes as the good copy alone | pass: bench runs failed_writes and mark_clear, long run of six frames with refused writes | record run, own checks |

## Square derivative

The same block on a square die of 2,059.68 um a side, square-10, built by `make OUTLINE=square signoff`
from a clean checkout of 7403609 with the 2:1 block's synthesis (built in the same checkout). Its
limits are the 2:1 block's, and every row of the table above that this one leaves out has the same
result on both (the bench, coverage, mutants, equivalence, the netlist simulations, the synthesized
cells and the frame cycles) or is given in `runs/release_1.5.rst`. The picture is
[runs/bbrx_square_routed.png](runs/bbrx_square_routed.png).

| target | limit | measured on square-10 | run |
|---|---|---|---|
| setup, every mode at slow, typical and fast | no failing endpoint | slack 57 of 57, corners 15 of 15; worst +0.599 ns (func and capture, slow), without fill | record run |
| hold, every mode at slow, typical and fast | no failing endpoint | worst +0.099 ns (shift, fast), without fill | record run |
| setup and hold with the metal fill | no failing endpoint | +0.289 ns (func and capture, clk_dsp) / +0.002 ns (shift, scan_clk, fast), every mode at slow and fast | the flow's route reports (`fill_timing` in `signoff/pending`) |
| clock skew, slow / fast | at most 0.35 ns / 0.6 ns | clk_dsp 0.285 / 0.129 ns, clk_fec 0.200 / 0.100 ns | own clock check on the hand-off SPEF with fill |
| insertion delay, slow / fast | 2.7 ns | clk_dsp 2.277 / 0.942 ns, clk_fec 2.026 / 0.845 ns | own clock check |
| SRAM clock pins, BIST clock pins included | each BIST clock pin on its port's leaf net | clk_dsp 14, clk_fec 8, every pair on one net | own clock check |
| die area | at most 4,283,000 um2 | 4,242,282 um2 (2,059.68 um a side), goals 2 of 2 pass | record run |
| utilization, routed | 52% +/- 0.5 points | 52.21%, densest region 0.542; the strip east of the symbol buffers 0.000 and the north-west 0.015 | own utilization check |
| layer density after fill | the kit's density rules | Activ 35.71%, Metal1 to Metal5 39.03 to 45.17%, TopMetal1 31.86%, TopMetal2 36.75%, every 800 um Metal2 window at least 25%; drc 3 of 3 pass | record run |
| DRC, extra rules | clean, no waiver | drc 3 of 3 pass (8,826 s) | `signoff/bbrx_extra_drc.toml -D variant=-square` on the record build's GDS |
| power, workload activity, typical | at most 63 mW | 43.59 mW by sign-off | record run |
| static IR drop, each rail | 3% | VDD 0.059%, VSS 0.056% | record run |
| electrical, clocks, LVS, routing, antenna | clean | 28 of 28, 27 of 27, 13 of 13, 6 of 6 (0 router violations), 1 of 1 | record run |
| scan chains | 12 of at most 700, one domain each | 12 chains of 523 to 591 flops | placement log, own scan shift check |
| cells, routed | as for the 2:1 block | 48,554 | record run (placement) |
| own checks | as for the 2:1 block | every one passes in `make OUTLINE=square signoff` at 7403609: controllers, four-state reset, scan shift, utilization, clock trees, both long runs, gated share 96.7% (lowest unit 81.7%, FIFO), scan_en 7.45 ns, receive-only power 13.25 mW, self-test power 85.30 mW (derived IR drop VDD 0.116%, VSS 0.110%), 77 fault runs on the RTL and the final netlist, the self-test cases and the unit-bench mutants | own checks |

## Closed and open

Closed:

- the specification with the clock gating plan and its review, the interface with the complete register
  map and the failed-write rule with every meeting case, the integration notes with the exception
  table, the fill and the frozen pin order, the hand-off views with the filled GDS, and the design review
  with every finding covered by a named run or check (`doc/`)
- the bit-exact Python model of every unit (`model/`) and the RTL of every unit with all nine SRAMs at
  full size and `ACS_UNITS` = 32 (`rtl/`), changed in release 1.3 for R-14 alone and in release 1.5 for
  the memory self-test (`runs/rtl_freeze.rst`)
- failed DRAM writes (R-14): the slot of a refused write is marked, every decode reads a marked copy as
  erasures, FAILED_SLOTS shows the marks; the failing case fails on release 1.2's RTL and passes on
  release 1.3's in the bench and in a long run of complete frames; the change review's findings DR-26
  to DR-33 each have a test or an interface rule
- clock gating at the leaves: 161 functional gates in the netlist (the self-test's among them), copied by
  placement to at most 8 clock pins each and split where their pins straddle an SRAM, every unit's gates
  with unit tests that fail on a wrong enable (`doc/units/`)
- metal fill on Metal1 to TopMetal2 in the final database and Activ fill in the GDS, kept off the SRAMs
  and the clock wires, passing the kit's density rules in sign-off and its extra rules in their own run
- the gate stage balanced across each fast tree: slow skew 0.267 and 0.215 ns on route-22 with
  insertion below release 1.1's at both corners
- route-16 (releases 1.3 and 1.4), whose whole sign-off ended in SIGNOFF PASS with every own check
  passing, and its release runs
- the outline as a parameter of the flow (`OUTLINE=wide`, the default, or `square`), with one set of
  stage scripts: the 2:1 block's final DEF rebuilt byte for byte, the own floorplan, utilization and
  clock checks taking the outline's figures from the same parameter, each with a fail demo that judges a
  layout as the other outline, and CI placing and checking the square's floorplan
- the square derivative square-1: its plan in the specification and its review (DR-34 to DR-38, each
  fixed in the plan), its whole sign-off with `--record` and its release run in SIGNOFF PASS, the extra
  DRC rules on its GDS, every own check passing (release 1.4)
- the memory self-test (release 1.5): its plan, registers, test program and meeting cases reviewed
  before the RTL (DR-39 to DR-49, each fixed in the plan and covered by a run), the RTL with no new port
  and `ACS_UNITS` 32, the bench runs mbist and mbist_resets on the RTL and both netlists, 77 fault runs
  on the RTL and the final netlist, four hand-made mutants of its compare, address order, background
  and mask check each failing a fault run, its new modules' mutants in sign-off's draw caught or
  proved equivalent, its power and the IR margin derived from it, the BIST clock pins on their ports'
  leaf nets, and the integration notes' test program
- route-22 on the re-derived 2:1 die, whose whole sign-off with `--record` ends in SIGNOFF PASS with
  every own check passing, with clk_dsp's insertion back under release 1.1's after the tree stage's
  change, and the kit's extra DRC rules passing on its GDS
- square-10 on the re-derived square die, whose whole sign-off with `--record` from a clean checkout
  ends in SIGNOFF PASS, after the final stage's second slew repair and the square's Metal2 fill rules
- the self-test's cases of the interface that the bench leaves out, its test length counted at the
  BIST enables (12,294 cycles to DONE, as specified) and an assertion on the FIFO lock's handshake, in
  an own testbench on the RTL (`make -f tools/checks.mk mbist-cases`), each with a fail demo
- every unit testbench, fail demo and unit synthesis target run again on release 1.5's RTL, after
  their file lists and testbenches were brought up to the self-test's ports, and the four sign-off
  survivors that unit benches catch caught again there (`unit-mutants`)
- the findings R-7 to R-14, DR-20 to DR-26, DR-28 to DR-30 and DR-32 to DR-49 of the design review

Open:

- Square-10's hold on the router's extraction with fill is +0.002 ns (shift, scan_clk, fast), the
  thinnest margin of this release, and its Activ density 35.71% against the kit's 35% minimum.
  Sign-off's hold without fill is +0.099 ns.
- Three record runs of the square failed before square-10's. Square-7's failed sign-off's electrical
  check on a clk_dsp trunk repeater driving 13 taps (limit 8), square-8's on one SRAM data pin's slew (0.624 ns against
  0.595 ns), and square-9's on the kit's Metal2 density in two 800 um windows (24.4% against 25%).
  Each was fixed in the flow for the square, with route-22 rebuilt byte for byte each time
  (`runs/release_1.5.rst`). The flow's route reports still print no slew, capacitance or fanout; the
  final stage's log lists what is left over its limits.
- CI took 20 minutes 27 seconds at 29cbba4, beside the 2:1 block's own checks, just over the 20
  minutes aimed at; it passed.
- Sign-off's extraction leaves out the metal fill: the filled and the unfilled DEF give it the same
  parasitics, so its slack is that without fill. Tried again with sign-off 1.6d on release 1.3's first
  layout and on square-1 (423.158 pF of wire at slow either way), with the same result. The item stands
  in `signoff/pending` with a reason that starts with 'tool:'. The flow's route reports, on the router's
  extraction, which does see the fill, stand in for it: worst setup +0.260 ns and hold +0.090 ns on
  route-22, +0.289 ns and +0.002 ns on square-10, in every mode at slow and fast.
  On route-22 sign-off's parasitics check read 492.272 pF of wire at slow both on the final DEF and
  on a copy without its fill section, and on square-10 519.408 pF with the same slow SPEF either way
  (sign-off 1.6d).
- Release 1.4's first square record run failed sign-off's gatesim by time-out: two seeds of
  failed_writes on the final netlist, which need about 1,040 s of CPU time against the 20-minute time-out, ran out of it
  beside other runs. Sign-off's time-outs are now doubled (`patience = 2`) for both outlines, and the
  second run is the record. The 2:1 block's release 1.3 runs passed that check with 17 to 19 minutes of
  wall time. The own receive-only power run, 4 minutes alone, came within a minute of its 30-minute
  time-out on a loaded machine.
- The self-test's weaknesses: faults between the two ports of a FIFO macro in one cycle, data
  retention and the macros' internal BIST multiplexers are not tested by design (specification,
  Faults detected). The own cases testbench runs on the RTL only, its lock assertion reads the lock's
  internal request flop by name, and two meetings of the interface's table (DSP_ENABLE in the cycle of
  the grant, a FEC start in the cycle in which a decode enters the queue) could not be forced to the
  cycle: the ring delivers one register a round, so they were run 9 to 18 cycles away. Not run: a
  start meeting an automatic pair as it enters the queue, FEC_ENABLE set while a FEC test waits, and
  the FIFO's pointers read after a test. Decodes after a test are checked on their first 300 words in
  that testbench. The fault runs use one aggressor and victim a fault and macro, clear the array
  before each case, and place no fault in the self-test's own logic, which only the mutants reach.
- The unit benches leave the self-test's new unit outputs unconnected and do not check them, and no
  unit test covers the BIST capture terms added to the gate enables. Several unit fail demos accept
  any failure rather than the one they aim at (`doc/verification.rst`, Release 1.5's RTL).
- The self-test's power is measured one domain at a time, since the FIFO lock never lets both run,
  and the figure for both is a bound (the two windows less the idle block). The IR margin at that power
  is derived from sign-off's drop in proportion to power, not analysed.
- On the square, the strip east of the symbol buffers and the north-west corner took almost no cells
  (densities 0.000 and 0.015 on square-10), so the core is larger than the cells need; the
  specification holds the outline at the 2:1 die's utilization. The plan's IR estimate for a grid fed from its ring alone is not
  tested by sign-off, which feeds it from every TopMetal2 pin shape.
- A mark outlives a change of NUM_SLOTS, so a slot that firmware keeps above NUM_SLOTS for replays stays
  marked until the decoder's reset, whatever is written into it (DR-27). The interface tells firmware to
  replay from a slot not marked since that reset; slot 7 never is.
- A write response that arrives after rst_fec_n for a write from before it is outside the interface
  (the interconnect takes the same reset). The block would count it, mark slot 0 and stop its own writes
  until the next reset (R-15); no run passes through it.
- No run produces a failed response in the exact cycle in which a decode of that slot starts (DR-31);
  the outcome rests on the registered use bits. The first-cycle read of FAILED_SLOTS after rst_fec_n
  accepts either value, as the interface allows during the reload.
- The global route's gate passes an edge over the capacity booked for the detailed router when the
  router still has free tracks on it: route-22 has one such edge and square-10 three, and the detailed
  router closed every net there.
- Sign-off's power figure takes each SRAM's access energy from the product of pin duties, which
  understates the SRAMs whose read enable rises only with the memory enable: counted from the reads and
  writes, the workload takes 54.00 mW on route-22, which the targets table gives beside sign-off's
  figure.
- The proof of the synthesized netlist against release 1.0's RTL (`make equivalence-release`) fails:
  release 1.0 loaded the FIFO's write word and other SRAM-side registers on every cycle, so the macros'
  pins differ in cycles without an access. The function rests on the bench, the unit tests and the two
  equivalence steps against the current RTL.
- Seven mutants of sign-off's draw survive the bench (27 of 30 and 16 of 20 caught, both above their
  bars), release 1.4's seven at their new line numbers: `frame_slots.sv:154` forces the "present" flag
  of a finishing frame in a branch whose readers also need the finish itself, so no output can change,
  and sign-off did not prove it equivalent. `axi_master.sv:293` and `frame_slots.sv:167` change no
  output either. The ring link's early start (`cfg_tx.sv:104`), the framer's (`framer.sv:183`) and the
  Viterbi decoder's (`viterbi_traceback.sv:145`) gating mutants and the estimator's packer mutant
  (`chest_packer.sv:58`) fail their unit benches on release 1.5's RTL (`unit-mutants`, among the own
  checks); sign-off, which runs only the bench, still counts them as survivors. The five mutants that the draw took from the
  self-test's logic were caught by mbist_resets or proved equivalent.
- The bench's twelve runs take 159 s in sign-off's bench check against the 40 s that it advises, so
  its gate-level and mutant checks take over an hour each; the failed_writes run needs two whole
  decodes, and mbist one shortened decode.
- Every clock gate still opens during its domain's reset. No run needs it, and it stays because taking
  it out is an RTL change that no release has needed (specification, Clock gating).
- Sign-off's rtl check leaves compare points in the estimator's multipliers to random runs, and its
  crossings check takes the resets in capture and the controller select with their reasons, not
  verified.
- Pairing at diversity delays 2 and 3 and frames cut by lost data rest on the decoder front end's unit
  testbench.
- The GDS carries its write date, so two builds of one commit differ in the GDS header alone.
- The estimator takes each reference's polarity from its first symbol after reset, so firmware must reset
  the DSP domain on a known-good symbol (`doc/integration.rst`).

## Test

```
make test
```

CI runs it through `.ci/run` (20 minutes 27 seconds from a fresh clone with an empty HOME at 29cbba4,
beside the 2:1 block's own checks; 27 minutes 45 seconds at 6f42dc6 beside a record run; the later
commits change only documents): the sign-off's lock, design, bench, coverage and mutant checks, the
flow through placement with its timing in every mode, the floorplan check, the equivalence of the placed
netlist with the RTL (in two steps through the synthesized netlist, `runs/equivalence.rst`), the early
sign-off run on the placed DEF, and then the square derivative's floorplan and placement with its timing
in every mode and its floorplan check (`make test-square`).

```
make signoff
```

builds every stage from a clean checkout to the GDS and the views, runs the whole sign-off in all three
modes at the slow, typical and fast corners and then the own checks (`doc/own_checks.rst`): the
controllers, scan shift, four-state reset, utilization, clock trees, the two long top-level runs, the gated
share, the scan_en distribution, the receive-only and self-test power, the self-test's fault runs and
its cases testbench, and the unit-bench mutants. It runs outside CI. The layout repeats exactly at a fixed thread count: release 1.5's 2:1 block was built
with

```
make CPUS=0-3,12-14 THREADS=7 ROUTE_CPUS=0-3,12-14 ROUTE_THREADS=7 signoff SIGNOFF_ARGS="--record -j 8"
```

and the square with `OUTLINE=square CPUS=8-11 THREADS=4 ROUTE_CPUS=8-11 ROUTE_THREADS=4`. From an empty
build folder at 84bb4aa the 2:1 block's layout took 6 minutes to the GDS and its sign-off 91, beside the square's
layout and own checks, a CI run and the extra DRC runs; the gate-level runs and the mutants take most
of it. Its release run took 98 minutes beside the square's own checks and the extra DRC runs.

```
make OUTLINE=square signoff
```

does the same for the square derivative in `build/bbrx-square`, with the 2:1 build's synthesis, and
judges it as `bbrx-square` (`signoff run signoff/bbrx.toml -D variant=-square`). Square-10 was built
that way from an empty build folder at 7403609, after `make CPUS=0-3,12-14 THREADS=7 synth`; its
sign-off took 58 minutes beside the extra DRC runs.

The kit's extra DRC rules run apart from them, for one and a half hours or more each (add
`-D variant=-square` for the square):

```
signoff run signoff/bbrx_extra_drc.toml --only drc --out build/so_extra_drc
```

## Tools

- `signoff`, the installed sign-off command, configured in `signoff/` (read `signoff help`).
- The open tools: OpenROAD and OpenSTA for the pictures, the own clock, utilization, scan_en and power
  checks, KLayout for the GDS merge, Yosys for the own checks' cell models, Verilator, and Python 3 with
  NumPy for the models and scripts.
- Synthesis, place and route, simulation and equivalence checking use the tools that
  [tools/README.rst](tools/README.rst) names, with their versions and the step that each one runs.

## Repository

| path | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `bbrx.sv`, generated ROM tables in `rtl/gen/` |
| `model/` | bit-exact Python model of every unit and of the chain |
| `tb/` | top-level testbench and its DRAM, stream, sample and ring models |
| `tests/` | cases written by `scripts/gen_cases.py`, unit testbenches, own-check testbenches |
| `constraints/` | SDC of the three modes, by clock and interface |
| `flow/` | the layout's stages and settings, each outline's die and macro arrangement (`outline_*.tcl`), the pin order |
| `scripts/` | pin order generator, floorplan, utilization, clock, scan, gating, tie and power checks, GDS merge |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration and limits |
| `runs/` | the runs table, a record of each run that decided something, layout pictures |
| `doc/` | specification, interface, integration notes, design review, verification, own checks, unit notes |
| `design.json`, `.ci/run` | the design's description for sign-off, the CI entry |
