# Belturbet-BBRX

Belturbet-BBRX (`bbrx`) is the FM in-band on-channel layer-1 receive baseband of a car-radio SoC. It
turns 16-bit I/Q samples into soft bits through a symbol framer, a 2,048-point FFT and a channel
estimator, stores each frame and its diversity-delayed copy in SoC DRAM over a 64-bit AXI4 master, and
decodes them with a 64-state tail-biting Viterbi decoder onto a 32-bit stream. It is one flat block in
IHP SG13G2 with nine SRAMs, clocked at 119.07, 115 and 25 MHz. The block is flat, so there is no
hierarchy and no separate flat timing run.

<img src="runs/bbrx_routed.png" width="480" alt="routed bbrx">

The picture is route-3, the routed block of commit b423191 (`runs/signoff_1.rst`), drawn by
`make picture-routed`. The symbol buffers are in the south-west, the FIFO macros in the south-east,
and the traceback and staging macros with the Viterbi region between them in the east.

**The block is not signed off.** No whole sign-off run has ended in SIGNOFF PASS yet. The second and
third whole runs, on route-3, passed 29 of 30 checks. The second failed `record` because
`runs/signoff.csv` had no row for the block. The third wrote that row (committed at 013190d) and failed
`record` only on a stale pending row for it, since removed (`runs/signoff_1.rst`). The next whole run on
this layout is the first that can pass. The routed utilization of 52.24% stands open against 52% in
`signoff/pending`. DRC ran the kit's main rules only, because `[decks] extra_rules = false` leaves the
extra rules out, as sign-off does at a release of a block over 10,000 cells.

## Targets and results

Route-3 is the current routed database and route-2 the one that the first whole sign-off run judged,
both recorded in `runs/signoff_1.rst` (commit 3d747f7). Sign-off groups are named as its log prints
them.

| target | limit | measured | run (record, commit) |
|---|---|---|---|
| clk_dsp setup, slow corner, func and capture | 8.398 ns, 0.25 ns uncertainty, 5% OCV | +0.439 ns | route-3 (`signoff_1.rst`, 3d747f7) |
| clk_fec setup, slow corner, func and capture | 8.695 ns, 0.3 ns uncertainty, 5% OCV | +0.413 ns | route-3 (`signoff_1.rst`, 3d747f7) |
| scan_clk setup, shift | 40 ns, 1 ns uncertainty | +3.115 ns | route-3 (`signoff_1.rst`, 3d747f7) |
| hold, fast corner, every mode | 0.05 ns uncertainty | +0.083 ns | route-3 (`signoff_1.rst`, 3d747f7) |
| setup and hold, every mode at three corners, sign-off | no failing endpoint | slack 57 of 57, corners 15 of 15 pass; worst setup +0.433 ns, worst hold +0.067 ns | route-3 whole run (`signoff_1.rst`) |
| clock skew, slow / fast | 0.6 ns | clk_dsp 0.160 / 0.090 ns, clk_fec 0.189 / 0.095 ns | route-3 (`signoff_1.rst`, 3d747f7) |
| insertion delay, controller included, slow / fast | 2.7 ns | clk_dsp 2.130 / 0.899 ns, clk_fec 1.964 / 0.830 ns | route-3 (`signoff_1.rst`, 3d747f7) |
| utilization, routed, cells without fill and SRAMs over the core | 52% | 52.24%, densest region 0.482 | route-3 (`signoff_1.rst`, 3d747f7) |
| outline | 2:1 rectangle | die 2,920 x 1,460 um, core 3.943 mm2 | flow notes (`doc/units/flow.rst`, ad110bf) |
| static IR drop, each rail | 3% | ir 2 of 2 pass (route-2: VDD 0.06%, VSS 0.07%) | route-3 whole run (`signoff_1.rst`), route-2 whole run |
| signals on Metal1 to Metal5 | no signal above Metal5 | none above Metal5, routing 6 of 6 pass | route-3 whole run (`signoff_1.rst`) |
| scan chains | at most 12 of at most 700 flops, one domain each | 12 chains of 455 to 547 flops, one domain each | placement log of route-3 (b423191) |
| `frame_decode_cycles`, one P1 frame with both copies | at most 459,999 clk_fec cycles (4 ms) | 390,338 (3.39 ms) | workload run (`doc/verification.rst`, 2c50a90) |
| cells | about 31,000 planned, 62,000 in the limits | 41,425 synthesized, 55,638 routed (SRAMs included) | synth-acs32 (`first_synthesis.rst`, 93de12d), route-3 (`signoff_1.rst`, 3d747f7) |
| DRC | clean, no waiver | drc 3 of 3 pass on the main rules; the extra rules were left out as at a release (on route-2 five of their six decks found 0 markers, the sixth did not end) | route-3 whole run (`signoff_1.rst`) |
| router and antenna violations | none | 0 and 0 | route-3 (`signoff_1.rst`, 3d747f7) |
| LVS | clean | 13 of 13 pass, SRAMs as black boxes | route-3 whole run (`signoff_1.rst`) |
| electrical (slew, capacitance, fanout, port buffers) | clean | 28 of 28 pass | route-3 whole run (`signoff_1.rst`) |
| final netlist against RTL | equivalent | rtl 7 of 7 pass, 337 of 22,340 points on random runs, `u_fft.mem_write` listed as retimed | route-3 whole run (`signoff_1.rst`) |
| final netlist against synthesized, placed netlist against RTL | equivalent | equiv 6 of 6 pass, with scan_en = 0, equivalent in CI | route-3 whole run, CI (`equivalence.rst`, 8b78785) |
| testbench on the netlists | every run passes | gatesim 16 of 16 pass | route-3 whole run (`signoff_1.rst`) |
| coverage, lines and branches | 90% | passes both bars | route-3 whole run (`signoff_1.rst`) |
| mutants caught, all modules / control logic | 26 of 30 / 14 of 20 | 28 / 16 | bench (`doc/verification.rst`, 2c50a90) |
| controller netlist simulations, shift and capture | two pulses on the selected controller, none on the other | pass on the final netlist | route-3 (`doc/own_checks.rst`) |
| scan shift, four-state reset | every chain shifts, no control output unknown | pass on the final netlist | route-3 (`doc/own_checks.rst`) |

