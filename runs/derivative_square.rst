##########################
Derivative: square outline
##########################

The square derivative is the block of release 1.3 on a square die, for floorplan slots that the 2:1
die does not fit. It has the same RTL, synthesized netlist, constraints, scan limits, grid layers,
clock plan and flow settings. The 2:1 layout (route-16) stays the block's release. The outline is a
parameter of the flow (``make OUTLINE=square``), whose own values stand in ``flow/outline_square.tcl``,
and every stage script is shared with the 2:1 outline. The specification gives the plan (Derivative in
a square outline), and the design review gives its review's findings (DR-34 to DR-38).

Derivation
==========

Route-16 has 815,524 um2 of cells and 1,195,482 um2 of SRAMs over 3,858,118 um2 of core. A square core
of that area is 1,964.2 um a side. With the 2:1 die's 35 um margin and a die side on both track
pitches (a multiple of 3.36 um), the die is 2,036.16 um a side and the core 1,966.08 by 1,961.82 um.

The 784 um wide SRAMs leave room for two macro columns, and the symbol buffers' two columns with their
100 um gap take 1,669 um of the 1,966 um core. The buffers keep their 2:1 arrangement at the south. The
east column of the 2:1 die (FIFO pair, traceback, Viterbi region, staging) cannot stand beside them, so
it is hung from the north above their east column, with the staging macro 122.4 um under the core's
top as on the 2:1 die. That leaves 39.2 um between the buffers and the FIFO pair, two edges without
pins. The estimator stands 171.5 um above the buffers, centred between the west edge and the FIFO pair.
The macro placement script derives each of these from the core and the macro sizes; the 2:1 outline's
file keeps the east column on the south edge and the estimator at its old offset.

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - run
     - what it was
     - outcome
   * - square-1
     - the flow with the square outline, the plan's macro placement and every setting of release 1.3
     - placement: setup +0.707 ns (clk_dsp, slow, estimated), no failing setup endpoint. Global route:
       no edge short of tracks, tightest area 106% of what the detailed router can fill at the
       estimator's east end (0.2% of the die above 100%), setup +0.57 and hold +0.01 ns on the global
       routes. Routed with 0 violations and 0 antenna faults; route reports with fill +0.294 / +0.093
       ns; own clock check passes (slow skew 0.280 / 0.286 ns)
   * - square-1, first record run
     - ``make OUTLINE=square signoff`` with ``--record`` from a clean checkout of 74ebde7, beside CI, the
       extra DRC rules and other runs
     - the same layout (final DEF sha256 e688a1db). Every check that ended passed but gatesim: two
       seeds of failed_writes on the final netlist had no verdict after the 20-minute time-out. The run
       was stopped. The extra rules passed on its GDS (862 rules, 0 markers)
   * - square-1, record run
     - ``make OUTLINE=square signoff`` with ``--record`` from a clean checkout of 55cd966, sign-off's
       time-outs doubled (``patience = 2``), its sign-off run alone on the machine
     - SIGNOFF PASS (29 passed, 14 figures recorded as bbrx-square) and every own check passing, in 130
       minutes, the last 50 beside the release run and the extra DRC rules
   * - square-1, release run
     - ``signoff run signoff/bbrx.toml -D variant=-square --release`` at dcd0e7a (the renewed record) on that build, and
       the extra DRC rules (``signoff/bbrx_extra_drc.toml -D variant=-square --only drc``) on its GDS
     - SIGNOFF PASS (30 passed, record 16 of 16) in 70 minutes. The extra rules passed on the same GDS
       (sha256 3c12d12a, 862 rules, 0 markers) in 37 minutes

The first placement already met timing at every stage, and the global route had no overflow, so the
layout went to detailed routing without a change. The review of the plan came back after square-1 had
been placed and routed. Its findings changed the plan's text and the utilization check's regions, not
the layout, so square-1 is the layout that was signed off.

