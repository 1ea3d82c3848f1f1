# Belturbet-BBRX

Belturbet-BBRX (`bbrx`) is the FM in-band on-channel layer-1 receive baseband of a car-radio SoC. It
turns 16-bit I/Q samples into soft bits through a symbol framer, a 2,048-point FFT and a channel
estimator, stores each frame and its diversity-delayed copy in SoC DRAM over a 64-bit AXI4 master, and
decodes them with a 64-state tail-biting Viterbi decoder onto a 32-bit stream. It is one flat block in
IHP SG13G2 with nine SRAMs, clocked at 119.07, 115 and 25 MHz. The block is flat, so there is no
hierarchy and no separate flat timing run.

<img src="runs/bbrx_routed.png" width="480" alt="routed bbrx">

The picture is route-24, release 1.7's 2:1 layout on its 52% outline with its metal fill (the blue
ground), drawn by `make picture-routed` with each SRAM labelled by its role. `runs/bbrx_placed.png` shows the
placed design with the cells coloured by unit. The square derivative's routed layout, square-12, is
[runs/bbrx_square_routed.png](runs/bbrx_square_routed.png) (`make OUTLINE=square picture-routed`).

**Release 1.7 is signed off on the 2:1 block and the square derivative at commit dc7bee1.** It mends one defect of
release 1.6's RTL: a FEC_ENABLE fall that came and went while the deinterleaver waited with its writes
held back, or while it gave a new frame its slot, was lost, and the frame went on uncut. The fall is now
kept in every state of the deinterleaver's word state machine until the frame closes (d8dc87b), and
the bench test fec_enable_hold fails on release 1.6's RTL and passes on release 1.7's. ID still reads
0x0BB50002, since the register map is unchanged. The layouts needed three changes to the clock trunks
(taps joined by least wire, four repeater stages, a repeater copied where it would drive more than 8
loads), which also bring clk_dsp's insertion under release 1.1's and route-24's utilization into its
band. The change, its runs and the layouts' figures are in `runs/release_1.7.rst`.

- The 2:1 block is route-24 on release 1.5's die (2,916.48 x 1,458.24 um). `make signoff` at dc7bee1,
  in the working checkout with every file committed (with `SIGNOFF_ARGS="--record -j 8"` and the thread
  counts below), built it and its whole sign-off ended in SIGNOFF PASS (29 passed). Every own check passed in the same make call (make status 0). Its
  final DEF has sha256 79d99af1, and the kit's extra DRC rules pass on its GDS (drc 3 of 3).
