Flow
====

The block is implemented flat. Synthesis maps the RTL at the slow corner (1.08 V, 125 C) with the
SRAM views, and the layout's stages in ``flow/`` take the netlist through the floorplan, the power
grid, scan insertion and placement. Each stage is one session that saves its database, a DEF and a
netlist in ``build/bbrx/``. The command lines stand in ``tools/`` and are driven by the Makefile.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Saves
   * - synthesis
     - ``tools/synth.tcl``
     - ``synth/bbrx.v``, stages for the equivalence check
   * - floorplan, macros, pins, scan flops, power grid
     - ``flow/floorplan.tcl`` with ``macros.tcl``, ``pins.tcl``, ``scan_swap.tcl``, ``power.tcl``
     - ``1_floorplan``
   * - placement, scan chains, repair, legalization
     - ``flow/place.tcl`` with ``scan_stitch.tcl``
     - ``2_place``
   * - timing in func, shift and capture
     - ``flow/report.tcl``
     - ``2_place.MODE.timing.txt``, ``.paths.txt``, ``.unconstrained.txt``

All sizes, margins and targets of the stages are set in ``flow/settings.tcl``, by stage. The
floorplan check (``scripts/check_floorplan.py``) reads the same file.

Outline
-------

The die is 2,920 by 1,460 um, exactly 2:1. The core sits 35 um inside it, snapped to the site and row
grid, at 2,849.8 by 1,383.5 um (3.943 mm2). The margin carries the TopMetal1 and TopMetal2 ring.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (mm2)
     - Share of core
   * - nine SRAMs
     - 1.195
     - 30.3%
   * - standard cells after scan and placement repair
     - 0.821
     - 20.8%
   * - total at placement
     - 2.016
     - 51.2%

The plan expects the clock tree and the hold repair to add about 0.05 mm2 more, so the routed design
will land at about 52.5%. The outline is fixed at RTL freeze from the routed area.

Macros
------

Every SRAM has its pins on its lower edge, so R0 faces them down and MX faces them up. No macro is
turned by 90 degrees. The macros are found by master, and the four 512x64 macros of the FFT unit are
told from the staging macro by the unit that holds them.

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - Lower left (um)
     - Faces
   * - FFT banks 0 and 2
     - MX
     - (35.5, 37.8), (839.9, 37.8)
     - the FFT channel, 167.8 um
   * - FFT banks 1 and 3
     - R0
     - (35.5, 396.9), (839.9, 396.9)
     - the FFT channel
   * - estimator 64x64
     - R0
     - (685.4, 759.8)
     - the estimator's logic, 171.5 um above the banks
   * - FIFO high, FIFO low
     - MX, R0
     - (2179.3, 37.8), (2179.3, 374.2)
     - each other across a 116.6 um channel
   * - traceback
     - MX
     - (2080.7, 616.1)
     - the Viterbi region, 357.5 um
   * - staging
     - R0
     - (2080.7, 1092.4)
     - the Viterbi region

Banks 0 and 1 form one ping-pong buffer and banks 2 and 3 the other, so the two banks of a buffer face
each other across the channel. Rows are cut 10 um round every macro, which keeps standard cells out of
the halos. The north band above the staging macro is 137 um deep and holds the port registers and
slices.

Pins
----

The 326 north pins follow the fabric tile's order, which ``scripts/pin_order.py`` writes from the
tile's interface list (``doc/fabric_interface.csv``) into ``flow/pin_order.txt``. They are spread
evenly over the core's width, 8.74 um apart, on Metal2. The 52 west pins stand 12 um apart on Metal3,
centred on the die's mid-height: the ring above, then the clocks and resets, then the test pins.

Power grid
----------

The ring (10 um wide, 5 um apart) and the straps (3 um wide at a 60 um pitch) use TopMetal1 and
TopMetal2, and the ring's TopMetal2 shapes are the block's supply pins. Metal1 rails follow the rows and
reach TopMetal1 by via stacks. Each SRAM brings VDD!, VDDARRAY! and VSS! up on Metal4, and a macro grid
of Metal5 stripes (2 um wide at a 20 um pitch) inside each macro's outline crosses those pins and lands
the TopMetal1 straps. VDD! and VDDARRAY! both join VDD.

