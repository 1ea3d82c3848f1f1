###########
Release 1.2
###########

Release 1.2 is route-14. It makes release 1.1's layout one that a chip team can stream into a tape-out,
with no change of function and no RTL change: metal and Activ fill to the kit's density rules, with the
last repair timed on parasitics that include the fill (R-11), the kit's extra DRC rules on the filled
GDS (R-11), the gate stage balanced across each fast clock tree (R-12), and a top-level bench without
edge races that waits for the ring (R-13). From a clean checkout of 6310f60, ``make signoff`` built
every stage to the GDS and the hand-off views, ran the whole sign-off with ``--record`` and the own
checks, and ended in SIGNOFF PASS with every own check passing. The commits after 6310f60 change no
flow stage, constraint or RTL. The release run then judged the same build against the renewed record,
and the extra rules ran on a GDS of the same layout.

Runs
====

Each layout run of this release, with what it showed and what followed. The runs table has their
figures. Slack "with fill" is that of the flow's route reports on the router's extraction, which sees
the metal fill (integration notes, Fill and density).

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - run
     - what it was
     - outcome
   * - route-10
     - taps balanced by the registers at the ends of their trees, gates and buffers included, and a
       buffer behind each gate copy whose registers end more than 0.08 ns early
     - slow skew 0.279 / 0.275 ns (clk_dsp / clk_fec), insertion 2.372 / 2.223 ns, no fill. Sign-off's
       slack, clocks and electrical pass, setup +0.503 ns
   * - route-11
     - route-10 with the new fill stage
     - worst setup with fill +0.225 ns against +0.450 ns without, on the framer's derotator; sign-off's
       extraction gave the same parasitics with and without fill
   * - route-12
     - free registers balanced too
     - with fill, clk_dsp insertion 2.427 ns, over release 1.1's 2.411 ns, and setup -0.090 ns on the
       derotator
   * - route-13
     - fill kept 2 um off the clock wires on their own and adjacent layers, the final stage's repair
       timed with the fill drawn, global-route repair to 0.3 ns of setup margin
     - setup with fill +0.388 ns, insertion 2.364 ns; sign-off's drc failed M4Fil.h, one 800 um window
       of Metal4 at 24.2% against 25%
   * - route-14
     - Metal4 fill with the square and small bar, the keep-out on adjacent layers narrowed to 0.5 um
     - the release: lowest Metal4 window 32.7%, drc with the density deck passes, SIGNOFF PASS

R-12: skew. Before choosing the fix we read the earliest and latest sinks of both domains on route-9.
clk_fec's registers fell into two groups, 2.0 to 2.25 ns and 2.3 to 2.45 ns. The tap balance of release
1.1 judged each tap by its latest gate clock pin or free register, so a tap whose registers were all
gated (clock_tap_fec_9, 505 registers, none free) was balanced as if it ended 0.3 ns earlier than it
did, and got two buffers it did not need. Inside a tap the spread was 0.07 to 0.19 ns. With every tap
aligned to its latest register, the spread inside the taps alone would have left 0.16 and 0.19 ns, so
the first attempt met the target. The tree's own estimate at the clock tree stage came within 0.06 ns
of the extracted arrivals (standard deviation 0.024 and 0.033 ns), which is why the balance can be done
there.

R-11: fill and timing. The router's extraction sees the fill and adds 5.9% to the total wire
capacitance. Along the clock wires it added about 0.05 ns of insertion, and on the derotator's path
of about 7.7 ns it took 0.2 to 0.3 ns of setup. Keeping fill off the clock wires took the insertion
back under release 1.1's. The final stage now draws the fill before its extraction, so its repair sees
the load with fill, and the global-route repair leaves 0.3 ns of setup margin for it. Sign-off's
extraction does not see the fill, so timing with fill is listed in ``signoff/pending`` with a reason
that starts with 'tool:', and the route reports stand in for it.

Before and after
================

Release 1.1 is route-9 (``runs/release_1.1.rst``); release 1.2 is route-14. Both are whole sign-off runs
of a clean checkout, with the own checks after them.

