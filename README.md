# Belturbet-BBRX

Belturbet-BBRX (`bbrx`) is the FM in-band on-channel layer-1 receive baseband of a car-radio SoC. It
turns 16-bit I/Q samples into soft bits through a symbol framer, a 2,048-point FFT and a channel
estimator, stores each frame and its diversity-delayed copy in SoC DRAM over a 64-bit AXI4 master, and
decodes them with a 64-state tail-biting Viterbi decoder onto a 32-bit stream. It is one flat block in
IHP SG13G2 with nine SRAMs, clocked at 119.07, 115 and 25 MHz.

Layout picture: none yet, because the block has not been placed.

**The block is not signed off.** No part of it has been through synthesis, placement or sign-off as a
whole, so every result below is still open.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| clk_dsp setup, slow corner, func, shift, capture | 119.07 MHz (8.398 ns), 0.25 ns uncertainty, 5% OCV | not measured yet | |
| clk_fec setup, slow corner, func, shift, capture | 115 MHz (8.695 ns), 0.3 ns uncertainty, 5% OCV | not measured yet | |
| hold, fast corner, every mode | 0.05 ns uncertainty | not measured yet | |
| clock skew, each fast domain | 0.6 ns | not measured yet | |
| insertion delay, each fast domain, controller included | 2.7 ns | not measured yet | |
| utilization, routed, standard cells and macros over the core | 52% | not measured yet | |
| outline | 2:1 rectangle | not measured yet | |
| static IR drop, each rail | 3% | not measured yet | |
| scan chains | at most 12 of at most 700 flops, one domain each | not measured yet | |
| `frame_decode_cycles`, one P1 frame with both copies | at most 459,999 clk_fec cycles (4 ms) | not measured yet | |
| cells | about 31,000 | not measured yet | |
| DRC and LVS | clean | not measured yet | |
| controller netlist simulations, shift and capture | two pulses on the selected controller, none on the other | not measured yet | |

The decoder alone decodes a P1 frame in 390,056 clk_fec cycles in its unit testbench
(`make -f tools/viterbi.mk unit-viterbi`), without the DRAM read-back in front of it.

## Closed and open

Closed:

- the specification, the interface with the register map, the integration notes and the design review
  table (`doc/`)
- the bit-exact Python model of every unit (`model/`)
- the RTL of every unit with all nine SRAMs at full size (`rtl/`), each unit with its own unit
  testbench passing against the model
- the constraints of the three modes (`constraints/`)

Open:

- the self-checking top-level testbench and its runs, including the workload that measures
  `frame_decode_cycles`
- synthesis of the whole block and the choice of `ACS_UNITS` against the cell count (64 for now)
- the pin order files, the floorplan, scan, clock trees, routing and the GDS
- the hand-off views and the whole sign-off in every mode at both corners

## Test

```
make test
```

CI runs the same command through `.ci/run`. Each unit's testbench also runs on its own from the make
include in `tools/` (for example `make -f tools/ring.mk unit-ring`).

## Tools

- `signoff`, the installed sign-off command, configured in `signoff/` (read `signoff help`).
- The open tools that `signoff` runs, with OpenROAD for the layout pictures, KLayout for the GDS merge,
  Verilator and Python 3 with NumPy for the models.
- Synthesis, place and route, simulation and equivalence checking use the tools that
  [tools/README.rst](tools/README.rst) names, with their versions and the step that each one runs.

## Repository

| path | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `bbrx.sv` |
| `rtl/gen/` | generated ROM tables, each naming its generator |
| `model/` | bit-exact Python model of every unit and of the chain |
| `tb/` | top-level testbench and its DRAM, stream, sample and ring models |
| `tests/unit/` | unit testbenches and their vector generators |
| `constraints/` | SDC of the three modes, by clock and interface |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration and limits |
| `doc/` | specification, interface, integration notes, design review and unit notes |