Scan
----

Every flop outside the two clock controllers is replaced by its scan twin after the floorplan, with
its scan enable on scan_en. The controllers' pulse logic (10 flops) stays off the chains, because it
runs on the PLL clock while the chains shift. After the first global placement the flops are grouped
by the instance at the head of their clock (the controller or the ring clock mux), the 12 chains are
shared out by flop count, and each domain's flops are cut into vertical stripes and walked in 40 um
rows. A flop whose output feeds only another flop's data pin keeps that flop as its successor, so a
synchronizer's first stage is always followed by its own second stage.

.. list-table::
   :header-rows: 1

   * - Domain
     - Chains
     - Flops a chain
   * - clk_dsp
     - 0 to 4
     - 545 to 546
   * - clk_fec
     - 5 to 10
     - 519 to 520
   * - ring
     - 11
     - 455

Constraints
-----------

The constraints are split by clock and interface and sourced by one file for each mode
(``constraints/func.sdc``, ``shift.sdc``, ``capture.sdc``). The modes differ only in case analysis on
test_mode and scan_en, in the clock of the ring (clk_ring or scan_clk) and in which clock pairs are
asynchronous. Port budgets count from the mean clock arrival. The exceptions are these, each with its
reason in the file.

- Every path between two asynchronous clocks of the mode is bounded by the faster period with
  ``set_max_delay -ignore_clock_latency`` and has no hold check. Capture mode keeps the functional
  bound between clk_dsp and clk_fec, because no capture pulses both. Shift mode has no such pair,
  as all functional flops run on scan_clk there.
- The three resets and test_occ_sel are bounded to one clk_dsp period and have no hold check.
- Outside shift mode, scan_in is bounded by one scan_clk period and scan_out by one clk_dsp period,
  neither with a hold check.

There is no false path of a whole path and no clock group.

Placed timing
-------------

Placement runs at the slow corner with the scan flops, the clock gates, 5% derates and the clock
uncertainties in, and with ideal clocks. The figures are from the placed design with estimated wires.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - Setup WNS (ns)
     - TNS (ns)
   * - func
     - clk_dsp
     - +0.646
     - 0
   * - func
     - clk_fec
     - +0.876
     - 0
   * - func
     - clk_ring
     - +6.595
     - 0
   * - capture
     - clk_dsp
     - +0.646
     - 0
   * - capture
     - clk_fec
     - +0.626
     - 0
   * - capture
     - scan_clk
     - +1.258
     - 0
   * - shift
     - scan_clk
     - +0.626
     - 0

The worst functional paths are the ring's settings receiver into the NCO phase, the FFT butterfly's
twiddle multiply and the FFT bank reads (all about +0.65 ns at clk_dsp), and the FIFO and staging reads
at clk_fec. The worst figure in capture and shift mode is the clk_fec reset's assertion bound to the
add-compare-select registers. Hold is not repaired before the clock tree, and ideal clocks show up to
-0.71 ns of hold at the SRAM inputs.

Checks in CI
------------

``make test`` runs the sign-off's lock, design and bench checks, the flow through placement with its
timing in all three modes, the floorplan check, the equivalence check of the placed netlist against
the RTL and the early sign-off run on the placed DEF. ``.ci/run`` calls it with ``make -k``, so every
part runs and any failure fails CI.

- A layout stage fails on a constraint that matched nothing or did nothing, and the reports fail on an
  endpoint that no mode times.
- The placement stage checks that every supply shape of VDD and VSS is connected, and the floorplan
  check holds the macros to R0 or MX, inside the core and clear of each other.
- The equivalence check holds scan_en low, takes an unknown value of the RTL as free and lets a
  register without a reset take any value after the reset (``runs/equivalence.rst``).

From a clean build folder, synthesis, layout, reports, the floorplan check, the equivalence check and
the early sign-off run take about 4 minutes on 4 threads. The bench's own time comes on top.
