###########
Release 1.5
###########

Release 1.5 adds an at-speed self-test of the nine SRAMs, run over the register ring with no new port
(specification and interface, Memory self-test). The plan and the interface's registers and cases
came first, then a review of them (DR-39 to DR-49, each fixed in the plan), then the RTL
(``runs/rtl_freeze.rst``), the bench runs mbist and mbist_resets, the fault runs and the own checks of
the self-test's power, clock pins and gated share. The layout went through the same flow on both
outlines, each on a die derived again from the synthesized area. Three flow scripts changed on the
way, each for a failure that a run showed (Runs, below), and two more for the square alone after
route-22 had signed off. The 2:1 block is route-22 and the square derivative square-10.

From a clean checkout of 84bb4aa, ``make signoff`` built every stage of the 2:1 block to the GDS and
the views, ran the whole sign-off with ``--record`` and the own checks. The square was built in the
same checkout, its own checks run, and its whole sign-off started with ``--record``, which failed
(Square derivative, below). Both final DEFs were byte-identical to those of the working build that the
runs below judged (sha256 297b8f5c on the 2:1 die, e0104003 on square-7). 3049b5a then changed the
tree stage for the square alone and rebuilds route-22 byte for byte, as do 8f431b1 (the final stage's
second slew repair) and 7403609 (the square's Metal2 fill). From a clean checkout of 7403609,
``make OUTLINE=square signoff`` built square-10 and its whole sign-off with ``--record`` ended in
SIGNOFF PASS. The other commits after 84bb4aa change no flow stage, constraint or RTL. They add own
checks and correct the unit testbenches (Own checks, below).

Plan against layout
===================

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - plan (specification, Memory self-test)
     - measured
   * - flops added
     - 375
     - 412 (6,910 registers in synthesis against 6,498)
   * - cell area added, synthesis
     - 40,900 um2 estimated for the routed cells
     - 33,245 um2 synthesized (608,202 against 574,957 um2 of standard cells)
   * - die, 2:1
     - n = 434 or 435, from the synthesized area times route-16's growth of 1.38
     - n = 434, 2,916.48 x 1,458.24 um, 4,252,928 um2 (goal 4,283,000)
   * - utilization, 2:1
     - 52.07% from the synthesized area
     - 52.25% on route-22
   * - die, square
     - 614 steps in the plan's first estimate, 613 from the synthesized area
     - 613 steps, 2,059.68 um, 4,242,282 um2
   * - utilization, square
     - 51.94% from the synthesized area
     - 52.18% on square-7, 52.20% on square-8
   * - test time
     - 12,294 cycles a domain, 103.25 and 106.90 us
     - every test of the bench within its polls' bound of 12,294 cycles (mbist, mbist_resets)
   * - timing of the BIST pins and the new read paths
     - 6.2 ns of budget to the farthest macro; FIFO port A read data 0.94 ns
     - no self-test path among the failing ones in any run; FIFO port A read data +0.751 ns (2:1)
       and +0.729 ns (square-7) at slow, the flow's extraction with fill
   * - clock sinks added
     - 11 (7 in clk_dsp, 4 in clk_fec)
     - 14 SRAM clock pins in clk_dsp and 8 in clk_fec, each BIST pin on its port's leaf net (own clock
       check)
   * - gated share of the self-test
     - above 70%
     - 97.1% (203 of 209 flops, the FIFO lock's six ungated)

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - run
     - what it was
     - outcome
   * - route-17
     - release 1.5's RTL on the 2:1 die of n = 434 with release 1.4's flow
     - setup -0.938 ns at slow after the last repair (77 endpoints in clk_dsp and 52 in clk_fec: the
       derotator's products, the butterfly and the path metrics). The global-route repair had reached
       +0.367 ns and was taken back, because hold at the BIST data pins and at one FIFO data pin was
       still short when it began, and the repair takes all its work back when it leaves hold worse.
       The repair after routing only resizes and ended at -0.86 ns
   * - route-18
     - hold repaired before setup at global route
     - setup +0.303 ns and hold +0.090 ns, but the clock check failed: clk_dsp's insertion 2.489 ns at
       slow and 1.021 ns at fast against release 1.1's 2.411 and 0.993 ns, and two BIST clock pins on
       a neighbouring leaf of their port's clock pin
   * - route-19
     - each BIST clock pin moved onto its port's leaf after the tree, clk_dsp's taps of at most 40 pins
     - the tree builder put two more levels under one clk_dsp tap while timing its trees, and the
       domain's latest register came to 2.546 ns at the tree stage. Stopped there
   * - route-20
     - leaf trees built without timing and without the time behind the gates
     - insertion 2.256 ns, but the SRAM clock pins now came 0.5 ns before the latest registers: skew
       0.503 ns (clk_dsp) and 0.468 ns (clk_fec) against 0.35 ns
   * - route-21
     - leaf trees built without timing, with the time behind the gates
     - clock check passed (2.326 and 0.970 ns, skew 0.240 ns), setup -0.308 ns at slow. A symbol
       buffer's read data register, at its SRAM pin, drives 0.233 pF of wire to the butterfly 600 to
       800 um away, which its global route had read 0.8 ns better
   * - route-22
     - global-route setup repair aimed at 0.9 ns instead of 0.3 ns
     - the release layout (below)
   * - square-2 to square-7
     - the same steps on the square, from the same netlist
     - square-2 met timing (+0.180 ns) with five BIST clock pins on neighbouring leaves, square-6 (as
       route-21) missed setup by 0.133 ns in the butterfly, and square-7 (as route-22) passed the
       flow's reports and own checks but failed sign-off's electrical check (Square derivative, below)
   * - square-8
     - the square with taps of 480 pins in both domains
     - its record run failed electrical on one SRAM data pin's slew (Square derivative, below)
   * - square-9
     - slew, capacitance and fanout repaired again after the final stage's hold repairs
     - its record run failed the kit's Metal2 density in two 800 um windows (24.4% against 25%)
   * - square-10
     - Metal2 fill 0.6 um from the wires on the square
     - the derivative's layout (Square derivative, below)
   * - record, 2:1
     - ``make signoff SIGNOFF_ARGS="--record -j 8"`` from a clean checkout of 84bb4aa, with
       ``CPUS=0-3,12-14 THREADS=7 ROUTE_CPUS=0-3,12-14 ROUTE_THREADS=7``
     - SIGNOFF PASS (28 passed, not applicable: lock, frozen, rebuilt, levels, faults, record) in 91
       minutes beside the square's layout and own checks, CI and the extra DRC runs. Every own check
       passed but the self-test power (Own checks, below)
   * - release, 2:1
     - ``signoff run signoff/bbrx.toml --release -j 9`` on the same build, with the renewed record
     - SIGNOFF PASS (29 passed, record 16 of 16) in 98 minutes
   * - record, square
     - ``signoff run signoff/bbrx.toml -D variant=-square --record -j 12`` on the square's build in the
       same checkout, started once the 2:1 release run had ended
     - failed electrical after 9 minutes and was stopped: clk_dsp's trunk repeater clock_trunk_dsp_10
       drove 13 taps against the fanout limit of 8, in every mode and corner. With taps of at most 40
       pins the square's shorter trunk joins many taps at one branch point. The limit of 40 now holds
       on the wide outline alone (square-8, below)
   * - record, square-8
     - ``make OUTLINE=square signoff SIGNOFF_ARGS="--record -j 12"`` in the same checkout, at 91918c1
     - failed electrical (slew at one SRAM pin at slow) and was stopped
   * - record, square-9
     - the same from a clean checkout of 8f431b1
     - failed drc (M2Fil.h) and was stopped after gatesim passed
   * - record, square-10
     - the same from a clean checkout of 7403609, with ``CPUS=8-11 THREADS=4 ROUTE_CPUS=8-11
       ROUTE_THREADS=4`` after ``make CPUS=0-3,12-14 THREADS=7 synth``
     - SIGNOFF PASS (28 passed, not applicable: lock, frozen, rebuilt, levels, faults, record) in 58
       minutes beside the extra DRC runs
   * - release, square-10
     - ``signoff run signoff/bbrx.toml -D variant=-square --release -j 9`` on the same build at
       b4df1f2, with the square's renewed record
     - SIGNOFF PASS (29 passed, record 16 of 16) in 69 minutes beside the square's own checks and the
       extra DRC runs

The global route's repair. Setup repair at global route reached +0.367 ns on route-17, and then the
whole of it was taken back, since hold was still short at the BIST data pins of the symbol buffers and
the estimator and at a FIFO data pin when it began. The route stage then started from -2.5 ns, and the
repair after routing, which only resizes, could not make that up. Hold is now repaired before setup
as well as after it. On route-21 the repair after routing still started from -0.47 ns, all of it on
nets from the symbol buffers' read data registers, which stand at the SRAM pins, to the butterfly. The
global routes read these nets up to 0.8 ns better than their routed wires, so setup is now repaired to
0.9 ns at global route. That took 4,600 um2 of cells more than a margin of 0.3 ns.

The clock trees. The self-test's read data registers under the FIFO's port A pulled clk_dsp's farthest
tap 110 um east, and the trunk, equally long to every tap, grew from 2,865 to 2,969 um. A tap of 158
pins then needed a third buffer level, and the domain's insertion went over release 1.1's. Taps of at
most 40 pins keep every leaf tree to two levels, and clk_fec keeps its limit of 480, since more taps
there lengthen its trunk instead. The tree builder, timing its trees, still delayed one tap by two
levels, so it now builds them without timing, and setup and hold repair follow as before. Building
them also without the time behind the gates (route-20) left the SRAM clock pins half a nanosecond
early, which the gate balance does not pad. The builder had also hung some BIST clock pins on a leaf
beside their port's clock pin, within 5 ps of it, and each is now moved onto its port's net after the
tree.

Sign-off
========

The record run::

  PASS  slack        57 of 57 items passed, 385 s
  PASS  clocks       27 of 27 items passed, 1152 s
  PASS  power        6 of 6 items passed, 2411 s
  PASS  ir           2 of 2 items passed, 2632 s
  PASS  drc          3 of 3 items passed, 3072 s
  PASS  lvs          13 of 13 items passed, 3373 s
  PASS  gatesim      24 of 24 items passed, 4358 s
  PASS  mutants      2 of 2 items passed, 5470 s
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS bbrx: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Its mutant draw took five mutants from the self-test's logic: three in ``mbist_controller`` (two
caught by mbist_resets, one proved equivalent), one in ``mbist_compare`` and one in the FIFO lock's
grant condition in ``bbrx`` (both caught by mbist_resets). The seven survivors are release 1.4's seven
at their new line numbers (verification notes, Coverage and mutants).

2:1 block against release 1.4
=============================

.. list-table::
   :header-rows: 1
   :widths: 30 24 24 22

   * - figure
     - release 1.4 (route-16)
     - release 1.5 (route-22)
     - run behind the new figure
   * - die, width x height
     - 2,889.60 x 1,444.80 um (4,174,894 um2)
     - 2,916.48 x 1,458.24 um (4,252,928 um2)
     - record run (size, goals)
   * - utilization, routed / densest region
     - 52.12% / 0.512
     - 52.25% / 0.556 (viterbi)
     - own utilization check
   * - cells, synthesized / routed
     - 35,473 / 46,503
     - 37,228 / 48,548
     - synthesis log, record run (placement)
   * - registers
     - 6,498
     - 6,910
     - synthesis log
   * - setup, worst, sign-off (no fill)
     - +0.582 ns (clk_dsp, func and capture, slow)
     - +0.422 ns (recovery of rst_fec_n, shift and capture, slow); data paths +0.507 ns (clk_dsp, func
       and capture, slow, SRAM read data into the butterfly)
     - record run (slack)
   * - hold, worst, sign-off (no fill)
     - +0.059 ns (fast)
     - +0.082 ns (shift, fast)
     - record run (slack)
   * - setup / hold, worst, with fill
     - +0.417 / +0.026 ns
     - +0.260 / +0.090 ns
     - the flow's route reports, every mode at slow and fast
   * - insertion, slow / fast: clk_dsp
     - 2.285 / 0.945 ns
     - 2.357 / 0.977 ns (release 1.1's bars 2.411 / 0.993 ns)
     - own clock tree check, hand-off SPEF with fill
   * - insertion, slow / fast: clk_fec
     - 2.192 / 0.911 ns
     - 2.135 / 0.894 ns (bars 2.451 / 1.010 ns)
     - own clock tree check
   * - skew, slow / fast: clk_dsp
     - 0.255 / 0.112 ns
     - 0.267 / 0.123 ns
     - own clock tree check
   * - skew, slow / fast: clk_fec
     - 0.317 / 0.151 ns
     - 0.215 / 0.105 ns
     - own clock tree check
   * - clock trunk, root to every tap: clk_dsp / clk_fec
     - 2,870 / 2,913 um
     - 2,969 / 2,752 um (22 and 8 taps)
     - clock tree stage log
   * - power, workload, typical: sign-off / SRAM accesses counted
     - 42.27 / 52.09 mW
     - 44.17 / 54.00 mW
     - record run (power), ``scripts/macro_access_power.py``
   * - power, receive only, typical
     - 13.01 mW
     - 14.66 mW
     - own checks (power-receive)
   * - power during the memory self-test, typical
     - none
     - 86.83 mW (bound for both tests; DSP alone 64.15 mW, FEC alone 37.34 mW), SRAMs 66.38 mW
     - own checks (power-mbist)
   * - static IR drop, VDD / VSS
     - 0.059% / 0.081%
     - 0.078% / 0.054%
     - record run (ir)
   * - functional flops behind a functional gate
     - 6,271 of 6,488 (96.7%), lowest unit 76.4% (FIFO)
     - 6,671 of 6,900 (96.7%), lowest unit 81.7% (FIFO), self-test 97.1%
     - own checks (``scripts/gated_share.py``)
   * - scan chains
     - 12 of 462 to 550 flops
     - 12 of 523 to 591 flops
     - placement log, own scan shift check
   * - scan_en, latest pin, slow
     - 7.17 ns
     - 6.36 ns
     - own checks
   * - tie cells / longest tie
     - 2,715 / 32.9 um
     - 1,435 / 31.4 um
     - final stage's check
   * - wirelength, routed / vias
     - 2,646,070 um / 347,389
     - 2,944,599 um / 375,741
     - record run (routing)
   * - coverage, lines / branches
     - 97.1% / 95.0%
     - 97.1% / 95.2%
     - record run (coverage)
   * - mutants caught, all / control
     - 27 of 30 / 16 of 20
     - 27 of 30 / 16 of 20
     - record run (mutants)
   * - testbench on the netlists
     - gatesim 20 of 20 (ten runs)
     - gatesim 24 of 24 (twelve runs)
     - record run (gatesim)
   * - ``frame_decode_cycles``
     - 390,338
     - 390,338
     - workload run

Square derivative
=================

Square-7, the square's first layout of release 1.5 with the same flow as route-22, passed its own
checks at 84bb4aa (all but the self-test power, below) and the flow's route reports with fill
(setup +0.359 ns, hold +0.098 ns). Its record run then failed sign-off's electrical check at every
mode and corner::

  fail fanout/func/slow_1p08V_125C: 1 pins over; worst clock_trunk_dsp_10/X 13 (at most 8)

With taps of at most 40 pins clk_dsp had 22 taps on the square's shorter trunk, and the pairwise
joining put 13 of them behind one branch repeater. The route-22 change was for release 1.1's insertion
bars, which hold on the 2:1 die alone, so the square goes back to taps of 480 pins (3049b5a). That
commit rebuilds route-22 byte for byte (final DEF sha256 297b8f5c).

Square-8 is the square's layout from 3049b5a: setup +0.237 ns and hold +0.002 ns on the router's
extraction with fill (shift, scan_clk, fast), no gcell edge short of tracks (three over the booked
capacity with free tracks), 0 router violations, utilization 52.20%, and clk_dsp's insertion 2.272 /
0.939 ns with 0.279 / 0.126 ns of skew (clk_fec 2.026 / 0.845 and 0.200 / 0.100 ns) on the flow's
SPEF. No trunk buffer drives more than 8 loads. ``make OUTLINE=square signoff`` with ``--record`` was
started on it in the checkout that built route-22, pulled to 91918c1, whose flow is 3049b5a's. Its
electrical check failed on one pin at slow, in each mode::

  fail slew/func/slow_1p08V_125C: 1 pins over; worst u_fft.g_bank[1].u_sram.u_macro/A_DIN[17] 0.6243 ns (at most 0.5952)

so the run cannot end in SIGNOFF PASS. Its other groups had passed up to sdc (slack 57 of 57, clocks
27 of 27, equiv, crossings, bench, coverage), and the run was stopped.

The pin's driver was a hold buffer that the final stage had put at the far end of the pin's 268 um
wire, a sg13g2_buf_1 driving 0.073 pF. The final stage repairs slew, capacitance and fanout first and
hold after, so nothing looked at that net again, and the flow's route reports time paths but print no
slew. Reading square-8's final database with the flow's own slow SPEF gives the same miss (0.635 ns),
so the earlier note that the flow saw the pin within its limit was wrong. The stage now repairs slew,
capacitance and fanout once more after the hold repairs and writes what is left to its log (8f431b1).
On the square it resized four cells and left no violation. On the 2:1 block it changed nothing, and
route-22 rebuilds byte for byte.

Square-9 is the square from 8f431b1 (final DEF sha256 22c5879b). Sign-off's electrical and slack groups
alone passed on it (setup +0.561 ns, hold +0.080 ns). ``make OUTLINE=square signoff`` with
``--record``, from a clean checkout of 8f431b1, then passed every group up to gatesim but one::

  FAIL  drc          3 of 4 items passed, 2814 s
          fail rule/M2Fil.h: 2 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (1200.00, 1600.00) in bbrx, (1200.00, 1659.68) in bbrx

The two windows are centred at those points: 800 um squares over the logic at the top centre of the die
and the west part of the staging and traceback macros. Measured on sign-off's density GDS, they held
24.43% and 24.40% of Metal2, of which 10.5 points were fill. Outside the macros the logic there is
dense, and Metal2 fill kept 1.0 um from every wire found little room between the pin access stubs.
With fill 0.6 um from the wires, as on Metal1, Metal2 fill of the whole die rises from 25.6%
to 26.7% and the two windows reach 26.35% and 26.87%. The other layers are not changed. The square
alone takes these rules (7403609), since the 2:1 block passed the density deck with its own, and
route-22 again rebuilds byte for byte. The square-9 run was stopped after gatesim (24 of 24) passed.

Square-10 is the square from 7403609 (final DEF sha256 63e79b76, the same at four and at seven threads).
On the router's extraction with fill its setup is +0.289 ns (func and capture, clk_dsp, slow) and its
hold +0.002 ns (shift, scan_clk, fast), the same path as on square-8. Sign-off's electrical and slack
groups alone passed (setup +0.599 ns, hold +0.099 ns).

Its record run from a clean checkout of 7403609::

  PASS  electrical   28 of 28 items passed, 286 s
  PASS  slack        57 of 57 items passed, 302 s
  PASS  clocks       27 of 27 items passed, 848 s
  PASS  power        6 of 6 items passed, 2037 s
  PASS  lvs          13 of 13 items passed, 2200 s
  PASS  ir           2 of 2 items passed, 2402 s
  PASS  drc          3 of 3 items passed, 2862 s
  PASS  gatesim      24 of 24 items passed, 2938 s
  PASS  mutants      2 of 2 items passed, 3458 s
  SIGNOFF PASS bbrx-square: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

and its release run on the same build at b4df1f2, with the record of the run above::

  PASS  slack        57 of 57 items passed, 356 s
  PASS  drc          3 of 3 items passed, 2474 s
  PASS  gatesim      24 of 24 items passed, 3380 s
  PASS  mutants      2 of 2 items passed, 4159 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS bbrx-square: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Square against release 1.4
==========================

.. list-table::
   :header-rows: 1
   :widths: 30 24 24 22

   * - figure
     - release 1.4 (square-1)
     - release 1.5 (square-10)
     - run behind the new figure
   * - die, a side
     - 2,036.16 um (4,145,947 um2)
     - 2,059.68 um (4,242,282 um2)
     - record run (size, goals)
   * - utilization, routed
     - 52.31%, densest region 0.541
     - 52.21%, densest region 0.542 (viterbi)
     - own utilization check
   * - cells, synthesized / routed
     - 35,473 / 47,693
     - 37,219 / 48,554
     - record run (size, placement)
   * - setup, worst, sign-off (no fill)
     - +0.389 ns (clk_dsp, func and capture, slow)
     - +0.599 ns (func and capture, slow)
     - record run (slack)
   * - hold, worst, sign-off (no fill)
     - +0.079 ns (fast)
     - +0.099 ns (shift, fast)
     - record run (slack)
   * - setup / hold, worst, with fill
     - +0.294 / +0.093 ns
     - +0.289 / +0.002 ns (func and capture clk_dsp slow / shift scan_clk fast)
     - the flow's route reports, every mode at slow and fast
   * - insertion, slow / fast: clk_dsp
     - 2.274 / 0.944 ns
     - 2.277 / 0.942 ns
     - own clock tree check, hand-off SPEF with fill
   * - insertion, slow / fast: clk_fec
     - 2.040 / 0.865 ns
     - 2.026 / 0.845 ns
     - own clock tree check
   * - skew, slow / fast: clk_dsp
     - 0.280 / 0.139 ns
     - 0.285 / 0.129 ns
     - own clock tree check
   * - skew, slow / fast: clk_fec
     - 0.286 / 0.142 ns
     - 0.200 / 0.100 ns
     - own clock tree check
   * - clock trunk, root to every tap: clk_dsp / clk_fec
     - 2,446 / 2,341 um
     - 2,393 / 2,235 um (8 and 8 taps)
     - clock tree stage log
   * - wirelength, routed / vias
     - 2,590,618 um / 354,810
     - 3,027,472 um / 375,731
     - record run (routing)
   * - worst congestion, last global route
     - 106%, 0.2% of the die over 100%
     - 120%, 1.2% of the die over 100%, no edge short of tracks
     - global route log
   * - static IR drop, VDD / VSS
     - 0.062% / 0.050%
     - 0.059% / 0.056%
     - record run (ir)
   * - global density after fill: Activ, GatPoly
     - 35.94%, 22.79%
     - 35.71%, 22.88%
     - record run (drc, density deck)
   * - global density after fill: Metal1 to Metal5
     - 43.57, 40.64, 41.78, 45.77, 38.59%
     - 43.67, 41.49, 41.24, 45.17, 39.03%
     - as above; the limits are 35 to 60%
   * - global density after fill: TopMetal1, TopMetal2
     - 32.00%, 36.58%
     - 31.86%, 36.75%
     - as above; the limits are 25 to 70%
   * - power, workload, typical
     - 41.72 mW
     - 43.59 mW
     - record run (power)
   * - power, receive only, typical
     - 12.24 mW
     - 13.25 mW
     - own checks (power-receive)
   * - power during the memory self-test, typical
     - none
     - 85.30 mW (bound for both tests; DSP alone 62.57 mW, FEC alone 35.93 mW), SRAMs 66.38 mW;
       derived IR drop VDD 0.116%, VSS 0.110%
     - own checks (power-mbist)
   * - functional flops gated
     - 96.7%, lowest unit 76.4%
     - 96.7% (6,671 of 6,900), lowest unit 81.7% (FIFO), self-test 97.1%
     - own checks (gating)
   * - scan_en, latest pin, slow
     - 5.54 ns
     - 7.45 ns (limit 25.19 ns)
     - own checks (scan_en)
   * - tie cells, count / longest tie to load
     - 2,683 / 30.5 um
     - 1,414 / 32.7 um
     - final stage's tie check

The Activ density, 35.71% against the kit's 35% minimum, is the thinnest of the density margins. The
wider congestion comes with the self-test's wires to the SRAMs' BIST pins.

Own checks
==========

``make signoff`` ran the own checks on route-22 after the record run, and the square's were run with
``make OUTLINE=square checks`` in the same checkout beside it. Every check passed on both but the
self-test power. Its three runs compiled the fault runs' testbench instead of their own, because the
fault runs' make include defined the same variable name (``MBIST_TB``) and, included later, won::

  poppy: error: -top names no module, program or config: mbist_power_tb
  mbist_power_sim_idle: FAIL (exit 1, see build/bbrx/checks/power_mbist/idle/sim.log)

The power check's list has a name of its own since 15e4122, and the check then passed on route-22's
netlist and SPEF (byte-identical to those of the clean checkout), with the record run's report::

  mbist_power: both tests at once (dsp + fec - idle): 86.830 mW, SRAMs 66.375 mW (76.4%)
  mbist_ir_drop_derived_pct VDD 0.1523 VSS 0.1055 (derived: sign-off's drop x 86.830 / 44.17 mW, limit 3.0% per rail)
  mbist_power: PASS (derived margin 2.848 points on the worse rail)

On square-7 it ran before the square's sign-off report existed and failed for want of it::

  mbist_power: FAIL: no file build/bbrx-square/signoff/report.json

In the checkout of route-22's record run, pulled to 9030828, the flow rebuilt route-22's final DEF
byte for byte, and ``make checks`` passed every own check there in 66 minutes, the self-test power
(86.83 mW, with the record run's report), the self-test cases and the unit-bench mutants included.

``make OUTLINE=square signoff`` ran square-10's own checks after its record run, in the clean checkout
of 7403609, with the two checks added since route-22's run (the self-test cases testbench and the
unit-bench mutants, both on the RTL). Every one passed, and the make ended with status 0.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - check
     - route-22 (at 84bb4aa)
     - square-7 (at 84bb4aa)
     - square-10 (at 7403609)
   * - controllers, four-state reset (RTL and netlist), scan shift
     - pass
     - pass
     - pass
   * - utilization and regions
     - 52.25%, densest 0.556
     - 52.18%, densest 0.539
     - 52.21%, densest 0.542
   * - clock insertion and skew, BIST clock pins
     - pass (above)
     - pass: insertion 2.240 / 0.931 ns (clk_dsp) and 2.029 / 0.842 ns (clk_fec), skew 0.247 / 0.129
       and 0.201 / 0.101 ns
     - pass: insertion 2.277 / 0.942 ns (clk_dsp) and 2.026 / 0.845 ns (clk_fec), skew 0.285 / 0.129
       and 0.200 / 0.100 ns
   * - long frame, long frame with failed writes
     - pass, pass
     - pass, pass
     - pass, pass
   * - gated share
     - 96.7%, lowest 81.7% (FIFO), self-test 97.1%
     - the same counts
     - the same counts
   * - scan_en, latest pin at slow
     - 6.36 ns
     - 7.42 ns
     - 7.45 ns
   * - receive-only power
     - 14.66 mW
     - 14.29 mW
     - 13.25 mW
   * - self-test power (both tests, bound) and derived IR drop
     - 86.83 mW; VDD 0.152%, VSS 0.106%
     - not run (no sign-off report)
     - 85.30 mW; VDD 0.116%, VSS 0.110%
   * - self-test fault runs, RTL and final netlist
     - 77 of 77 and 77 of 77
     - 77 of 77 and 77 of 77
     - 77 of 77 and 77 of 77
   * - self-test cases (RTL), unit-bench mutants
     - not in that commit's checks
     - not in that commit's checks
     - 9 of 9 cases, tests of 12,294 cycles, no lock violation; 4 of 4 mutants caught

The receive-only power rose from 13.01 to 14.66 mW, nearly all of it clock tree: the controllers' and
lock's flops are clocked though idle, and clk_dsp has 22 taps with their balance cells against 8. On
square-10, whose clk_dsp has 8 taps of up to 480 pins, it is 13.25 mW.

The kit's extra DRC rules
=========================

The run on route-22's GDS (``signoff run signoff/bbrx_extra_drc.toml --only drc -j 4``), on the GDS
that 8f431b1 built from route-22's final DEF (sha256 297b8f5c), passed beside the square's runs::

  PASS  drc          3 of 3 items passed, 5477 s

An earlier run on the same layout, beside the 2:1 record run, had not ended after 9,349 s when its
KLayout process was killed by mistake while an obsolete run on square-7's GDS was being stopped
(``klayout exited with -9``).

The run on square-10's GDS (``-D variant=-square``, with ``-j 2``, which runs the rules in one KLayout
process) on the GDS of the record run's clean checkout passed beside the square's record and release
runs::

  PASS  drc          3 of 3 items passed, 8826 s

A second run on the same GDS with ``-j 4`` was started as a spare when the first had gone 95 minutes
without a result, and was stopped once the first passed.

What failed or went unchecked
=============================

- Three record runs of the square failed before square-10's: square-7's on a trunk repeater's fanout,
  square-8's on the slew at one symbol buffer's data pin and square-9's on the Metal2 density of two
  800 um windows. None of their causes touched the 2:1 block, whose final DEF was rebuilt byte for
  byte after each fix.
- Square-10's hold on the router's extraction with fill is +0.002 ns (shift, scan_clk, fast), and its
  Activ density 35.71% against the kit's 35% minimum. Both pass, with the thinnest margins of the
  release.
- CI passed at 29cbba4 in 20 minutes 27 seconds from a fresh clone with an empty HOME, beside the 2:1
  block's own checks, just over the 20 minutes aimed at (27 minutes 45 seconds at 6f42dc6 beside a
  record run).
- The self-test's own weaknesses, the interface cases that no run exercises and the fault runs' limits
  are listed in the README (Closed and open) and in the verification notes. The own cases testbench
  runs on the RTL only, and two of its meetings could not be forced to the cycle.
- The four surviving mutants that unit benches catch were caught again on release 1.5's RTL
  (``unit-mutants``). Sign-off, which runs only the bench, still counts all seven survivors.
- The unit benches and synthesis scripts had not been run on release 1.5's RTL until after route-22's
  sign-off: several did not build or failed on floating self-test inputs, and were corrected
  (verification notes, Release 1.5's RTL). The design was not changed.
- The 2:1 block's own checks at 84bb4aa did not include the self-test cases testbench or the unit-bench
  mutants, which came later. Both passed on route-22 at 9030828 and in square-10's own checks.
