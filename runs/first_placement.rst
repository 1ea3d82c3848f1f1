First placement
===============

The first placement took the synthesized netlist through the floorplan, the power grid, the scan swap
and stitch, timing-driven global placement, repair of slew, capacitance, fanout and setup, and
legalization. Timing was read at the slow corner with 5% derates and the uncertainties, with ideal
clocks, in all three modes.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - place-1
     - place-2
   * - cells after placement
     - 55,534
     - 53,972
   * - utilization (cells and SRAMs over core)
     - 51.5%
     - 51.2%
   * - worst region density in front of an SRAM
     - 0.53
     - 0.48
   * - setup WNS clk_dsp, func (ns)
     - +0.522
     - +0.646
   * - setup WNS clk_fec, func (ns)
     - +0.645
     - +0.876
   * - setup WNS clk_fec, capture (ns)
     - +0.419
     - +0.626
   * - setup TNS, every clock and mode (ns)
     - 0
     - 0
   * - hold WNS before the tree (ns)
     - -0.694
     - -0.705

Worst paths of place-2 in functional mode::

  clk_dsp   0.646 u_ring.u_rx_dsp.u_link.open -> u_framer.u_nco.phase[29]
  clk_dsp   0.658 u_fft.u_engine.u_twiddle.factor[15] -> u_fft.u_engine.u_butterfly.product_is[30]
  clk_dsp   0.677 u_fft.g_bank[0].u_sram.u_macro -> u_fft.bank_data[0][32]
  clk_fec   0.876 u_xfifo.u_ram_high.u_macro -> u_xfifo.out_word[62]
  clk_fec   0.900 u_fec_front.u_staging.u_macro -> u_fec_front.u_combine.stage_q[41]

In capture and shift mode the worst figure is the assertion of rst_fec_n, bounded to 8.398 ns, into the
add-compare-select registers (+0.626 ns). The worst SRAM reads keep about 0.65 ns at clk_dsp, as the
plan's budget for registering read data at once predicted.

Changes between the runs
------------------------

- The early sign-off run could not read the first DEF (ODB-0421), because the grid's TopMetal vias came
  from a via rule that only the kit's own technology LEF has. The flow now reads the flow platform's
  technology, cell and SRAM LEFs, as the sign-off does, and the kit's LEF only for the two-port SRAM,
  which the platform lacks.
- The early run then failed the constraints in three ways. scan_in had no input delay outside shift
  mode, the ports had no budget for shift mode in the limits, and a false path from scan_in left its
  paths into the functional clocks without a bound. scan_in now keeps its tester budget in every mode
  and is bounded by one scan_clk period outside shift mode, and signoff/bbrx.toml gives every port the
  functional budget in shift mode. After this the early run passed lock, sdc, constrained and
  exceptions.
- The RTL changed between the runs (44,913 to 44,164 synthesized cells), which accounts for most of
  the difference in cells.

Checks
------

The floorplan check passed on place-2 and failed on a copy of its DEF with the traceback macro turned
by 90 degrees and two north pins swapped::

  FAIL macro_orientation      8 of 9 R0 or MX and placed  u_viterbi.u_traceback.u_decisions.u_macro W
  FAIL macro_pin_channels     8 pin edges face 100 um of logic or more  u_viterbi.u_traceback.u_decisions.u_macro 22um
  FAIL pin_order              north west to east, west top to bottom, as listed
  check_floorplan: FAIL (3 failed)

The check of untimed endpoints failed on three lists that share one endpoint. Hold was not repaired,
because the clocks are ideal before the tree; the clock tree, routing and the full sign-off were not run.
The placed picture is ``bbrx_placed.png``, drawn by ``make picture``.
