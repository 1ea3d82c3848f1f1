# Belturbet-BBRX

Belturbet-BBRX (`bbrx`) is the FM in-band on-channel layer-1 receive baseband of a car-radio SoC. It
turns 16-bit I/Q samples into soft bits through a symbol framer, a 2,048-point FFT and a channel
estimator, stores each frame and its diversity-delayed copy in SoC DRAM over a 64-bit AXI4 master, and
decodes them with a 64-state tail-biting Viterbi decoder onto a 32-bit stream. It is one flat block in
IHP SG13G2 with nine SRAMs, clocked at 119.07, 115 and 25 MHz. The block is flat, so there is no
hierarchy and no separate flat timing run.

<img src="runs/bbrx_routed.png" width="480" alt="routed bbrx">

The picture is route-16, release 1.3's layout on its 52% outline with its metal fill (the blue ground),
drawn by `make picture-routed` with each SRAM labelled by its role. `runs/bbrx_placed.png` shows the
placed design with the cells coloured by unit.

**Release 1.3 is signed off at commit 8366b45.** It is a late change of function: a DRAM write whose
response is not OKAY now marks the slot of its frame, every decode reads a copy from a marked slot as
erasures, and the new read-only register FAILED_SLOTS (0x17) shows the marked slots (`doc/interface.rst`,
Failed writes; R-14 in `doc/design_review.rst`). The specification and the interface came first, then a
review of the change, the model, the bench and the RTL; the failing case fails on release 1.2's RTL and
passes on release 1.3's (`runs/rtl_freeze.rst`). There is no new port, and the floorplan, pins, power
grid, clock plan and settings are release 1.2's. From a clean checkout of 7a9527d, `make signoff` builds
route-16, its whole sign-off run (with `--record`) ends in SIGNOFF PASS and every own check passes. The
release run (`signoff run signoff/bbrx.toml --release`) on that build ends in SIGNOFF PASS, and the
kit's extra DRC rules pass on the same GDS (`runs/release_1.3.rst`). Timing with the fill stays the one
item in `signoff/pending`, tried again with this sign-off version: sign-off's extraction still leaves
the fill out, and the flow's route reports with fill stand in for it. The commits after 7a9527d change
no flow stage, constraint, RTL or testbench.

Release 1.2 stays signed off at commit f7f1897 (`runs/release_1.2.rst`), release 1.1 at 7dba369
(`runs/release_1.1.rst`) and release 1.0 at 8709867 (`runs/release_1.0.rst`). Each builds from its own
commit.

## Targets and results

Every figure comes from route-16, built by `make signoff` from a clean checkout of 7a9527d. "Release
run" figures are from the release run on that build, the others from the make signoff run and its own
checks (`runs/release_1.3.rst`, which gives release 1.2's figures beside them). Sign-off groups are
named as its log prints them.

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
- the findings R-7 to R-14 and DR-20 to DR-26, DR-28 to DR-30, DR-32 and DR-33 of the design review

Open:

- Sign-off's extraction leaves out the metal fill: the filled and the unfilled DEF give it the same
  parasitics, so its slack is that without fill. Tried again with sign-off 1.6d on release 1.3's first
  layout, with the same result. The item stands in `signoff/pending` with a reason that starts with
  'tool:'. The flow's route reports, on the router's extraction, which does see the fill, stand in for
  it: worst setup +0.417 ns and hold +0.026 ns in every mode at slow and fast.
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

CI runs it through `.ci/run` (15 minutes 7 seconds from a fresh clone with an empty HOME at 1c494ce, most of it the mutants; 17 minutes 37 seconds at 2a82e91 beside the make signoff run): the
sign-off's lock, design, bench, coverage and mutant checks, the flow through placement with its timing
in every mode, the floorplan check, the equivalence of the placed netlist with the RTL (in two steps
through the synthesized netlist, `runs/equivalence.rst`) and the early sign-off run on the placed DEF.

```
make signoff
```

builds every stage from a clean checkout to the GDS and the views, runs the whole sign-off in all three
modes at the slow, typical and fast corners and then the own checks (`doc/own_checks.rst`): the
controllers, scan shift, four-state reset, utilization, clock trees, the two long top-level runs, the gated
share, the scan_en distribution and the receive-only power. It runs outside CI. From an empty build
folder it took 139 minutes at 7a9527d, beside the extra DRC run below and a CI run; the gate-level
runs, the mutants and the failed-write long run take most of it.

The kit's extra DRC rules run apart from it, for about an hour:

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
| `flow/` | the layout's stages and settings, the pin order |
| `scripts/` | pin order generator, floorplan, utilization, clock, scan, gating, tie and power checks, GDS merge |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration and limits |
| `runs/` | the runs table, a record of each run that decided something, layout pictures |
| `doc/` | specification, interface, integration notes, design review, verification, own checks, unit notes |
| `design.json`, `.ci/run` | the design's description for sign-off, the CI entry |
