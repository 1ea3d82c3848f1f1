###########
Release 1.7
###########

Release 1.7 mends one defect of release 1.6's RTL and lays the block out again on both outlines. The layouts needed three
changes to the clock trunks, which also close the two own checks that route-23 failed. It adds no
function, and ID still reads 0x0BB50002. The 2:1 block is route-24 and the square derivative
square-12.

Defect
======

The rule is that of the decoder front-end notes (Frame slots): a frame is cut by ``cfg_fec_enable``
falling, between words as well. Release 1.6 read the enable as a level in IDLE and DECIDE only. While
the deinterleaver stayed in EMIT because its writes were held back (AWREADY or WREADY low, or 240
writes outstanding), and in OPEN_WAIT and BASE_WAIT, nothing looked at it, so a fall that was over
before the word state machine next reached IDLE or DECIDE was lost and the frame went on uncut.

The mend (d8dc87b) sets ``cut_held`` in every state while a frame is open or is being given a slot.
EMIT drops the rest of its word on a low enable and goes to IDLE, which takes the held cut once the
address pipeline and the AXI entry are empty. BASE_WAIT goes to IDLE instead of EMIT with a cut held,
and an open that finds no slot clears it. A fall after the last word has been emitted (DRAIN) leaves
the frame whole. No flop is added.

The test is fec_enable_hold (91ec279), run after mbist in sign-off's run list, since sign-off takes
twelve runs at most. The DRAM model holds AWREADY and WREADY low after 1,000 writes of a frame, inside
row 1, and 4,000 clk_fec cycles later CTRL goes to 1 and back to 3 within 20 clk_ring cycles. On
release 1.6's RTL (36f8d80) it fails::

  ERROR 1555549000: 1159 soft bits stored after the hold, 720 of them at rows 2 to 3 of slot 0, with no
  frame start since; a frame cut by FEC_ENABLE falling, between words or within one, ends at the fall,
  so only the word in flight may follow, 20 writes at most, all in row 1

On the mended RTL 5 soft bits of the word in flight are stored after the hold, all in row 1, and all
twelve runs pass in Verilator and in the four-state simulator (``make -f tools/bench.mk
bench-four-state``, 11 minutes). The 17 front-end unit tests pass, and the front-end lint is clean.
The test sees one timing point (1,000 writes, 4,000 cycles, 20 ring cycles), both write channels held
together, and a fall in EMIT only: falls in OPEN_WAIT, BASE_WAIT and DRAIN have no test.

Synthesis gives 37,355 cells (sign-off counts 37,346) and 6,908 registers, against release 1.6's
37,259 (37,250) and 6,908.

Clock trunks
============

On the mended RTL, release 1.6's flow gave a clk_dsp insertion of 2.550 / 1.071 ns at slow / fast,
against release 1.1's 2.411 / 0.993 ns. The tree stage's log, a trace of the clock path to the latest
pin and the first record run showed where the time went:

- The trunk was 3,559 um from the root to every tap, although the farthest tap lay 2,974 um from the
  root. The merge joined the nearest pair of taps first, and equal wire to unequal subtrees needed
  detours. Joining first the pair whose joined branch needs the least wire below it gives 2,972 um.
- A trunk stage of about 600 um took 0.155 ns at the slow corner, most of it the repeater's own
  delay. The repeater spacing limit went from 650 to 800 um, so each trunk has four stages, not five.
