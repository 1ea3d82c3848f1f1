# Belturbet-BBRX

Belturbet-BBRX (`bbrx`) is the FM in-band on-channel layer-1 receive baseband of a car-radio SoC. It
turns 16-bit I/Q samples into soft bits through a symbol framer, a 2,048-point FFT and a channel
estimator, stores each frame and its diversity-delayed copy in SoC DRAM over a 64-bit AXI4 master, and
decodes them with a 64-state tail-biting Viterbi decoder onto a 32-bit stream. It is one flat block in
IHP SG13G2 with nine SRAMs, clocked at 119.07, 115 and 25 MHz. The block is flat, so there is no
hierarchy and no separate flat timing run.

<img src="runs/bbrx_routed.png" width="480" alt="routed bbrx">

The picture is route-4, the routed block on the 52% outline, drawn by `make picture-routed` with each
SRAM labelled by its role. `runs/bbrx_placed.png` shows the placed design.

**Release 1.0 is signed off at commit 8709867.** A clean checkout of that commit builds route-4 with
`make signoff`, whose whole sign-off run ends in SIGNOFF PASS with every own check passing, and the
release run (`signoff run signoff/bbrx.toml --release`) on that layout ends in SIGNOFF PASS with nothing
open (`runs/release_1.0.rst`). The commits after 8709867 add records and documents only.

## Targets and results

Every figure comes from route-4, the layout that `make signoff` builds from a clean checkout of 8709867.
The layout is the same DEF, byte for byte, as the closing run's (`runs/closure.rst`). The "release
run" figures are from the release run at 8709867 and the own checks' figures from the `make signoff`
run before it (`runs/release_1.0.rst`). Sign-off groups are named as its log prints them.

| target | limit | measured | run (record) |
|---|---|---|---|
| setup, every mode at slow, typical and fast | no failing endpoint | slack 57 of 57, corners 15 of 15; worst +0.387 ns (clk_dsp, func and capture, slow) | release run |
| hold, every mode at slow, typical and fast | no failing endpoint | worst +0.081 ns (shift, fast) | release run |
| clock skew, controller included, slow / fast | 0.6 ns | clk_dsp 0.201 / 0.109 ns, clk_fec 0.210 / 0.106 ns | own checks at 8709867 (`release_1.0.rst`) |
| insertion delay, controller included, slow / fast | 2.7 ns | clk_dsp 2.132 / 0.908 ns, clk_fec 2.069 / 0.867 ns | own checks at 8709867 (`release_1.0.rst`) |
| die area | at most 4,283,000 um2 | 4,282,377 um2 (2,926.56 x 1,463.28 um), goals 2 of 2 pass | release run |
| utilization, routed, cells without fill and SRAMs over the core | 52% +/- 0.5 points | 51.96%, densest region 0.522 | own checks at 8709867 (`release_1.0.rst`) |
| static IR drop, each rail | 3% | VDD 0.087%, VSS 0.068% | release run |
| power, workload activity, typical | none | 74.2 mW | release run |
| signals on Metal1 to Metal5 | no signal above Metal5 | routing 6 of 6 pass | release run |
| scan chains | at most 12 of at most 700 flops, one domain each | 12 chains of 455 to 547 flops, one domain each | placement log, own scan shift check |
| `frame_decode_cycles`, one P1 frame with both copies | at most 459,999 clk_fec cycles (4 ms) | 390,338 (3.39 ms) | workload run, release run |
| cells | about 31,000 planned, 62,000 in the limits | 42,748 synthesized, 55,834 routed | release run |
| DRC, main rules | clean, no waiver | drc 3 of 3 pass | release run |
| DRC, the kit's extra rules | clean | drc 3 of 3 pass in 51 minutes; metal density not checked | route-4, `signoff/bbrx_extra_drc.toml` (`release_1.0.rst`) |
| router and antenna violations | none | 0 and 0 | release run |
| LVS | clean | 13 of 13 pass, SRAMs as black boxes | release run |
| electrical (slew, capacitance, fanout, port buffers) | clean | 28 of 28 pass | release run |
| final netlist against RTL | equivalent | rtl 7 of 7 pass, nothing listed as retimed | release run |
| final netlist against synthesized, placed netlist against RTL | equivalent | equiv 6 of 6 pass, with scan_en = 0 | release run |
| testbench on the netlists | every run passes | gatesim 16 of 16 pass | release run |
| coverage, lines / branches | 90% | 96.5% / 94.8% | release run |
| mutants caught, all modules / control logic | 26 of 30 / 14 of 20 | 28 / 16 | release run |
| controllers, scan shift, four-state reset | two pulses on the selected controller, every chain shifts, no control output unknown | pass on the final netlist | own checks at 8709867 (`release_1.0.rst`) |
| long top-level run, complete frames of both copies | automatic decodes equal the model | pass, 1,588 symbols (172 s alone) | own checks at 8709867 (`release_1.0.rst`, `long_frame.rst`) |