## Closed and open

Closed:

- the specification, the interface with the register map, the integration notes and the design review
  table, with every finding covered by a named run or check (`doc/`)
- the bit-exact Python model of every unit (`model/`)
- the RTL of every unit with all nine SRAMs at full size and `ACS_UNITS` = 32 (`rtl/`)
- the top-level testbench with eight runs, all passing, its coverage and mutants in `make test`
- the constraints of the three modes (`constraints/`), the pin order and the flow from synthesis to
  the GDS and the hand-off views, with the own checks passing on route-3
- RTL freeze at 93de12d, with the routed area and the outline that 52% gives (`runs/rtl_freeze.rst`)

Open:

- a whole sign-off run that ends in SIGNOFF PASS, judged against the figures now in `runs/signoff.csv`
- routed utilization 52.24% against 52%: the 52% outline (2,926.56 x 1,463.28 um) is derived at RTL
  freeze (`runs/rtl_freeze.rst`) and goes into the floorplan with the next layout run
- the kit's extra DRC rules, left out of the sign-off runs (on route-2 five of their six decks found no
  marker and the sixth had not ended after 58 minutes)
- the top-level bench never stores a complete 512-symbol frame, so the complete flag, automatic decode
  and slot release rest on the decoder front end's unit testbench (`doc/verification.rst`)

## Test

```
make test
```

CI runs it through `.ci/run` (10 minutes 6 seconds from a fresh clone with an empty HOME at commit
2fd2c7e): the sign-off's lock, design, bench, coverage and
mutant checks, the flow through placement with its timing in every mode, the floorplan check, the
equivalence check of the placed netlist and the early sign-off run on the placed DEF.

```
make signoff
```

builds every stage from a clean checkout to the GDS and the views, runs the whole sign-off in all three
modes at both corners and then the own checks (`doc/own_checks.rst`). It runs outside CI. From an empty
build folder it took 67 minutes on route-3, most of them in DRC and the netlist simulations.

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