- With four stages, one clk_dsp repeater reached 9 taps before the next stage. Sign-off's electrical
  check failed on its fanout (``clock_trunk_dsp_9/X 9 (at most 8)``), and the repeater was also on the
  latest path. It now gets a copy beside it on the same feed, and each drives a share of the loads.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - layout (same placement from the tree stage on)
     - clk_dsp insertion, slow / fast
     - clk_dsp skew, slow / fast
     - outcome
   * - release 1.6's flow
     - 2.550 / 1.071 ns
     - 0.228 / 0.129 ns
     - insertion over release 1.1's
   * - merge by least wire
     - 2.429 / 1.016 ns
     - 0.248 / 0.113 ns
     - insertion over release 1.1's
   * - and a sink cluster diameter of 120 um
     - 2.641 ns at the tree stage
     - not measured
     - stopped after the tree stage
   * - and single-load tree buffers removed
     - 2.394 / 0.997 ns
     - 0.323 / 0.153 ns
     - fast insertion over release 1.1's, clk_fec slow skew 0.335 ns; left out
   * - and spacing of 800 um (e78aa9d)
     - 2.362 / 0.977 ns
     - 0.256 / 0.120 ns
     - own checks pass; sign-off fails electrical on the fanout
   * - and the copied repeater (47a9b4e): route-24
     - 2.243 / 0.934 ns
     - 0.240 / 0.117 ns
     - own clock check passes, sign-off (below)

The figures are the own clock check's on the hand-off SPEF of each layout, except the third row's,
which is the tree stage's estimate. A fifth layout with both the removed buffers and the spacing
reached 2.275 ns at the tree stage and was not measured after routing. The square's trunks have 8 taps
each, so no repeater there drives more than 8 loads, and its layout is the same with and without the
copying step (final DEF sha256 6ca68f80 both times).

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 14 44 42

   * - run
     - what it was
     - outcome
   * - record, first try
     - ``make signoff SIGNOFF_ARGS="--record -j 8"`` at e78aa9d (merge by least wire, 800 um)
     - SIGNOFF FAIL: electrical 19 of 28, fanout of ``clock_trunk_dsp_9`` 9 against 8 in every mode
       and corner, 28 groups passed; its own checks were stopped
   * - route-24
     - the release layout, built again at 47a9b4e with the copied repeater
     - SIGNOFF PASS (29 passed) in the record run ``make signoff SIGNOFF_ARGS="--record -j 8"`` at
       dc7bee1 in the working checkout, with ``CPUS=0-3 THREADS=4 ROUTE_CPUS=0-3 ROUTE_THREADS=4``;
       own checks below
   * - square-12
     - the square, built at e78aa9d and again at dc7bee1 in a clean checkout (final DEF sha256
       6ca68f80 both times)
     - SIGNOFF PASS (28 passed) in the record run ``make OUTLINE=square signoff SIGNOFF_ARGS="--record
       -j 8"`` in the clean checkout of dc7bee1, with ``CPUS=8-11 THREADS=4 ROUTE_CPUS=8-11
       ROUTE_THREADS=4`` after ``make CPUS=8-11 THREADS=4 synth``; own checks below

No ECO, metal patch or hand edit is used: both layouts are new runs of the flow from the RTL, and
release 1.6's layouts stay rebuildable from their own commits (617ca3b and dab32d0).

Sign-off of the 2:1 block
=========================

The record run (route-24, final DEF sha256 79d99af1), 72 minutes beside the square's layout, the
square's extra DRC rules and the parasitics runs below::

  PASS  electrical   28 of 28 items passed, 355 s
  PASS  slack        57 of 57 items passed, 488 s
  PASS  clocks       27 of 27 items passed, 719 s
  PASS  bench        18 of 18 items passed, 961 s
  PASS  power        6 of 6 items passed, 1381 s
  PASS  drc          3 of 3 items passed, 1579 s
  PASS  ir           2 of 2 items passed, 1661 s
  PASS  rtl          7 of 7 items passed, 2400 s
  PASS  gatesim      24 of 24 items passed, 3660 s
  PASS  mutants      2 of 2 items passed, 4144 s
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS bbrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its worst setup is +0.741 ns (func and capture, slow, a symbol buffer's read data into the FFT's bank
register) and its worst hold +0.093 ns (every mode, fast, between two registers of the estimator's
buffer). The mutant draw left eight survivors: release 1.6's seven and ``mbist_controller.sv`` 328,
``u_mbist_dsp.any_fail`` stuck at 0, which no bench run can show, since none has a faulty SRAM. Written
into a copy for the DSP controller alone, it fails 37 of the 77 fault runs' cases, stuck0_buffer2
among them (``make -f tools/checks.mk mbist-mutant-any-fail``, 4387046).