The failed_writes run on the final netlist needs about 1,040 s of CPU time, 87% of the gate-level
time-out, and release 1.3's record run had passed it with 17 to 19 minutes of wall time. Beside CI, the
extra DRC rules and the own checks, two of its seeds ran out of time. Sign-off's time-outs are now
doubled for both outlines, which changes no bar.

Square against 2:1
==================

.. list-table::
   :header-rows: 1
   :widths: 26 24 26 24

   * - figure
     - 2:1 (route-16, release 1.3)
     - square (square-1)
     - run behind the square figure
   * - die, width x height
     - 2,889.60 x 1,444.80 um (4,174,894 um2)
     - 2,036.16 x 2,036.16 um (4,145,948 um2)
     - sign-off (size, goals)
   * - core, width x height
     - 2,819.52 x 1,368.36 um (3,858,118 um2)
     - 1,966.08 x 1,961.82 um (3,857,095 um2)
     - sign-off (placement)
   * - utilization, routed
     - 52.12%, densest region 0.512
     - 52.31%, densest region 0.541 (viterbi)
     - own utilization check
   * - cells, synthesized / routed
     - 35,473 / 46,503
     - 35,473 / 47,693
     - sign-off (size, placement)
   * - cell area without fill
     - 815,524 um2
     - 822,043 um2
     - sign-off (placement)
   * - wirelength, routed / vias
     - 2,646,070 um / 347,389
     - 2,590,618 um / 354,810
     - sign-off (routing)
   * - worst congestion, last global route
     - 110% of what the detailed router can fill at the estimator's west end, 0.2% of the die over 100%
     - 106% at the estimator's east end, 0.2% of the die over 100%, no edge short of tracks
     - global route log (GRT-9011)
   * - clock trunk, root to every tap: clk_dsp / clk_fec
     - 2,870 / 2,913 um
     - 2,446 / 2,341 um
     - clock tree stage log
   * - setup, worst, sign-off (no fill)
     - +0.582 ns (clk_dsp, func and capture, slow)
     - +0.389 ns (clk_dsp, func and capture, slow, SRAM read data into ``u_fft.bank_data``)
     - sign-off (slack)
   * - hold, worst, sign-off (no fill)
     - +0.059 ns (fast)
     - +0.079 ns (fast, every mode)
     - sign-off (slack)
   * - setup / hold, worst, with fill
     - +0.417 / +0.026 ns
     - +0.294 / +0.093 ns (func and capture clk_dsp slow / clk_dsp fast and shift scan_clk fast)
     - the flow's route reports, every mode at slow and fast
   * - skew, slow: clk_dsp / clk_fec
     - 0.255 / 0.317 ns
     - 0.280 / 0.286 ns
     - own clock tree check, hand-off SPEF with fill
   * - skew, fast: clk_dsp / clk_fec
     - 0.112 / 0.151 ns
     - 0.139 / 0.142 ns
     - own clock tree check
   * - insertion, slow: clk_dsp / clk_fec
     - 2.285 / 2.192 ns
     - 2.274 / 2.040 ns
     - own clock tree check
   * - insertion, fast: clk_dsp / clk_fec
     - 0.945 / 0.911 ns
     - 0.944 / 0.865 ns
     - own clock tree check
   * - static IR drop, VDD / VSS
     - 0.059% / 0.081%
     - 0.062% / 0.050% (0.747 / 0.597 mV)
     - sign-off (ir)
   * - global density after fill: Activ, GatPoly
     - 36.40%, 22.77%
     - 35.94%, 22.79%
     - sign-off (drc, density deck)
   * - global density after fill: Metal1 to Metal5
     - 43.73, 40.98, 41.45, 45.98, 37.78%
     - 43.57, 40.64, 41.78, 45.77, 38.59%
     - as above; the limits are 35 to 60%
   * - global density after fill: TopMetal1, TopMetal2
     - 31.33%, 36.65%
     - 32.00%, 36.58%
     - as above; the limits are 25 to 70%
   * - DRC markers, main rules and density / extra rules
     - 0 / 0
     - 0 / 0 (862 rules with density)
     - sign-off (drc), ``signoff/bbrx_extra_drc.toml -D variant=-square``
   * - power, workload, typical
     - 42.27 mW (52.09 mW counted)
     - 41.72 mW (51.54 mW counted)
     - sign-off (power), ``scripts/macro_access_power.py``
   * - power, receive only, typical
     - 13.01 mW
     - 12.24 mW
     - own checks (power-receive)
   * - functional flops gated
     - 96.7%, lowest unit 76.4%
     - 96.7% (6,271 of 6,488), lowest unit 76.4% (FIFO)
     - own checks (gating)
   * - scan_en, latest pin, slow
     - 7.17 ns
     - 5.54 ns
     - own checks (scan_en)
   * - tie cells, count / longest tie to load
     - 2,715 / 32.9 um
     - 2,683 / 30.5 um
     - final stage's tie check
   * - scan chains
     - 12, 462 to 550 flops
     - 12, 462 to 550 flops
     - floorplan check

