#######################################
Closure on the 52% outline (route-4)
#######################################

Route-4 is the frozen design laid out on the 52% outline of 2,926.56 x 1,463.28 um. Its whole sign-off
run (``make signoff`` with ``--record``) ended in SIGNOFF PASS with 29 checks passing and five not
applicable, and every own check passed. The flow inputs are those of commit 47c65a2 and the bench,
configuration and own checks those of e7ed631.

Changes since route-3
=====================

- **Outline.** The die grew from 2,920 x 1,460 um to 2,926.56 x 1,463.28 um (4,282,377 um2), as RTL
  freeze derived. The macros keep their places relative to the core's corners, so the floorplan's
  structure is unchanged.
- **Symbol buffer write requests.** The FFT registered the write request of each of its four banks
  separately, although both banks of a buffer always take the same one. Reading the RTL for the
  register-by-register check merged the equal pairs and numbered the unpacked array from the other
  end than the netlist. The check then found ``u_fft.mem_write[0..3]`` and eight SRAM enables different,
  and the first pass listed them under ``[[retimed]]``. Tracing the synthesized netlist showed that its
  next-state logic equalled the RTL in all eight codes of the buffer state, so the entry's reason was
  not true. One packed register per buffer now feeds both banks, and the rtl check passes without the
  entry (2,604 of 2,604 macro inputs proved). Why the other unpacked arrays of one-bit registers in
  the FFT pair correctly was not found out.
- **ECO setup margin.** The first route-4 build left clk_dsp at +0.091 ns, on a path through the
  estimator's smoother where an ``sg13g2_xnor2_1`` drove 103 fF of wire (1.33 ns slew). The ECO
  repaired setup only below 0.05 ns. At 0.45 ns it resized 17 cells more, and the worst path moved to
  the FFT butterfly's products.

.. list-table:: Worst clk_dsp setup in the flow's own report, slow corner
   :header-rows: 1

   * - ECO setup margin
     - worst clk_dsp setup
     - cells added or resized by the ECO
   * - 0.05 ns
     - +0.091 ns (estimator smoother)
     - 226
   * - 0.30 ns
     - +0.303 ns
     - 226
   * - 0.45 ns
     - +0.346 ns (FFT butterfly products)
     - 242

Sign-off run
============

Main lines of the run, from ``build/bbrx/signoff.log``::

  PASS  size, bench, structure, antenna, grid, placement, equiv, crossings, parasitics, coverage
  PASS  electrical   28 of 28 items passed, 186 s
  PASS  slack        57 of 57 items passed, 189 s
  PASS  corners      15 of 15 items passed, 196 s
  PASS  constrained, clocks, exceptions, sdc, power, macros, ir, lvs, routing
  PASS  drc          3 of 3 items passed, 888 s
  PASS  gatesim      16 of 16 items passed, 1010 s
  PASS  mutants      2 of 2 items passed, 1073 s
  PASS  rtl          7 of 7 items passed, 1132 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS bbrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record check was not applicable in this run, because ``--record`` wrote the figures instead of
comparing them. The next run compares against them.

Own checks (``make checks``)::

  occ_netlist: PASS
  reset_x_rtl: PASS
  reset_x_netlist: PASS
  scan_shift: PASS
  utilization: 51.96% = (cells 863457 um2 + macros 1195482 um2) / core 3962680 um2, 55834 cells, routed
  corner clock     sinks srams widest  min_ns  max_ns skew_ns
  slow   clk_dsp    2734     7      8   1.931   2.132   0.201
  slow   clk_fec    3284     4      8   1.860   2.069   0.210
  fast   clk_dsp    2734     7      8   0.799   0.908   0.109
  fast   clk_fec    3284     4      8   0.761   0.867   0.106
  clock_tree: PASS (insertion at most 2.7 ns, skew at most 0.6 ns, both corners)
  long_frame: PASS

Before and after
================

.. list-table::
   :header-rows: 1

   * - figure
     - route-3
     - route-4
   * - die
     - 2,920 x 1,460 um
     - 2,926.56 x 1,463.28 um (4,282,377 um2, goal at most 4,283,000)
   * - utilization, routed
     - 52.24%
     - 51.96% (band 51.5 to 52.5%)
   * - cells, routed
     - 55,638
     - 55,834
   * - worst setup, sign-off
     - +0.433 ns
     - +0.387 ns (clk_dsp, func and capture, slow)
   * - worst hold, sign-off
     - +0.067 ns
     - +0.081 ns (shift, fast)
   * - clk_dsp insertion and skew, slow
     - 2.130 ns, 0.160 ns
     - 2.132 ns, 0.201 ns
   * - clk_fec insertion and skew, slow
     - 1.964 ns, 0.189 ns
     - 2.069 ns, 0.210 ns
   * - static IR drop
     - 0.06% (route-2)
     - 0.087%
   * - power, workload
     - not recorded
     - 74.2 mW
   * - retimed registers
     - ``u_fft.mem_write*``
     - none

Setup fell by 46 ps against route-3. The paths are the same kind (FFT butterfly products and the
estimator's adders), and a new placement moves them by that much. Hold improved by 14 ps. Both stay
well clear of zero, and the ECO margin above is what keeps setup near route-3's.

Not run or not checked
======================

- The kit's extra DRC rules were left out, as in every earlier whole run (``[decks] extra_rules =
  false``). They run on their own configuration, with the outcome in the release record.
- The crossings check lists ``other/rst_dsp_n`` and ``static/test_occ_sel`` as taken with their
  reason and not verified.