The own checks ran after it in the same make call (46 minutes) and all passed (make status 0)::

  utilization: PASS: 52.27%, every region at most 0.60
  clock_tree: PASS (insertion at most 2.7 ns and release 1.1's, skew at most 0.6 ns, 0.35 ns slow, both corners)
  gated_share: PASS: 96.7% of 6898 functional flops behind a functional gate
  scan_en: 6898 scan flops, 1253 clock gates, limit 25.194 ns, worst slack 17.459 ns
  receive_only_power_mw 14.66
  mbist_power: both tests at once (dsp + fec - idle): 86.799 mW, SRAMs 66.375 mW (76.5%)
  unit_mutants: PASS

The controllers, four-state reset on the RTL and the netlist, scan shift (12 chains of 524 to 591
flops), both long runs, the 77 fault runs on the RTL and the final netlist and the self-test cases pass
as well. The kit's extra DRC rules pass on route-24's GDS (drc 3 of 3, 2,413 s).

2:1 block against release 1.6
=============================

.. list-table::
   :header-rows: 1
   :widths: 30 24 24 22

   * - figure
     - release 1.6 (route-23)
     - release 1.7 (route-24)
     - run behind the new figure
   * - cells, synthesized / routed
     - 37,250 / 49,811 (sign-off's count)
     - 37,346 / 48,791
     - record run (size, placement)
   * - cell area, routed
     - 873,102 um2
     - 862,762 um2
     - record run
   * - utilization, routed
     - 52.53%, over the band's 52.5%
     - 52.27%
     - own utilization check
   * - setup, worst, sign-off (no fill)
     - +0.589 ns
     - +0.741 ns
     - record run (slack)
   * - hold, worst, sign-off (no fill)
     - +0.082 ns
     - +0.093 ns
     - record run (slack)
   * - setup / hold, worst, with fill
     - +0.423 / +0.103 ns
     - +0.440 / +0.013 ns (the hold at m_axi_araddr[13] in shift mode against its port budget, +0.012 ns
       there with the fill removed, +0.151 ns in sign-off)
     - the flow's route reports, every mode at slow and fast
   * - clk_dsp insertion, slow / fast; skew
     - 2.488 / 1.037 ns; 0.243 / 0.127 ns
     - 2.243 / 0.934 ns; 0.240 / 0.117 ns
     - own clock tree check
   * - clk_fec insertion, slow / fast; skew
     - 2.144 / 0.896 ns; 0.199 / 0.100 ns
     - 2.143 / 0.888 ns; 0.221 / 0.099 ns
     - own clock tree check
   * - clk_dsp / clk_fec trunk
     - 3,075 um, 27 taps / not recorded
     - 2,972 um, 25 taps, 4 stages / 2,897 um, 8 taps, 4 stages
     - clock tree stage log
   * - power, workload, typical
     - 44.75 mW
     - 44.36 mW
     - record run (power)
   * - static IR drop, VDD / VSS
     - 0.087% / 0.064%
     - 0.078% / 0.054%
     - record run (ir)
   * - wirelength / vias
     - 2,997,444 um / 376,453
     - 3,039,551 um / 377,276
     - record run (routing)
   * - coverage, lines / branches
     - 96.9% / 95.2%
     - 97.1% / 95.2%
     - record run (coverage)
   * - mutants caught, all / control
     - 27 of 30 / 16 of 20
     - 26 of 30 / 16 of 20
     - record run (mutants)
   * - tie cells / longest tie
     - 1,435 / 34.6 um
     - 1,427 / 31.7 um
     - final stage's check
   * - ``frame_decode_cycles``
     - 390,338
     - 390,338
     - workload run

Square derivative
=================

Square-12 was built in a clean checkout with ``make CPUS=8-11 THREADS=4 synth`` (the synthesized
netlist equals the working checkout's) and ``make OUTLINE=square CPUS=8-11 THREADS=4 ROUTE_CPUS=8-11
ROUTE_THREADS=4``, first at e78aa9d and again at dc7bee1 with the repeater copying, which finds no
trunk net over 8 loads there. Both final DEFs have sha256 6ca68f80, so the partial timing run and the
extra DRC run on the first build hold for the record build.

The record run in the clean checkout (67 minutes, beside the 2:1 block's own checks and a CI run)::

  PASS  electrical   28 of 28 items passed, 408 s
  PASS  slack        57 of 57 items passed, 458 s
  PASS  clocks       27 of 27 items passed, 548 s
  PASS  lvs          13 of 13 items passed, 745 s
  PASS  drc          3 of 3 items passed, 1282 s
  PASS  gatesim      24 of 24 items passed, 3670 s
  PASS  mutants      2 of 2 items passed, 3990 s
  SIGNOFF PASS bbrx-square: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Its worst setup is +0.778 ns (func and capture, slow, a symbol buffer's read data) and its worst hold
+0.091 ns (shift, fast, the ring's dsp link into a setting gate's enable). Its mutant draw caught 27
of 30 and 16 of 20, and left release 1.6's seven survivors.

Its own checks ran after it in the same make call (46 minutes) and all passed (make status 0):
utilization 52.11%, clock trees within 2.7 ns and skew within 0.35 ns at slow, gated share 96.7%,
scan_en's latest pin 9.10 ns, receive-only power 12.90 mW, self-test power 84.88 mW (derived drop
0.102% and 0.100%), the controllers, four-state reset, scan shift, both long runs, 77 fault runs on the
RTL and the final netlist, the self-test cases and the unit-bench mutants. The kit's extra DRC rules
pass on its GDS (drc 3 of 3, 2,222 s).

.. list-table::
   :header-rows: 1
   :widths: 30 24 24 22

   * - figure
     - release 1.6 (square-11)
     - release 1.7 (square-12)
     - run behind the new figure
   * - cells, routed
     - 48,959
     - 48,885
     - record run (placement)
   * - utilization, routed
     - 52.15%
     - 52.11%
     - own utilization check
   * - setup, worst, sign-off (no fill)
     - +0.731 ns
     - +0.778 ns
     - record run (slack)
   * - hold, worst, sign-off (no fill)
     - +0.026 ns (func, fast)
     - +0.091 ns (shift, fast)
     - record run (slack)
   * - setup / hold, worst, with fill
     - +0.406 / +0.048 ns
     - +0.488 / +0.100 ns
     - the flow's route reports
   * - clk_dsp insertion, slow / fast; skew
     - 2.398 / 1.022 ns; 0.335 / 0.192 ns
     - 2.144 / 0.888 ns; 0.220 / 0.109 ns
     - own clock tree check
   * - clk_fec insertion, slow / fast; skew
     - 2.046 / 0.855 ns; 0.225 / 0.109 ns
     - 1.888 / 0.787 ns; 0.188 / 0.092 ns
     - own clock tree check
   * - clk_dsp / clk_fec trunk
     - not recorded
     - 2,396 um, 8 taps, 3 stages / 2,260 um, 8 taps, 3 stages
     - clock tree stage log
   * - power, workload, typical
     - 43.79 mW
     - 42.87 mW
     - record run (power)
   * - static IR drop, VDD / VSS
     - 0.055% / 0.062%
     - 0.052% / 0.050%
     - record run (ir)
   * - Activ density after fill
     - 35.83%
     - 35.77%
     - record run (drc)
   * - extra DRC rules
     - pass (2,141 s)
     - pass (2,222 s)
     - ``signoff/bbrx_extra_drc.toml -D variant=-square``

Not run
=======

- The release runs (``--release``) of either outline.
- Timing with fill in sign-off: sign-off's extraction still leaves the fill out (``signoff/pending``).
  Tried again: ``signoff run signoff/bbrx.toml --only parasitics`` read 505.043 pF of wire at slow on
  route-24 and 490.722 pF on square-12, each the same on the final DEF and on a copy without its FILLS
  section, and route-24's slow SPEFs of the two differ only in their date line.
- The SRAM access power count (``scripts/macro_access_power.py``) and the count of gcell edges over the
  booked capacity.