The square's trunks are shorter because its farthest registers lie nearer the west edge's controllers
(about 2,950 um Manhattan against 3,490 um), and the insertion fell by 0.01 and 0.15 ns at slow. Skew at
slow is higher on clk_dsp (0.280 against 0.255 ns) and lower on clk_fec. The worst setup with fill is
in the FFT's butterfly, a path of logic depth whose capture register's clock arrives 0.18 ns before its
launch register's. The east strip beside the symbol buffers took no cells (density 0.000), and the
north-west corner almost none (0.042), so the square has room the placer did not need.

Lines of the square's release run at dcd0e7a:

.. code-block:: text

   PASS  slack        57 of 57 items passed, 265 s
   PASS  clocks       27 of 27 items passed, 565 s
   PASS  drc          3 of 3 items passed, 2028 s
   PASS  ir           2 of 2 items passed, 2067 s
   PASS  gatesim      20 of 20 items passed, 3738 s
   PASS  mutants      2 of 2 items passed, 4164 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS bbrx-square: 30 passed; not applicable: frozen, rebuilt, levels, faults

What failed or went unchecked
=============================

- The first record run failed gatesim by time-out (two seeds of failed_writes on the final netlist) and
  was stopped; the second, with the time-outs doubled, is the record.
- Timing with fill stays the ``fill_timing`` item of ``signoff/pending``: on square-1's final DEF,
  sign-off extracted 423.158 pF of wire at slow with and without the fill. The flow's route reports with
  fill stand in (+0.294 ns setup, +0.093 ns hold).
- The plan's IR estimate fed the grid from the ring alone. Sign-off feeds it from every TopMetal2 pin
  shape (34 for VDD and 35 for VSS on the square, 24 and 25 on the 2:1 die), so its figure does not test
  that estimate.
- The strip east of the symbol buffers and the north-west corner are nearly empty, so a smaller core
  would fit the cells, but the outline is held at the 2:1 die's utilization by the specification.
- The own receive-only power run, 4 minutes on a quiet machine, took 29 of its 30 minutes when the own
  checks first ran on copies of square-1's files beside the first record run, CI and the extra rules.
- Commit 69ac472 says that the floorplan check gives the wide outline's placed design "the same lines";
  its first line changed from die_aspect to die_size, and every other line is the same.
- The 2:1 layout's make signoff was not repeated. Its final DEF, rebuilt from synthesis with the
  outline scripts, is byte-identical to route-16's (sha256 c47e746b, the input that release 1.3's
  release run recorded), and so are the synthesized netlist and the floorplan, placement, clock tree,
  global route and detailed route DEFs. Its release run with release 1.4's configuration (the outline
  variable and the doubled time-outs) at dcd0e7a on route-16's build ended in SIGNOFF PASS (30 passed,
  record 16 of 16) in 73 minutes. Its own checks stand from release 1.3's make signoff.
