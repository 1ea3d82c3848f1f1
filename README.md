# Belturbet-BBRX

Belturbet-BBRX (`bbrx`) is the FM in-band on-channel layer-1 receive baseband of a car-radio SoC. It
turns 16-bit I/Q samples into soft bits through a symbol framer, a 2,048-point FFT and a channel
estimator, stores each frame and its diversity-delayed copy in SoC DRAM over a 64-bit AXI4 master, and
decodes them with a 64-state tail-biting Viterbi decoder onto a 32-bit stream. It is one flat block in
IHP SG13G2 with nine SRAMs, clocked at 119.07, 115 and 25 MHz. The block is flat, so there is no
hierarchy and no separate flat timing run.

<img src="runs/bbrx_routed.png" width="480" alt="routed bbrx">

The picture is route-16, the 2:1 block's layout on its 52% outline with its metal fill (the blue
ground), drawn by `make picture-routed` with each SRAM labelled by its role. `runs/bbrx_placed.png` shows the
placed design with the cells coloured by unit. The square derivative's routed layout is
[runs/bbrx_square_routed.png](runs/bbrx_square_routed.png) (`make OUTLINE=square picture-routed`).

**Release 1.4 is signed off at commit dcd0e7a.** It adds a derivative of the block in a square outline, for
floorplan slots that a 2:1 rectangle does not fit, built from the same RTL, synthesized netlist,
constraints and flow settings. The outline is now a parameter of the flow: `make` builds the 2:1 block,
the release, in `build/bbrx`, and `make OUTLINE=square` builds the derivative in `build/bbrx-square`,
with every stage script shared and each outline's die and macro arrangement in `flow/outline_wide.tcl`
and `flow/outline_square.tcl`. Its plan is in the specification (Derivative in a square outline), and
its review's findings DR-34 to DR-38 are in `doc/design_review.rst`.

