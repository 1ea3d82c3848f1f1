###########
Release 1.6
###########

Release 1.6 mends four port-level defects of release 1.5's RTL, each found by a top-level test written
from the interface, and lays the block out again on both outlines with the same flow, the same dies and
two flow fixes for tie cells. It adds no function, and ID still reads 0x0BB50002. The 2:1 block is
route-23 and the square derivative square-11.

Defects
=======

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - defect
     - cause in release 1.5
     - mend (db0b7bd)
   * - AXI valids and dec_valid outlast a rst_fec_n pulse that one clk_fec edge samples
     - the AXI and stream slices took the edge-synchronized port reset, which asserts on the second or
       third clk_fec edge after the pin falls, so ARVALID was still high at the first edge after the
       pin rose, where an AXI4 slave on the same reset is out of reset
     - the slices take the clk_fec unit reset (asynchronous assertion, release two edges after the pin
       rises): every valid and both ready outputs fall with the pin
   * - the ring node opens in the middle of a packet after rst_ring_n with both fast domains in reset
     - the node armed on ``ready && !in_valid_q``, and the input register cleared by the reset counted
       as an idle cycle although the pin was never sampled (DR-5's case)
     - the node arms only on an idle cycle sampled from the pin
   * - 241 AXI writes outstanding
     - a write was counted only when its AW and W had both left the entry, so a write accepted at 239
       with the entry retiring made 241
     - the write in the entry counts against the limit
   * - FEC_ENABLE falling between two words does not cut the open frame
     - the deinterleaver looked at the enable only when it took a word
     - a fall with a frame open is taken in IDLE too and held until the writes drain, as the cut in
       DECIDE is

The tests (f2ef1c7, 3e0f528) are reset_fec_short, ring_reset_packet, write_outstanding and
fec_enable_cut. Sign-off takes twelve runs at most, so each goes on in one of its runs after an
existing test (verification notes, Runs). The bench's reset rule became stricter with the mend: every
AXI valid and ready output and dec_valid must be low at each edge that samples rst_fec_n low, and at
the first edge after it, in every run.

On release 1.5's RTL (12732e7), in a checkout of its own with the new testbench, each new test fails
with its own rule (first error of each, in sign-off's chained runs)::

  reset_fec+reset_fec_short       ERROR 1986768000: m_axi_arvalid is 1 at the clk_fec edge that samples rst_fec_n low, where a valid must be low (AXI4 reset)
  reset_ring+ring_reset_packet    ERROR 2898140000: after rst_ring_n the ring node forwarded 2 bytes from 02 00, not a whole packet that arrived; ...
  ring+write_outstanding          ERROR 1129146000: 241 writes outstanding (AW taken, B not yet), the AXI4 master allows at most 240
  mbist_resets+fec_enable_cut     ERROR 1843614000: 2880 soft bits stored after FEC_ENABLE fell, 2880 of them at rows 2 to 5 of slot 0, with no frame start since; ...

With the stricter reset rule every one of the twelve runs also fails there at power-up, since BREADY
and RREADY are cleared only on the port reset's second or third edge (``ERROR 74000: m_axi_bready is 1
at the clk_fec edge that samples rst_fec_n low``). Run alone, as first written, the four tests failed
with the same rules, and the twelve older runs passed. In reset_fec_short the next commanded decode
took the beats of the read from before the reset, and 279 of its first 300 words were wrong. 40 of the
56 rounds of ring_reset_packet failed, among them the issue's case of bytes 1 to 5 leaving with the
command byte as the header. On the mended RTL (db0b7bd) all twelve runs pass in Verilator (163 s one after another) and in the
four-state simulator (``make -f tools/bench.mk bench-four-state``, 9 minutes at 617ca3b), and the
ring, front-end and infrastructure unit benches with their fail demos and the unit-bench mutants pass
as well.

Synthesis gives 37,259 cells (sign-off counts 37,250) and 6,908 registers, against 37,228 and 6,910:
the three flops of the clk_fec port reset go and the node's sampled-input flop comes in.

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - run
     - what it was
     - outcome
   * - route-23, first try
     - the mended RTL on route-22's die with release 1.5's flow
     - stopped at the placement stage's check: a tie cell off its row (DPL-0033,
       ``sg13g2_tiehi_1072``). A tie round had fixed it beside its load past the row's end, and the
       last round only freed it. The stage now legalizes once more after the rounds (705bd0c)
   * - route-23, second try
     - the same with the placement fix
     - stopped at the final stage's tie check: ``u_fft.mem_data[196]$_DFF_P_/RESET_B is 41.5 um from
       sg13g2_tiehi_466`` (limit 35). The stage moved the tie to the centre of its loads, which lay in
       an SRAM's halo, and the legalizer put it 31.6 um away. Freeing the cells within 12 um of it
       changed nothing, since there were few there. A load more than 29 um from its tie now gets a
       tie of its own beside it (705bd0c): two ties added, longest tie to load 34.6 um
   * - route-23
     - the release layout (below)
     - SIGNOFF PASS
   * - record, first try
     - ``make signoff SIGNOFF_ARGS="--record -j 8"`` with the four tests as runs of their own
     - failed design at once (``bench/runs: 16 runs (at most 12)``) and was stopped; the tests now go
       on in four existing runs (3e0f528)
   * - record, 2:1
     - the same at 617ca3b in the working checkout, with ``CPUS=0-3,12-14 THREADS=7
       ROUTE_CPUS=0-3,12-14 ROUTE_THREADS=7``
     - SIGNOFF PASS (29 passed; not applicable: frozen, rebuilt, levels, faults, record) in 67 minutes
       beside the extra DRC runs and the square's layout; own checks below
   * - release, 2:1
     - ``signoff run signoff/bbrx.toml --release -j 9`` on route-23's build at cb52e80, with the renewed
       record
     - SIGNOFF PASS (30 passed, record 16 of 16) in 61 minutes
   * - square-11
     - the square from the same synthesis and flow, built in the working checkout and again from a clean
       checkout of dab32d0 (final DEF sha256 dbde6fea in both)
     - SIGNOFF PASS, own checks pass (Square derivative, below)
   * - record, square
     - ``make OUTLINE=square signoff SIGNOFF_ARGS="--record -j 8"`` in the clean checkout of dab32d0,
       with ``CPUS=8-11 THREADS=4 ROUTE_CPUS=8-11 ROUTE_THREADS=4`` after ``make CPUS=12-14 THREADS=7
       synth`` (the synthesized netlist equals the working checkout's)
     - SIGNOFF PASS (28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record) in 67
       minutes beside the extra DRC runs and a CI run

No ECO, metal patch or hand edit is used: both layouts are new runs of the flow from the RTL, and
release 1.5's layouts stay rebuildable from their own commits.

Sign-off of the 2:1 block
=========================

The record run (route-23, final DEF sha256 b7c4eda9)::

  PASS  bench        18 of 18 items passed, 130 s
          note: the runs took 105 s in all; over 40 s makes gatesim and mutants slow
  PASS  electrical   28 of 28 items passed, 178 s
  PASS  slack        57 of 57 items passed, 179 s
  PASS  clocks       27 of 27 items passed, 436 s
  PASS  power        6 of 6 items passed, 1200 s
  PASS  ir           2 of 2 items passed, 1395 s
  PASS  lvs          13 of 13 items passed, 1487 s
  PASS  drc          3 of 3 items passed, 1649 s
  PASS  rtl          7 of 7 items passed, 2363 s
  PASS  gatesim      24 of 24 items passed, 3626 s
  PASS  mutants      2 of 2 items passed, 4004 s
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS bbrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The release run on the same build at cb52e80, with the record of the run above::

  PASS  slack        57 of 57 items passed, 217 s
  PASS  drc          3 of 3 items passed, 1334 s
  PASS  gatesim      24 of 24 items passed, 3322 s
  PASS  mutants      2 of 2 items passed, 3629 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS bbrx: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its worst setup is +0.589 ns (capture, slow, m_axi_rdata[0] into the R slice) and its worst hold
+0.082 ns (capture, fast, an FFT memory data register into a symbol buffer's data pin). The seven
survivors of the mutant draw are release 1.5's seven, one of them (``axi_master.sv:295``) at its new
line number.

The own checks ran after it in the same make call (44 minutes). All pass but two, which fail by small
margins::

  utilization: 52.53% = (cells 873102 um2 + macros 1195482 um2) / core 3937937 um2, 49811 cells, routed
  utilization: FAIL: 52.53% is outside 52.0% +/- 0.5 points
  clock_tree: slow clk_dsp: insertion 2.488 ns over release 1.1's 2.411 ns
  clock_tree: fast clk_dsp: insertion 1.037 ns over release 1.1's 0.993 ns

Sign-off has no bar on either. Synthesis barely changed, but placement and repair left 1,263 more
cells than on route-22 (11,081 um2 of cell area), and clk_dsp's trunk came to 27 taps at 3,075 um from
the root against route-22's 22 at 2,969 um, which adds about a tenth of a nanosecond. A die of n = 435
(about 52.3%) and a change of the trunk's taps would each need a new layout and a new whole sign-off,
and neither was run. Both stay open in the README. The other own checks pass: controllers, four-state
reset on the RTL and the netlist, scan shift, both long runs, gated share 96.7% (6,671 of 6,898),
scan_en's latest pin 9.67 ns against 25.19 ns, receive-only power 14.88 mW, self-test power 86.90 mW
(derived drop 0.169% and 0.124%), 77 fault runs on the RTL and the final netlist, the self-test cases
and the unit-bench mutants. The kit's extra DRC rules pass on route-23's GDS (drc 3 of 3, 2,404 s).


2:1 block against release 1.5
=============================

.. list-table::
   :header-rows: 1
   :widths: 30 24 24 22

   * - figure
     - release 1.5 (route-22)
     - release 1.6 (route-23)
     - run behind the new figure
   * - die
     - 2,916.48 x 1,458.24 um (4,252,928 um2)
     - the same
     - record run (size, goals)
   * - cells, synthesized / routed
     - 37,219 / 48,548 (sign-off's count)
     - 37,250 / 49,811
     - record run (size, placement)
   * - cell area, routed
     - 862,021 um2
     - 873,102 um2
     - record run
   * - utilization, routed
     - 52.25%
     - 52.53%, over the band's 52.5% (own check)
     - own utilization check
   * - setup, worst, sign-off (no fill)
     - +0.422 ns (recovery of rst_fec_n); data +0.507 ns
     - +0.589 ns (capture, slow, AXI read data into the R slice)
     - record run (slack)
   * - hold, worst, sign-off (no fill)
     - +0.082 ns (shift, fast)
     - +0.082 ns (capture, fast)
     - record run (slack)
   * - setup / hold, worst, with fill
     - +0.260 / +0.090 ns
     - +0.423 / +0.103 ns
     - the flow's route reports, every mode at slow and fast
   * - clk_dsp insertion, slow / fast; skew
     - 2.357 / 0.977 ns; 0.267 / 0.123 ns
     - 2.488 / 1.037 ns, over release 1.1's 2.411 / 0.993 ns; 0.243 / 0.127 ns
     - own clock tree check
   * - clk_fec insertion, slow / fast; skew
     - 2.135 / 0.894 ns; 0.215 / 0.105 ns
     - 2.144 / 0.896 ns; 0.199 / 0.100 ns
     - own clock tree check
   * - clk_dsp trunk
     - 2,969 um, 22 taps
     - 3,075 um, 27 taps
     - clock tree stage log
   * - power, workload, typical
     - 44.17 mW
     - 44.75 mW
     - record run (power)
   * - static IR drop, VDD / VSS
     - 0.078% / 0.054%
     - 0.087% / 0.064%
     - record run (ir)
   * - wirelength / vias
     - 2,944,599 um / 375,741
     - 2,997,444 um / 376,453
     - record run (routing)
   * - coverage, lines / branches
     - 97.1% / 95.2%
     - 96.9% / 95.2%
     - record run (coverage)
   * - mutants caught, all / control
     - 27 of 30 / 16 of 20
     - 27 of 30 / 16 of 20
     - record run (mutants)
   * - tie cells / longest tie
     - 1,435 / 31.4 um
     - 1,435 / 34.6 um
     - final stage's check
   * - ``frame_decode_cycles``
     - 390,338
     - 390,338
     - workload run

Square derivative
=================

Square-11 was built in the working checkout beside route-23 and again in a clean checkout of dab32d0
with ``make CPUS=12-14 THREADS=7 synth`` and ``make OUTLINE=square CPUS=8-11 THREADS=4
ROUTE_CPUS=8-11 ROUTE_THREADS=4``. The synthesized netlists are equal, and both final DEFs have sha256
dbde6fea. Its final stage added no tie (longest tie to load 33.9 um).

The record run in the clean checkout::

  PASS  electrical   28 of 28 items passed, 232 s
  PASS  slack        57 of 57 items passed, 235 s
  PASS  clocks       27 of 27 items passed, 1085 s
  PASS  lvs          13 of 13 items passed, 1382 s
  PASS  drc          3 of 3 items passed, 1490 s
  PASS  gatesim      24 of 24 items passed, 3581 s
  PASS  mutants      2 of 2 items passed, 4000 s
  SIGNOFF PASS bbrx-square: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Its own checks ran after it in the same make call (44 minutes) and all passed (make status 0):
utilization 52.15%, clock trees within 2.7 ns and skew within 0.35 ns at slow, gated share 96.7%,
scan_en's latest pin 8.13 ns, receive-only power 14.02 mW, self-test power 86.16 mW (derived drop
0.107% and 0.122%), the controllers, four-state reset, scan shift, both long runs, 77 fault runs on the
RTL and the final netlist, the self-test cases and the unit-bench mutants. The kit's extra DRC rules
pass on its GDS (drc 3 of 3, 2,141 s).

.. list-table::
   :header-rows: 1
   :widths: 30 24 24 22

   * - figure
     - release 1.5 (square-10)
     - release 1.6 (square-11)
     - run behind the new figure
   * - cells, routed
     - 48,554
     - 48,959
     - record run (placement)
   * - utilization, routed
     - 52.21%
     - 52.15%
     - own utilization check
   * - setup, worst, sign-off (no fill)
     - +0.599 ns
     - +0.731 ns (func, slow)
     - record run (slack)
   * - hold, worst, sign-off (no fill)
     - +0.099 ns (shift, fast)
     - +0.026 ns (func, fast, the estimator's quantizer into its packer)
     - record run (slack)
   * - setup / hold, worst, with fill
     - +0.289 / +0.002 ns
     - +0.406 / +0.048 ns
     - the flow's route reports
   * - clk_dsp insertion, slow / fast; skew
     - 2.277 / 0.942 ns; 0.285 / 0.129 ns
     - 2.398 / 1.022 ns; 0.335 / 0.192 ns
     - own clock tree check
   * - clk_fec insertion, slow / fast; skew
     - 2.026 / 0.845 ns; 0.200 / 0.100 ns
     - 2.046 / 0.855 ns; 0.225 / 0.109 ns
     - own clock tree check
   * - power, workload, typical
     - 43.59 mW
     - 43.79 mW
     - record run (power)
   * - static IR drop, VDD / VSS
     - 0.059% / 0.056%
     - 0.055% / 0.062%
     - record run (ir)
   * - Activ density after fill
     - 35.71%
     - 35.83%
     - record run (drc)
   * - extra DRC rules
     - pass (8,826 s)
     - pass (2,141 s)
     - ``signoff/bbrx_extra_drc.toml -D variant=-square``

Sign-off's hold on square-11 (+0.026 ns) is the thinnest margin of the release, and clk_dsp's slow
skew (0.335 ns) is close to the 0.35 ns bar.

Not run
=======

- The square's release run (``--release``); route-23's passed.
- Timing with fill in sign-off: sign-off's extraction still leaves the fill out (``signoff/pending``).
  Tried again on route-23: ``signoff run signoff/bbrx.toml --only parasitics`` read 502.397 pF of wire
  at slow on a copy of the final DEF without its FILLS section, the same as the record run on the
  filled DEF.
- The SRAM access power count (``scripts/macro_access_power.py``) and the count of gcell edges over the
  booked capacity.