## Closed and open

Closed:

- the specification, the interface with the complete register map, the integration notes with the
  exception table, the frozen pin order and the hand-off views, and the design review with every
  finding covered by a named run or check (`doc/`)
- the bit-exact Python model of every unit (`model/`) and the RTL of every unit with all nine SRAMs at
  full size and `ACS_UNITS` = 32 (`rtl/`), frozen at 93de12d with one later change to the FFT's write
  requests (`runs/rtl_freeze.rst`)
- the top-level testbench with eight runs, its coverage and mutants in `make test`, and the long run
  with complete frames in the own checks
- route-4 on the 52% outline, whose whole sign-off ends in SIGNOFF PASS with every own check passing
  and nothing in `signoff/pending`, and the release run at 8709867
- the kit's extra DRC rules, run once on route-4 with no marker (`runs/release_1.0.rst`)
- the findings R-1 to R-6 of the design review: no register is listed as retimed, utilization is within
  its band, the long run stores complete frames, CI installs NumPy and the pictures label each SRAM

Open:

- Metal density is not checked by any run: sign-off's DRC says so, and the flow inserts fill cells but no
  metal fill. The chip's fill and density check are left to integration (`doc/integration.rst`).
- The equivalence of the layout netlist with the RTL in one step gave no answer in six runs of nine on
  this netlist. CI proves it in two steps through the synthesized netlist (`runs/equivalence.rst`).
- Sign-off's rtl check leaves 271 of 22,192 compare points, in the estimator's multipliers, to 20,000
  random cycles, and its crossings check takes the resets in capture and the controller select with their
  reasons, not verified.
- The sign-off bench starts the sample stream before a ring write has surely taken effect and passes by
  timing (`doc/verification.rst`). Pairing at diversity delays 2 and 3 and frames cut by lost data rest
  on the decoder front end's unit testbench.
- The estimator takes each reference's polarity from its first symbol after reset, so firmware must reset
  the DSP domain on a known-good symbol (`doc/integration.rst`).
- Six mutants survive sign-off's bench (28 of 30 and 16 of 20 caught, both above their bars); three of
  them fail the long run, and the other three change no output (`doc/verification.rst`).

## Test

```
make test
```

CI runs it through `.ci/run` (6 minutes 1 second from a fresh clone with an empty HOME at commit
8709867): the sign-off's lock, design, bench, coverage and mutant checks, the flow through placement
with its timing in every mode, the floorplan check, the equivalence of the placed netlist with the RTL
(in two steps through the synthesized netlist, `runs/equivalence.rst`) and the early sign-off run on the
placed DEF.

```
make signoff
```

builds every stage from a clean checkout to the GDS and the views, runs the whole sign-off in all three
modes at the slow, typical and fast corners and then the own checks (`doc/own_checks.rst`), the long
top-level run with complete frames among them. It runs outside CI. From an empty build folder it took
34 minutes at 8709867, most of them in the sign-off's netlist simulations, LVS and DRC.

The kit's extra DRC rules run apart from it, for about an hour:

```
signoff run signoff/bbrx_extra_drc.toml --only drc --out build/so_extra_drc
```

## Tools

- `signoff`, the installed sign-off command, configured in `signoff/` (read `signoff help`).
- The open tools: OpenROAD for the pictures and the own clock and utilization checks, KLayout for the
  GDS merge, Yosys for the own checks' cell models, Verilator, and Python 3 with NumPy for the models
  and scripts.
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
| `scripts/` | pin order generator, floorplan, utilization, clock and scan checks, GDS merge |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration and limits |
| `runs/` | the runs table, a record of each run that decided something, layout pictures |
| `doc/` | specification, interface, integration notes, design review, verification, own checks, unit notes |
| `design.json`, `.ci/run` | the design's description for sign-off, the CI entry |