- The 2:1 block is release 1.3's layout, route-16. Rebuilt from synthesis with the outline scripts, its
  final DEF is byte-identical to route-16's (sha256 c47e746b, the input of release 1.3's release run),
  so its figures below stand. The release run with release 1.4's configuration (`signoff run
  signoff/bbrx.toml --release`) at dcd0e7a on route-16's build ended in SIGNOFF PASS (30 passed,
  record 16 of 16).
- The square derivative is square-1. From a clean checkout of 55cd966, `make OUTLINE=square signoff`
  builds it, its whole sign-off run (with `--record`) ends in SIGNOFF PASS and every own check passes.
  The release run (`signoff run signoff/bbrx.toml -D variant=-square --release`) on that build ends in
  SIGNOFF PASS, and the kit's extra DRC rules pass on the same GDS (`runs/derivative_square.rst`).

Timing with the fill stays the one item in `signoff/pending`, tried again on the square: sign-off's
extraction still leaves the fill out, and the flow's route reports with fill stand in for it.

Release 1.3 stays signed off at commit 8366b45 (`runs/release_1.3.rst`). It was the last change of
function: a refused DRAM write marks its frame's slot, a marked copy is decoded as erasures, and the
register FAILED_SLOTS (0x17) shows the marks (R-14). Release 1.2 stays signed off at f7f1897
(`runs/release_1.2.rst`), release 1.1 at 7dba369 (`runs/release_1.1.rst`) and release 1.0 at 8709867
(`runs/release_1.0.rst`). Each builds from its own commit.

## Targets and results: the 2:1 block

Every figure comes from route-16, built by `make signoff` from a clean checkout of 7a9527d (release
1.3), whose final DEF the flow of release 1.4 rebuilds byte for byte. "Release run" figures are from
the release run on that build, the others from the make signoff run and its own checks
(`runs/release_1.3.rst`, which gives release 1.2's figures beside them). Sign-off groups are named as
its log prints them.

| target | limit | measured | run (record) |
|---|---|---|---|
| setup, every mode at slow, typical and fast | no failing endpoint | slack 57 of 57, corners 15 of 15; worst +0.582 ns (clk_dsp, func and capture, slow, SRAM read data into the FFT), without fill | release run |
| hold, every mode at slow, typical and fast | no failing endpoint | worst +0.059 ns (fast, the FFT's write data into its SRAM), without fill | release run |
| setup and hold with the metal fill | no failing endpoint | worst setup +0.417 ns (capture, clk_fec), hold +0.026 ns (shift, scan_clk), every mode at slow and fast | the flow's route reports on the router's extraction (open in `signoff/pending` as a sign-off item) |
| clock skew, controller and gates included, slow | at most 0.35 ns (limit 0.6) | clk_dsp 0.255 ns, clk_fec 0.317 ns (release 1.2: 0.272, 0.274) | own checks |
| clock skew, fast | 0.6 ns | clk_dsp 0.112 ns, clk_fec 0.151 ns | own checks |
| insertion delay, controller and gates included, slow / fast | 2.7 ns, and no more than release 1.1's 2.411 / 0.993 (clk_dsp) and 2.451 / 1.010 ns (clk_fec) | clk_dsp 2.285 / 0.945 ns, clk_fec 2.192 / 0.911 ns, with fill | own checks |
| die area | at most 4,283,000 um2 | 4,174,894 um2 (2,889.60 x 1,444.80 um), goals 2 of 2 pass | release run |
| utilization, routed, cells without fill and SRAMs over the core | 52% +/- 0.5 points | 52.12%, densest region 0.512 | own checks |
| layer density after fill | the kit's density rules | Activ 36.40%, Metal1 to Metal5 37.78 to 45.98%, TopMetal1 31.33%, TopMetal2 36.65%; drc 3 of 3 pass with the density deck | release run |
| DRC with the kit's extra rules | clean, no waiver | drc 3 of 3 pass, 862 rules with density | `signoff/bbrx_extra_drc.toml` on route-16's GDS |
| functional flops behind a functional clock gate | at least 70%, in every unit | 96.7% (6,271 of 6,488), lowest unit 76.4% (FIFO) | own checks |
| power, workload activity, typical | at most 63 mW | 42.27 mW by sign-off, 52.09 mW with the SRAMs' accesses counted | release run, `scripts/macro_access_power.py` |
| power, receive only, real sample rate, typical | at most half of release 1.0's 48.66 mW | 13.01 mW (release 1.2: 12.84 mW) | own checks (`receive_power.rst`) |
| static IR drop, each rail | 3% | VDD 0.059%, VSS 0.081% | release run |
| signals on Metal1 to Metal5 | no signal above Metal5 | routing 6 of 6 pass | release run |
| scan chains | at most 12 of at most 700 flops, one domain each | 12 chains of 462 to 550 flops, one domain each | placement log, own scan shift check |
| scan_en to every scan flop and gate | within 3 clk_dsp periods (25.19 ns) | latest pin 7.17 ns, slow corner | own checks |
| `frame_decode_cycles`, one P1 frame with both copies | at most 459,999 clk_fec cycles (4 ms) | 390,338 (3.39 ms) | workload run, release run |
| cells | about 31,000 planned, 62,000 in the limits | 35,473 synthesized, 46,503 routed | release run |
| tie cells | at most 8 loads within 35 um | 2,715 ties, longest 32.9 um | final stage's check |
| DRC, main rules | clean, no waiver | drc 3 of 3 pass | release run |
| router and antenna violations | none | 0 and 0 | release run |
| LVS | clean | 13 of 13 pass, SRAMs as black boxes | release run |
| electrical (slew, capacitance, fanout, port buffers) | clean | 28 of 28 pass | release run |
| clocks (propagated, sharp edges, ports near mean arrival) | clean | 27 of 27 pass | release run |
| final netlist against RTL | equivalent | rtl 7 of 7 pass, nothing listed as retimed | release run |
| final netlist against synthesized, placed netlist against RTL | equivalent | equiv 6 of 6 pass, with scan_en = 0; CI proves it in two steps | release run, CI |
| testbench on the netlists | every run passes | gatesim 20 of 20 pass, ten runs on both netlists | release run |
| coverage, lines / branches | 90% | 97.1% / 95.0% | release run |
| mutants caught, all modules / control logic | 85% / 70% | 27 of 30 (90%, one proved equivalent, one set aside) / 16 of 20 (80%, three proved equivalent) | release run |
| controllers, scan shift, four-state reset | two pulses on the selected controller, every chain shifts, no control output unknown | pass on the final netlist | own checks |
| long top-level run, complete frames of both copies | automatic decodes equal the model | pass, 1,588 symbols | own checks (`long_frame.rst`) |
| failed DRAM writes (R-14): a refused copy decoded as erasures | the failing case decodes as the good copy alone | pass, and fails on release 1.2's RTL: bench runs failed_writes and mark_clear, long run of six frames with refused writes | release run, own checks (`rtl_freeze.rst`, `long_frame.rst`) |

## Square derivative

The same block on a square die of 2,036.16 um a side, square-1, built by `make OUTLINE=square signoff`
from a clean checkout of 55cd966. Its limits are the 2:1 block's, and every row of the table above that
this one leaves out has the same result on both (the bench, coverage, mutants, equivalence, the
netlist simulations, LVS, electrical and clocks checks, the long runs, the synthesized cells and the
frame cycles). The picture is
[runs/bbrx_square_routed.png](runs/bbrx_square_routed.png), and `runs/derivative_square.rst` gives the
derivation, the runs and a table against the 2:1 block.

| target | limit | measured on square-1 | run |
|---|---|---|---|
| setup, every mode at slow, typical and fast | no failing endpoint | worst +0.389 ns (clk_dsp, func and capture, slow), without fill | record and release runs |
| hold, every mode at slow, typical and fast | no failing endpoint | worst +0.079 ns (fast), without fill | record and release runs |
| setup and hold with the metal fill | no failing endpoint | +0.294 ns / +0.093 ns, every mode at slow and fast | the flow's route reports (`fill_timing` in `signoff/pending`) |
| clock skew, slow / fast | at most 0.35 ns / 0.6 ns | clk_dsp 0.280 / 0.139 ns, clk_fec 0.286 / 0.142 ns | own checks |
| insertion delay, slow / fast | 2.7 ns | clk_dsp 2.274 / 0.944 ns, clk_fec 2.040 / 0.865 ns | own checks |
| die area | at most 4,283,000 um2 | 4,145,948 um2 | record run (goals) |
| utilization, routed | 52% +/- 0.5 points | 52.31%, densest region 0.541 | own checks |
| layer density after fill | the kit's density rules | Activ 35.94%, Metal1 to Metal5 38.59 to 45.77%, TopMetal1 32.00%, TopMetal2 36.58% | record run (drc) |
| DRC, main rules / extra rules | clean, no waiver | 0 / 0 (862 rules with density) | record run, `signoff/bbrx_extra_drc.toml -D variant=-square` |
| static IR drop, VDD / VSS | 3% | 0.062% / 0.050% | record run (ir) |
| power, workload / receive only, typical | at most 63 mW / 24.33 mW | 41.72 mW (51.54 mW counted) / 12.24 mW | record run, own checks |
| functional flops gated | at least 70% in every unit | 96.7% (6,271 of 6,488), lowest unit 76.4% (FIFO) | own checks |
| scan chains, scan_en | 12 of at most 700, one domain each; within 25.19 ns | 12 chains of 462 to 550 flops; latest pin 5.54 ns | floorplan check, own checks |
| cells, routed / tie cells | as for the 2:1 block | 47,693 / 2,683 ties, longest 30.5 um | record run (placement), final stage's check |
| controllers, scan shift, four-state reset on the final netlist | as for the 2:1 block | pass | own checks |

## Closed and open

Closed:

- the specification with the clock gating plan and its review, the interface with the complete register
  map and the failed-write rule with every meeting case, the integration notes with the exception
  table, the fill and the frozen pin order, the hand-off views with the filled GDS, and the design review
  with every finding covered by a named run or check (`doc/`)
- the bit-exact Python model of every unit (`model/`) and the RTL of every unit with all nine SRAMs at
  full size and `ACS_UNITS` = 32 (`rtl/`), changed in release 1.3 for R-14 alone (`runs/rtl_freeze.rst`)
- failed DRAM writes (R-14): the slot of a refused write is marked, every decode reads a marked copy as
  erasures, FAILED_SLOTS shows the marks; the failing case fails on release 1.2's RTL and passes on
  release 1.3's in the bench and in a long run of complete frames; the change review's findings DR-26
  to DR-33 each have a test or an interface rule
- clock gating at the leaves: 155 gates in the RTL (one new, for the marks), copied by
  placement to at most 8 clock pins each and split where their pins straddle an SRAM, every unit's gates
  with unit tests that fail on a wrong enable (`doc/units/`)
- metal fill on Metal1 to TopMetal2 in the final database and Activ fill in the GDS, kept off the SRAMs
  and the clock wires, passing the kit's density rules in sign-off and its extra rules in their own run
- the gate stage balanced across each fast tree: slow skew 0.255 and 0.317 ns with insertion below
  release 1.1's at both corners
- route-16, whose whole sign-off ends in SIGNOFF PASS with every own check passing, and the release run
- the outline as a parameter of the flow (`OUTLINE=wide`, the default, or `square`), with one set of
  stage scripts: the 2:1 block's final DEF rebuilt byte for byte, the own floorplan, utilization and
  clock checks taking the outline's figures from the same parameter, each with a fail demo that judges a
  layout as the other outline, and CI placing and checking the square's floorplan
- the square derivative square-1: its plan in the specification and its review (DR-34 to DR-38, each
  fixed in the plan), its whole sign-off with `--record` and its release run in SIGNOFF PASS, the extra
  DRC rules on its GDS, every own check passing, and its views in `build/bbrx-square/views/`
- the findings R-7 to R-14, DR-20 to DR-26, DR-28 to DR-30 and DR-32 to DR-38 of the design review

Open:

- Sign-off's extraction leaves out the metal fill: the filled and the unfilled DEF give it the same
  parasitics, so its slack is that without fill. Tried again with sign-off 1.6d on release 1.3's first
  layout and on square-1 (423.158 pF of wire at slow either way), with the same result. The item stands
  in `signoff/pending` with a reason that starts with 'tool:'. The flow's route reports, on the router's
  extraction, which does see the fill, stand in for it: worst setup +0.417 ns and hold +0.026 ns on
  route-16, +0.294 ns and +0.093 ns on square-1, in every mode at slow and fast.
- The square's first record run failed sign-off's gatesim by time-out: two seeds of failed_writes on
  the final netlist, which need about 1,040 s of CPU time against the 20-minute time-out, ran out of it
  beside other runs. Sign-off's time-outs are now doubled (`patience = 2`) for both outlines, and the
  second run is the record. The 2:1 block's release 1.3 runs passed that check with 17 to 19 minutes of
  wall time. The own receive-only power run, 4 minutes alone, came within a minute of its 30-minute
  time-out on a loaded machine.
- The 2:1 block's make signoff was not repeated at release 1.4: its final DEF is byte-identical to
  route-16's, its own checks stand from 7a9527d, and only its release run was made again.
- On the square, the strip east of the symbol buffers and the north-west corner took almost no cells
  (densities 0.000 and 0.042), so the core is larger than the cells need; the specification holds the
  outline at the 2:1 die's utilization. The plan's IR estimate for a grid fed from its ring alone is not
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
  router still has free tracks on it: route-16 has one such Metal4 edge at the estimates SRAM's
  south-west corner, and the detailed router closed every net there.
- Sign-off's power figure takes each SRAM's access energy from the product of pin duties, which
  understates the SRAMs whose read enable rises only with the memory enable: counted from the reads and
  writes, the workload takes 52.09 mW, which the targets table gives beside sign-off's figure.
- The proof of the synthesized netlist against release 1.0's RTL (`make equivalence-release`) fails:
  release 1.0 loaded the FIFO's write word and other SRAM-side registers on every cycle, so the macros'
  pins differ in cycles without an access. The function rests on the bench, the unit tests and the two
  equivalence steps against the current RTL.
- Seven mutants of sign-off's draw survive the bench (27 of 30 and 16 of 20 caught, both above their
  bars). One is new: `frame_slots.sv:150` forces the "present" flag of a finishing frame in a branch
  whose readers also need the finish itself, so no output can change; sign-off did not prove it
  equivalent. Two more, `axi_master.sv:293` and `frame_slots.sv:163`, change no output either. The ring
  link's early start (`cfg_tx.sv:101`) fails the ring's unit bench, the framer's and the Viterbi
  decoder's gating mutants fail their unit benches, and the estimator's packer mutant fails only a unit
  case that drives the frame tag in mid-symbol, which the symbol buffer never does
  (`doc/verification.rst`). Nine hand-made mutants of the new logic all fail the bench.
- The bench's ten runs take 122 s in sign-off's bench check against the 40 s that it advises, so its
  gate-level and mutant checks take over an hour each; the failed_writes run needs two whole decodes.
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

CI runs it through `.ci/run` (18 minutes 58 seconds from a fresh clone with an empty HOME at 5f37246,
beside the 2:1 block's release run, most of it the mutants; 20 minutes 7 seconds at 8b58475 beside the
square's first record run): the sign-off's lock, design, bench, coverage and mutant checks, the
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
share, the scan_en distribution and the receive-only power. It runs outside CI. From an empty build
folder it took 139 minutes at 7a9527d, beside the extra DRC run below and a CI run; the gate-level
runs, the mutants and the failed-write long run take most of it.

```
make OUTLINE=square signoff
```

does the same for the square derivative in `build/bbrx-square`, with the 2:1 build's synthesis, and
judges it as `bbrx-square` (`signoff run signoff/bbrx.toml -D variant=-square`). From an empty build
folder at 55cd966 it took 130 minutes, the last 50 beside the release run and the extra DRC run.

The kit's extra DRC rules run apart from them, for about an hour each (add `-D variant=-square` for the
square):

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