.. list-table::
   :header-rows: 1
   :widths: 34 18 18 30

   * - figure
     - release 1.1
     - release 1.2
     - run behind the 1.2 figure
   * - skew, slow: clk_dsp / clk_fec
     - 0.292 / 0.511 ns
     - 0.272 / 0.274 ns
     - own clock tree check, hand-off SPEF with fill
   * - skew, fast: clk_dsp / clk_fec
     - 0.125 / 0.213 ns
     - 0.122 / 0.132 ns
     - own clock tree check
   * - insertion, slow: clk_dsp / clk_fec
     - 2.411 / 2.451 ns
     - 2.361 / 2.230 ns
     - own clock tree check
   * - insertion, fast: clk_dsp / clk_fec
     - 0.993 / 1.010 ns
     - 0.974 / 0.927 ns
     - own clock tree check
   * - setup, worst, sign-off (no fill)
     - +0.402 ns
     - +0.435 ns (clk_dsp, func and capture, slow, SRAM read data into the FFT)
     - make signoff (slack)
   * - hold, worst, sign-off (no fill)
     - +0.101 ns
     - +0.088 ns (fast, the FFT's write data into its SRAM)
     - make signoff (slack)
   * - setup / hold, worst, with fill
     - not judged (no fill)
     - +0.431 / +0.094 ns
     - the flow's route reports, every mode at slow and fast
   * - global density after fill: Activ, GatPoly
     - 30.12%, 22.76% (no fill)
     - 36.41%, 22.77%
     - sign-off drc, density deck (1.1: the kit's deck run on route-9's GDS)
   * - global density after fill: Metal1 to Metal5
     - 24.25, 14.61, 17.49, 15.50, 8.67% (no fill)
     - 43.82, 41.12, 41.31, 46.41, 38.99%
     - as above; the limits are 35 to 60%
   * - global density after fill: TopMetal1, TopMetal2
     - 10.78%, 12.05% (no fill)
     - 31.43%, 36.65%
     - as above; the limits are 25 to 70%
   * - DRC markers, main rules and density
     - 0 (density not run)
     - 0 (590 rules with density)
     - make signoff (drc)
   * - DRC markers, with the extra rules
     - not run (release 1.0 only)
     - 0 (862 rules with density)
     - ``signoff/bbrx_extra_drc.toml``, 51 minutes
   * - cells, synthesized / routed
     - 35,502 / 46,702
     - 35,502 / 46,566
     - make signoff (size, placement), ``scripts/cell_growth.py``
   * - cell area, standard cells without fill
     - 815,137 um2
     - 813,178 um2
     - make signoff (placement)
   * - utilization
     - 52.11%
     - 52.06%
     - own utilization check
   * - functional flops behind a functional gate
     - 6,248 of 6,465 (96.6%)
     - 6,248 of 6,465 (96.6%)
     - ``scripts/gated_share.py``
   * - power, workload, typical, sign-off
     - 41.19 mW
     - 42.28 mW
     - make signoff (power)
   * - power, workload, SRAMs' accesses counted
     - 50.96 mW
     - 52.10 mW
     - ``scripts/macro_access_power.py`` on that run's activity
   * - power, receive only, typical
     - 12.57 mW
     - 12.84 mW
     - own checks (``power-receive``)
   * - static IR drop, VDD / VSS
     - 0.124% / 0.062%
     - 0.125% / 0.062%
     - make signoff (ir)
   * - coverage, lines / branches
     - 96.6% / 94.5%
     - 96.6% / 94.5%
     - make signoff (coverage)
   * - mutants caught, all / control
     - 27 of 30 / 16 of 20
     - 26 of 30 / 16 of 20
     - make signoff (mutants)

Power rises by 1.1 mW. The 363 balance buffers and the 16 tap buffers toggle with the clock they
delay, and the global-route repair's wider margin sized up some logic.

The mutant that now survives is ``cfg_tx.sv:101`` (``enable_s`` held at 1). It makes a link start its
first round one ring cycle early, within the six cycles that the ring notes allow, and the old bench
caught it only through the race that R-13 removed. The ring's unit bench now checks the link rule and
fails on it for both links (``runs/bench_races.rst``). Sign-off counts it as a survivor, since it runs
only the top-level bench.

make signoff from a clean checkout
==================================

The run took 4,478 s (75 minutes) from an empty build folder, with the flow on eight cores, routing on
eight and the sign-off command at ``-j 8``. The kit's extra DRC rules ran on the machine at the same
time for 51 of those minutes. Its sign-off wrote the record (``runs/signoff.csv``)::

  SIGNOFF PASS bbrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  occ_netlist: PASS
  reset_x_rtl: PASS
  reset_x_netlist: PASS
  scan_shift: PASS
  utilization: 52.06% = (cells 813178 um2 + macros 1195482 um2) / core 3858118 um2, 46566 cells, routed
  utilization: PASS: 52.06%, every region at most 0.60
  corner clock     sinks srams widest  min_ns  max_ns skew_ns
  slow   clk_dsp    2738     7      8   2.089   2.361   0.272
  slow   clk_fec    3283     4      8   1.956   2.230   0.274
  fast   clk_dsp    2738     7      8   0.852   0.974   0.122
  fast   clk_fec    3283     4      8   0.795   0.927   0.132
  clock_tree: PASS (insertion at most 2.7 ns and release 1.1's, skew at most 0.6 ns, 0.35 ns slow, both corners)
  long_frame: PASS
  all                    6465   6248   96.6%   1196
  gated_share: PASS: 96.6% of 6465 functional flops behind a functional gate
  scan_enable_delay: PASS
  scan_en: 6465 scan flops, 1196 clock gates, limit 25.194 ns, worst slack 18.182 ns
  receive_only_sim: PASS
  receive_only_power_mw 12.84
  receive_power: PASS

Sign-off's figures of this run: setup +0.435 ns (clk_dsp, func and capture, slow, from SRAM read data
into ``u_fft.bank_data``), hold +0.088 ns (fast, from ``u_fft.mem_data`` into its SRAM's data input),
power 42.28 mW, IR drop 0.125% on VDD and 0.062% on VSS, coverage 96.6% of lines and 94.5% of branches,
mutants 26 of 30 and 16 of 20. The final DEF is the same, byte for byte, as that of the build at
8e87efa on which the extra rules ran.

The flow's route reports of the same build, on the router's extraction with fill::

  func/setup     clk_dsp   slow          0.431
  func/setup     clk_fec   slow          0.597
  func/hold      clk_dsp   fast          0.094
  func/hold      clk_fec   fast          0.104
  shift/hold     scan_clk  fast          0.094

Every hand-off view was built in ``build/bbrx/views``: the filled GDS, the abstract LEF, the netlist,
the Liberty and SPEF of the slow and fast corners, with fill, and the SDC of each mode.

Release run
===========

``signoff run signoff/bbrx.toml --release -j 10``, at f7f1897 on the same build with the renewed record,
took 46 minutes, 16 of them beside a CI run of the same commit::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 4 s
  PASS  size         2 of 2 items passed, 14 s
  PASS  structure    7 of 7 items passed, 58 s
  PASS  placement    3 of 3 items passed, 96 s
  PASS  antenna      1 of 1 items passed, 119 s
  PASS  bench        14 of 14 items passed, 134 s
  PASS  grid         7 of 7 items passed, 169 s
  PASS  equiv        6 of 6 items passed, 186 s
  PASS  crossings    10 of 10 items passed, 194 s
  PASS  parasitics   3 of 3 items passed, 310 s
  PASS  electrical   28 of 28 items passed, 316 s
  PASS  corners      15 of 15 items passed, 337 s
  PASS  slack        57 of 57 items passed, 338 s
  PASS  coverage     3 of 3 items passed, 347 s
  PASS  clocks       27 of 27 items passed, 1030 s
  PASS  constrained  26 of 26 items passed, 1030 s
  PASS  exceptions   3 of 3 items passed, 1030 s
  PASS  sdc          32 of 32 items passed, 1030 s
  PASS  macros       19 of 19 items passed, 1267 s
  PASS  power        6 of 6 items passed, 1367 s
  PASS  drc          3 of 3 items passed, 1549 s
  PASS  ir           2 of 2 items passed, 1575 s
  PASS  lvs          13 of 13 items passed, 1595 s
  PASS  routing      6 of 6 items passed, 1899 s
  PASS  gatesim      16 of 16 items passed, 2679 s
  PASS  rtl          7 of 7 items passed, 2723 s
  PASS  mutants      2 of 2 items passed, 2774 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS bbrx: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared the run's 16 main figures with ``runs/signoff.csv`` and found each within
2%. The one row of ``signoff/pending`` is the project's own (timing with fill), and the release run
passed with it.

Extra DRC rules
===============

``signoff run signoff/bbrx_extra_drc.toml --only drc`` ran on route-14's GDS, built at 8e87efa from
the same flow inputs as 6310f60. Its final DEF is the same, byte for byte, as that of the clean
checkout. The GDS files differ only in the date of the library header: KLayout's layout comparison
finds the same cells and shapes in both::

  PASS  drc          3 of 3 items passed, 3086 s
  gds/wires  0 shapes of the database are missing from the GDS
  gds/cells  0 cells differ between the GDS and the database
  deck       ran 862 KLayout rules, density

Not run or failing
==================

- Sign-off's extraction leaves out the metal fill, so its slack is that without fill. Timing with fill
  stands in ``signoff/pending``, and the flow's route reports stand in for it.
- The GDS carries its write date, so two builds of one commit give GDS files that differ in the header
  alone.
- Sign-off's bench runs now take about 20% longer, and the own long-frame run about 16 minutes against
  9, for the drive points at the ports' input delays.
- The proof of the synthesized netlist against release 1.0's RTL still fails at an idle SRAM pin
  (``runs/equivalence.rst``).