- The square derivative is square-12 on release 1.5's square die (2,059.68 um a side). `make
  OUTLINE=square signoff` (with `SIGNOFF_ARGS="--record -j 8"`) in a clean checkout of dc7bee1 built it
  and its whole sign-off ended in SIGNOFF PASS (28 passed). Every own check passed in the same make call (make status 0). The kit's extra
  DRC rules pass on its GDS.
- Both layouts are new runs of the flow from the RTL, with no ECO, metal patch or hand edit, so no such
  script stays in the tree for them. The first record try of the 2:1 block, with four trunk stages,
  failed sign-off's fanout check on one trunk repeater (9 loads against 8), which the copied repeater
  mends (47a9b4e).

Timing with the fill stays the one item in `signoff/pending`, tried again on route-24 and square-12:
sign-off's extraction still leaves the fill out, and the flow's route reports with fill stand in for it.

Release 1.6 stays signed off at commits 617ca3b (route-23) and dab32d0 (square-11), release 1.5 at
84bb4aa (route-22) and 7403609 (square-10), release 1.4 at
dcd0e7a (route-16 and square-1, `runs/derivative_square.rst`), release 1.3 at 8366b45
(`runs/release_1.3.rst`), the failed-write rule (R-14), release 1.2 at f7f1897
(`runs/release_1.2.rst`), release 1.1 at 7dba369 (`runs/release_1.1.rst`) and release 1.0 at 8709867
(`runs/release_1.0.rst`). Each builds from its own commit.

## Targets and results: the 2:1 block

Every figure comes from route-24, built by `make signoff` at dc7bee1. "Record run" figures are from its
whole sign-off run with `--record`, the others from its own checks, which ran after it in the same
make call (`runs/release_1.7.rst`, which gives release 1.6's figures beside them). Sign-off groups are
named as its log prints them.

| target | limit | measured | run (record) |
|---|---|---|---|
| setup, every mode at slow, typical and fast | no failing endpoint | slack 57 of 57, corners 15 of 15; worst +0.741 ns (func and capture, slow, a symbol buffer's read data), without fill | record run |
| hold, every mode at slow, typical and fast | no failing endpoint | worst +0.093 ns (every mode, fast, between two registers of the estimator's buffer), without fill | record run |
| setup and hold with the metal fill | no failing endpoint | worst setup +0.440 ns (func and capture, clk_dsp, slow), hold +0.013 ns (shift, fast, m_axi_araddr[13] against its port budget; +0.012 ns with the fill removed, +0.151 ns in sign-off), every mode at slow and fast | the flow's route reports on the router's extraction (open in `signoff/pending` as a sign-off item) |
| clock skew, controller and gates included, slow | at most 0.35 ns (limit 0.6) | clk_dsp 0.240 ns, clk_fec 0.221 ns | own checks |
| clock skew, fast | 0.6 ns | clk_dsp 0.117 ns, clk_fec 0.099 ns | own checks |
| insertion delay, controller and gates included, slow / fast | 2.7 ns, and no more than release 1.1's 2.411 / 0.993 (clk_dsp) and 2.451 / 1.010 ns (clk_fec) | clk_dsp 2.243 / 0.934 ns, clk_fec 2.143 / 0.888 ns | own checks |
| SRAM clock pins, BIST clock pins included | each BIST clock pin on its port's leaf net | clk_dsp 14, clk_fec 8, every pair on one net | own clock check |
| die area | at most 4,283,000 um2 | 4,252,928 um2 (2,916.48 x 1,458.24 um), goals 2 of 2 pass | record run |
| utilization, routed, cells without fill and SRAMs over the core | 52% +/- 0.5 points | 52.27%, every region at most 0.60 | own checks |
| layer density after fill | the kit's density rules | Activ 36.29%, Metal1 to Metal5 38.36 to 44.60%, TopMetal1 31.05%, TopMetal2 36.79%; drc 3 of 3 pass with the density deck | record run |
| DRC with the kit's extra rules | clean, no waiver | drc 3 of 3 pass (2,413 s) | `signoff/bbrx_extra_drc.toml` on route-24's GDS |
| functional flops behind a functional clock gate | at least 70%, in every unit | 96.7% (6,671 of 6,898), lowest unit 81.7% (FIFO), self-test 97.1% | own checks |
| power, workload activity, typical | at most 63 mW | 44.36 mW by sign-off | record run |
| power, receive only, real sample rate, typical | at most half of release 1.0's 48.66 mW | 14.66 mW | own checks |
| power during the memory self-test, typical | derived, no limit | 86.80 mW for both tests at once, a bound (DSP test 64.09 mW + FEC test 37.35 mW - idle 14.66 mW), SRAMs 66.38 mW; IR drop derived from sign-off's in proportion to power: VDD 0.153%, VSS 0.107% | own checks (`power-mbist`) |
| static IR drop, each rail | 3% | VDD 0.078%, VSS 0.054% | record run |
| signals on Metal1 to Metal5 | no signal above Metal5 | routing 6 of 6 pass | record run |
| scan chains | at most 12 of at most 700 flops, one domain each | 12 chains of 524 to 591 flops, one domain each | placement log, own scan shift check |
| scan_en to every scan flop and gate | within 3 clk_dsp periods (25.19 ns) | latest pin 7.74 ns, slow corner | own checks |
| `frame_decode_cycles`, one P1 frame with both copies | at most 459,999 clk_fec cycles (4 ms) | 390,338 (3.39 ms) | workload run, record run |
| cells | about 31,000 planned, 62,000 in the limits | 37,346 synthesized, 48,791 routed | record run |
| tie cells | at most 8 loads within 35 um | 1,427 ties, longest 31.7 um | final stage's check |
| DRC, main rules | clean, no waiver | drc 3 of 3 pass | record run |
| router and antenna violations | none | 0 and 0 | record run |
| LVS | clean | 13 of 13 pass, SRAMs as black boxes | record run |
| electrical (slew, capacitance, fanout, port buffers) | clean | 28 of 28 pass | record run |
| clocks (propagated, sharp edges, ports near mean arrival) | clean | 27 of 27 pass | record run |
| final netlist against RTL | equivalent | rtl 7 of 7 pass, nothing listed as retimed | record run |
| final netlist against synthesized, placed netlist against RTL | equivalent | equiv 6 of 6 pass, with scan_en = 0; CI proves it in two steps | record run, CI |
| testbench on the netlists | every run passes | gatesim 24 of 24 pass, twelve runs on both netlists | record run |
| coverage, lines / branches | 90% | 97.1% / 95.2% | record run |
| mutants caught, all modules / control logic | 85% / 70% | 26 of 30 (86.7%, one proved equivalent, one set aside) / 16 of 20 (80%, four proved equivalent) | record run |
| port defects of release 1.5 | each bench test fails on release 1.5's RTL and passes | reset_fec_short, ring_reset_packet, write_outstanding and fec_enable_cut pass in sign-off's bench and gatesim; each fails on 12732e7 with its own rule | record run, `runs/release_1.6.rst` |
| FEC_ENABLE fall while writes are held (release 1.6's defect) | the bench test fails on release 1.6's RTL and passes | fec_enable_hold passes in sign-off's bench and gatesim; it fails on 36f8d80 (1,159 soft bits stored after the fall) | record run, `runs/release_1.7.rst` |
| memory self-test, all nine SRAMs | passes through the ring in both domains | mbist and mbist_resets pass on the RTL and both netlists; 77 fault runs each report exactly their memory, port, element and address on the RTL and the final netlist; the self-test cases pass | record run (bench, gatesim), own checks (`mbist-faults`, `mbist-faults-netlist`, `mbist-cases`) |
| controllers, scan shift, four-state reset | two pulses on the selected controller, every chain shifts, no control output unknown, every BIST enable low and known | pass on the final netlist | own checks |
| long top-level runs, complete frames of both copies, with and without refused writes | automatic decodes equal the model | pass | own checks (`long_frame.rst`) |

## Square derivative

The same block on a square die of 2,059.68 um a side, square-12, built by `make OUTLINE=square signoff`
in a clean checkout of dc7bee1 with the 2:1 block's synthesis (built in the same checkout, equal to the
working checkout's). Its final DEF has sha256 6ca68f80 both from the clean checkout and from the same
checkout at e78aa9d, before the trunk's repeater copying, which finds nothing to copy on the square. Its
limits are the 2:1 block's, and every row of the table above that this one leaves out has the same result
on both (the bench, coverage, equivalence, the netlist simulations, the synthesized cells and the frame
cycles) or is given in `runs/release_1.7.rst`. The picture is
[runs/bbrx_square_routed.png](runs/bbrx_square_routed.png).

| target | limit | measured on square-12 | run |
|---|---|---|---|
| setup, every mode at slow, typical and fast | no failing endpoint | slack 57 of 57, corners 15 of 15; worst +0.778 ns (func and capture, slow, a symbol buffer's read data), without fill | record run |
| hold, every mode at slow, typical and fast | no failing endpoint | worst +0.091 ns (shift, fast, the ring's dsp link into a setting gate's enable), without fill | record run |
| setup and hold with the metal fill | no failing endpoint | +0.488 ns (func and capture, clk_dsp, slow) / +0.100 ns (capture, func and shift, fast), every mode at slow and fast | the flow's route reports (`fill_timing` in `signoff/pending`) |
| clock skew, slow / fast | at most 0.35 ns / 0.6 ns | clk_dsp 0.220 / 0.109 ns, clk_fec 0.188 / 0.092 ns | own clock check on the hand-off SPEF with fill |
| insertion delay, slow / fast | 2.7 ns | clk_dsp 2.144 / 0.888 ns, clk_fec 1.888 / 0.787 ns | own clock check |
| die area | at most 4,283,000 um2 | 4,242,282 um2 (2,059.68 um a side), goals 2 of 2 pass | record run |
| utilization, routed | 52% +/- 0.5 points | 52.11%, every region at most 0.60 | own utilization check |
| layer density after fill | the kit's density rules | Activ 35.77%, Metal1 to Metal5 38.68 to 44.88%, TopMetal1 31.69%, TopMetal2 36.75%; drc 3 of 3 pass | record run |
| DRC, extra rules | clean, no waiver | drc 3 of 3 pass (2,222 s) | `signoff/bbrx_extra_drc.toml -D variant=-square` on the record build's GDS |
| power, workload activity, typical | at most 63 mW | 42.87 mW by sign-off | record run |
| static IR drop, each rail | 3% | VDD 0.052%, VSS 0.050% | record run |
| electrical, clocks, LVS, routing, antenna | clean | 28 of 28, 27 of 27, 13 of 13, 6 of 6 (0 router violations), 1 of 1 | record run |
| mutants caught, all modules / control logic | 85% / 70% | 27 of 30 / 16 of 20 (its draw left release 1.6's seven survivors) | record run |
| scan chains | 12 of at most 700, one domain each | 12 chains, longest 591 flops | placement, own floorplan and scan shift checks |
| cells, routed | as for the 2:1 block | 48,885 | record run (placement) |
| own checks | as for the 2:1 block | every one passes in `make OUTLINE=square signoff` at dc7bee1: controllers, four-state reset, scan shift, utilization, clock trees, both long runs, gated share 96.7%, scan_en 9.10 ns, receive-only power 12.90 mW, self-test power 84.88 mW (derived IR drop VDD 0.102%, VSS 0.100%), 77 fault runs on the RTL and the final netlist, the self-test cases and the unit-bench mutants | own checks |

## Closed and open

Closed:

- the specification with the clock gating plan and its review, the interface with the complete register
  map and the failed-write rule with every meeting case, the integration notes with the exception
  table, the fill and the frozen pin order, the hand-off views with the filled GDS, and the design review
  with every finding covered by a named run or check (`doc/`)
- the bit-exact Python model of every unit (`model/`) and the RTL of every unit with all nine SRAMs at
  full size and `ACS_UNITS` = 32 (`rtl/`), changed in release 1.3 for R-14 alone, in release 1.5 for
  the memory self-test (`runs/rtl_freeze.rst`) and in release 1.6 for four port-level defects
  (`runs/release_1.6.rst`)
- failed DRAM writes (R-14): the slot of a refused write is marked, every decode reads a marked copy as
  erasures, FAILED_SLOTS shows the marks; the failing case fails on release 1.2's RTL and passes on
  release 1.3's in the bench and in a long run of complete frames; the change review's findings DR-26
  to DR-33 each have a test or an interface rule
- clock gating at the leaves: 161 functional gates in the netlist (the self-test's among them), copied by
  placement to at most 8 clock pins each and split where their pins straddle an SRAM, every unit's gates
  with unit tests that fail on a wrong enable (`doc/units/`)
- metal fill on Metal1 to TopMetal2 in the final database and Activ fill in the GDS, kept off the SRAMs
  and the clock wires, passing the kit's density rules in sign-off and its extra rules in their own run
- the gate stage balanced across each fast tree: slow skew 0.240 and 0.221 ns on route-24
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
- route-22 and square-10 (release 1.5), whose whole sign-offs with `--record` ended in SIGNOFF PASS
  with every own check passing, and the kit's extra DRC rules on their GDS
- release 1.6's four port-level defects: the AXI and stream slices on the clk_fec unit reset, the
  ring node armed only on a sampled idle cycle, the write in the AXI entry counted against the limit of
  240, and a FEC_ENABLE fall between words cutting the open frame, each with a bench test that fails on
  12732e7 and passes on db0b7bd, in sign-off's bench and gatesim, and the bench's reset rule (valids
  and readies low at every edge that samples rst_fec_n low and at the first after it) in every run
- route-23 and square-11 (release 1.6), whose whole sign-offs with `--record` ended in SIGNOFF PASS,
  with the kit's extra DRC rules passing on their GDS; route-23 failed two own checks (utilization
  52.53%, clk_dsp insertion 2.488 / 1.037 ns), which route-24 passes
- release 1.7's defect: a FEC_ENABLE fall kept in every state of the deinterleaver until the frame
  closes, with the bench test fec_enable_hold failing on 36f8d80 and passing on d8dc87b, in sign-off's
  bench and gatesim and in the four-state simulator
- the clock trunks of release 1.7: taps joined first where the joined branch needs the least wire,
  four repeater stages, and a copy of any repeater that would drive more than 8 loads; clk_dsp's
  insertion 2.243 / 0.934 ns on route-24, under release 1.1's 2.411 / 0.993 ns
- route-24, whose whole sign-off with `--record` ends in SIGNOFF PASS, with every own check passing in
  the same make call and the kit's extra DRC rules passing on its GDS
- square-12, whose whole sign-off with `--record` in a clean checkout ends in SIGNOFF PASS, with the
  kit's extra DRC rules passing on its GDS and every own check passing in the same make call
- the tie cells of the flow: a last legalization at placement, and a tie of its own for a load that
  the final stage's repair moved out of reach
- the self-test's cases of the interface that the bench leaves out, its test length counted at the
  BIST enables (12,294 cycles to DONE, as specified) and an assertion on the FIFO lock's handshake, in
  an own testbench on the RTL (`make -f tools/checks.mk mbist-cases`), each with a fail demo
- every unit testbench, fail demo and unit synthesis target run again on release 1.5's RTL, after
  their file lists and testbenches were brought up to the self-test's ports, and the four sign-off
  survivors that unit benches catch caught again there (`unit-mutants`)
- the findings R-7 to R-15, DR-5, DR-11, DR-15, DR-20 to DR-26, DR-28 to DR-30 and DR-32 to DR-49 of
  the design review

Open:

- Square-12's Activ density after fill is 35.77% against the kit's 35% minimum, the thinnest density
  margin of either layout.
- fec_enable_hold holds both write channels together at one point (1,000 writes, then 4,000 clk_fec
  cycles, a low enable of 20 clk_ring cycles), and checks the count and rows of the writes that follow,
  not their values. It cannot see at the ports that the enable was low in clk_fec. Falls in OPEN_WAIT,
  BASE_WAIT and DRAIN have no test, and a fall in DRAIN, after the frame's last word, leaves the frame
  whole by design.
- The frame slots read FEC_ENABLE as a level when a frame finishes (its last write response back). A
  whole frame whose last responses return after FEC_ENABLE has fallen and risen again is taken as the
  first frame after the rise: at D = 0 it is decoded, at D > 0 it is held as copy A until the next
  frame finishes and then freed without a decode. Found by reading the RTL; no run passes through it.
- Release 1.6's four tests leave gaps. reset_fec_short pulses rst_fec_n at one position between two edges;
  fec_enable_cut cannot see at the ports that no soft-bit word arrives while FEC_ENABLE is low, and
  rests on a margin of about 2,600 clk_dsp cycles, and checks only that the cut frame never counts as
  written, not that it could not complete; write_outstanding's 241 comes from random readies, checked
  with eight seeds; ring_reset_packet releases the fast domains 10 ring cycles after rst_ring_n. The
  AXI and stream outputs fall through the slices' asynchronous clear, and no timing check bounds the
  delay from the rst_fec_n pin to those outputs.
- ID still reads 0x0BB50002, as in releases 1.5 and 1.6, so firmware cannot tell the three apart.
- The release runs (`--release`) were not run for release 1.7 on either outline; both record runs passed.
- Sign-off's extraction leaves out the metal fill: the filled and the unfilled DEF give it the same
  parasitics, so its slack is that without fill. Tried again with sign-off 1.6d on release 1.3's first
  layout and on square-1 (423.158 pF of wire at slow either way), with the same result. The item stands
  in `signoff/pending` with a reason that starts with 'tool:'. The flow's route reports, on the router's
  extraction, which does see the fill, stand in for it: worst setup +0.440 ns and hold +0.013 ns on
  route-24, +0.488 ns and +0.100 ns on square-12, in every mode at slow and fast. Route-24's +0.013 ns
  is shift mode's m_axi_araddr[13] against its port budget; the flow reads +0.012 ns there with the
  fill removed too, and sign-off +0.151 ns, so the two timers differ there and the fill does not.
  On route-22 sign-off's parasitics check read 492.272 pF of wire at slow both on the final DEF and
  on a copy without its fill section, and on square-10 519.408 pF with the same slow SPEF either way
  (sign-off 1.6d), on route-23 502.397 pF, on route-24 505.043 pF and on square-12 490.722 pF, each on
  the final DEF and on a copy without its FILLS section.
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
- On the square, the strip east of the symbol buffers and the north-west corner took few cells
  (densities 0.168 and 0.054 on square-11), so the core is larger than the cells need; the
  specification holds the outline at the 2:1 die's utilization. The plan's IR estimate for a grid fed from its ring alone is not
  tested by sign-off, which feeds it from every TopMetal2 pin shape.
- A mark outlives a change of NUM_SLOTS, so a slot that firmware keeps above NUM_SLOTS for replays stays
  marked until the decoder's reset, whatever is written into it (DR-27). The interface tells firmware to
  replay from a slot not marked since that reset; slot 7 never is.
- A write response that arrives after rst_fec_n for a write from before it is outside the interface.
  Since release 1.6 the block offers no request at an edge where an interconnect on the same reset is
  out of reset, but one that returns a late response anyway would make the block count it, mark slot 0
  and stop its own writes until the next reset (R-15); no run passes through it.
- No run produces a failed response in the exact cycle in which a decode of that slot starts (DR-31);
  the outcome rests on the registered use bits. The first-cycle read of FAILED_SLOTS after rst_fec_n
  accepts either value, as the interface allows during the reload.
- The global route's gate passes an edge over the capacity booked for the detailed router when the
  router still has free tracks on it, and the detailed router closed every net there (release 1.5's
  count: route-22 one such edge, square-10 three; not counted again on release 1.6's and 1.7's layouts).
- Sign-off's power figure takes each SRAM's access energy from the product of pin duties, which
  understates the SRAMs whose read enable rises only with the memory enable: counted from the reads and
  writes, the workload took 54.00 mW on route-22 against sign-off's 44.17 mW; not counted again on
  route-24 (44.36 mW by sign-off).
- The proof of the synthesized netlist against release 1.0's RTL (`make equivalence-release`) fails:
  release 1.0 loaded the FIFO's write word and other SRAM-side registers on every cycle, so the macros'
  pins differ in cycles without an access. The function rests on the bench, the unit tests and the two
  equivalence steps against the current RTL.
- Eight mutants of sign-off's draw survive the bench (26 of 30 and 16 of 20 caught, both above their
  bars): release 1.4's seven at their line numbers and the self-test's `mbist_controller.sv:328`
  (`u_mbist_dsp.any_fail` stuck at 0). `frame_slots.sv:154` forces the "present" flag
  of a finishing frame in a branch whose readers also need the finish itself, so no output can change,
  and sign-off did not prove it equivalent. `axi_master.sv:295` and `frame_slots.sv:167` change no
  output either. The ring link's early start (`cfg_tx.sv:104`), the framer's (`framer.sv:183`) and the
  Viterbi decoder's (`viterbi_traceback.sv:145`) gating mutants and the estimator's packer mutant
  (`chest_packer.sv:58`) fail their unit benches on release 1.5's RTL (`unit-mutants`, among the own
  checks). No bench run has a faulty SRAM, so `any_fail` stuck at 0 shows only in the self-test's
  fault runs, where it fails 37 of 77 (`make -f tools/checks.mk mbist-mutant-any-fail`, not among the
  own checks). Sign-off, which runs only the bench, still counts all eight as survivors.
- The bench's twelve runs take 105 s in sign-off's bench check against the 40 s that it advises, so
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

CI runs it through `.ci/run` (24 minutes 34 seconds on 4 cores from a fresh clone with an empty HOME at
dc7bee1, beside the square's record run and the 2:1 block's own checks; 13 minutes 58 seconds at
dab32d0 on a quieter machine): the sign-off's lock, design, bench, coverage and mutant checks, the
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
its cases testbench, and the unit-bench mutants. It runs outside CI. The layout repeats exactly at a fixed thread count: release 1.7's 2:1 block was built
with

```
make CPUS=0-3 THREADS=4 ROUTE_CPUS=0-3 ROUTE_THREADS=4 signoff SIGNOFF_ARGS="--record -j 8"
```

and the square with `OUTLINE=square CPUS=8-11 THREADS=4 ROUTE_CPUS=8-11 ROUTE_THREADS=4`. At dc7bee1 the
2:1 block's sign-off took 72 minutes and its own checks 46 more, beside the square's layout,
its extra DRC rules and a CI run; the gate-level runs and the mutants take most of the sign-off.

```
make OUTLINE=square signoff
```

does the same for the square derivative in `build/bbrx-square`, with the 2:1 build's synthesis, and
judges it as `bbrx-square` (`signoff run signoff/bbrx.toml -D variant=-square`). Square-12 was built
that way in a clean checkout of dc7bee1, after `make CPUS=8-11 THREADS=4 synth`; its
sign-off took 67 minutes beside the 2:1 block's own checks, its extra DRC rules and a CI run.

The kit's extra DRC rules run apart from them, for 40 minutes or more each (add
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
