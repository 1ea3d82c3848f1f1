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
   * - clock trunks, leaf trees, repair at both corners
     - ``flow/cts.tcl`` with ``clock_trunk.tcl``, ``shift_repair.tcl``
     - ``3_cts``
   * - global routing, antenna diodes, repair on global routes
     - ``flow/groute.tcl``
     - ``4_groute``
   * - detailed routing, antenna repair
     - ``flow/route.tcl``
     - ``5_route``
   * - ECO on extracted parasitics, fill
     - ``flow/eco.tcl`` with ``extract.tcl``
     - ``6_final``
   * - GDS
     - ``scripts/merge_gds.py``
     - ``6_final.gds``
   * - hand-off views
     - ``flow/views.tcl``, ``flow/abstract.tcl``
     - ``views/``: LEF, Liberty and SPEF by corner, netlist, SDC by mode, GDS
   * - timing in func, shift and capture
     - ``flow/report.tcl``
     - ``STAGE.MODE.timing.txt``, ``.paths.txt``, ``.unconstrained.txt``

A stage is redone when the content of its own scripts, settings or constraints changes, or when the
stage before it was redone. The Makefile keeps a checksum file for each stage and rewrites it only when
a checksum in it changes, so a changed date alone redoes nothing. From the clock tree on, every stage
times both corners (slow 1.08 V, 125 C and fast 1.32 V, -40 C) and repairs hold at the fast one.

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

The clock trees and the repairs after them add about 0.05 mm2. The routed design of ACS_UNITS = 32 lands
at 52.2% (``runs/first_route.rst``). The outline is fixed at RTL freeze from the routed area.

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
     - (35.5, 37.8), (919.6, 37.8)
     - the FFT channel, 167.8 um
   * - FFT banks 1 and 3
     - R0
     - (35.5, 396.9), (919.6, 396.9)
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
each other across the channel. The two columns stand 100 um apart, and that gap is kept free of cells
beside both rows: it is the channel's way up to the framer and the estimator, and at 20 um and at 50 um
its Metal2 ran over capacity in global routing. Rows are cut 10 um round every macro, which keeps standard cells out of
the halos. The north band above the staging macro is 137 um deep and holds the port registers and
slices.

Pins
----

The 326 north pins follow the fabric tile's order, which ``scripts/pin_order.py`` writes from the
tile's interface list (``doc/fabric_interface.csv``) into ``flow/pin_order.txt``. They are spread
evenly over the core's width, 8.74 um apart, on Metal2. The 52 west pins stand 12 um apart on Metal3,
centred on the die's mid-height: the ring above, then the clocks and resets, then the test pins.
After the scan chains are stitched, placement puts a buffer on every port that switches, so that each
pin sees one known load and driver; the clock pins get theirs at the clock tree stage.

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

Clock gates and tie cells
-------------------------

Since release 1.1 the placement stage copies every functional clock gate of the RTL: after the first
global placement into copies of 8 nearby clock pins, and after the timing-driven placement again where
a copy's pins spread over more than 120 um. Each gate then drives its pins through a sg13g2_buf_2
beside it (``flow/gate_copies.tcl``; specification, Clock gating). The same stage groups tie loads under
shared tie cells, at most 8 loads within 35 um each, and keeps one tie for every SRAM pin
(``flow/tie_cells.tcl``), and legalizes once more after its last round. The final stage gives a load
that its repair legalized more than 29 um from its tie a tie of its own beside it, since the centre of
a tie's loads can lie in an SRAM's halo, and both stages stop when a tie breaks either limit
(``flow/tie_check.tcl``). On route-9 the stage made 1,042 gate copies and 2,654 tie cells.

Timing
------

Placement runs at the slow corner with the scan flops, 5% derates and the clock uncertainties in, and
with ideal clocks, on estimated wires. The routed figures come from the final database, extracted with
the kit's rules and read at each corner with its capacitance spread, with the built trees (route-2 in
``runs/signoff_1.rst``). No endpoint fails in any mode at either corner.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - Placed setup WNS (ns)
     - Routed setup WNS, slow (ns)
     - Routed hold WNS, fast (ns)
   * - func
     - clk_dsp
     - +0.612
     - +0.236
     - +0.092
   * - func
     - clk_fec
     - +0.476
     - +0.481
     - +0.095
   * - func
     - clk_ring
     - +6.441
     - +6.874
     - +0.155
   * - capture
     - clk_dsp
     - +0.612
     - +0.236
     - +0.092
   * - capture
     - clk_fec
     - +0.476
     - +0.481
     - +0.089
   * - capture
     - scan_clk
     - +2.470
     - +2.213
     - +0.155
   * - shift
     - scan_clk
     - +2.052
     - +0.814
     - +0.092

At placement the worst functional path is the path-metric array at clk_fec, from the half-select
register ``phase_copy`` through seven fanout buffers into the add-compare-select logic. The derotator's
accumulator and the estimator's complex multiply follow at clk_dsp. Routed, the worst is the FFT
butterfly's difference at clk_dsp, from the engine's stage counter. Hold is not repaired before the
clock tree, and ideal clocks show up to -0.70 ns of hold at the SRAM inputs.

Clock trees
-----------

Each fast clock's controller stands beside its clock pin at mid-height on the west edge, and a
sg13g2_buf_16 root buffer follows its output mux. ``flow/clock_trunk.tcl`` groups the domain's register
and SRAM clock pins into taps by k-means (at most 40 pins for clk_dsp on the 2:1 outline, 480 otherwise),
then joins the taps pairwise at branch points where the wire from the root to every tap comes out
equally long. The pair joined first is the one whose joined branch needs the least wire below it, so
the trunk comes out as long as the way to its farthest tap. Repeaters (sg13g2_buf_16) stand at the
same distances from the root on every branch, at most 800 um apart, so every tap sees the same stages
and the same wire. A stage of about 600 um took 0.155 ns at the slow corner, most of it the
repeater's own delay, so fewer and longer stages reach the taps sooner. A repeater that would drive
more than 8 loads before the next stage, the fanout that Liberty allows, gets copies beside it on the
same feed, each driving a share of the loads. The trunk nets are routed on
Metal4 and Metal5 at double width and spacing, and repair leaves them alone. The tree builder then hangs
leaf trees of fanout 8 at most from the taps, and the ring's tree from its clock mux, and it is kept from
delaying a whole tree to spare hold buffers, which once held back one clk_fec tap by 450 ps. scan_clk
reaches every flop through these trees, behind the controllers' and the ring's muxes. The clk_dsp,
clk_fec and scan_clk pins each feed one buffer beside the pin, since sign-off wants a buffer at every
port that switches.

The trunk brings every tap its clock within about 0.1 ns, but a leaf tree takes 0.5 to 1.1 ns by the
levels it needs and by the gates and gate buffers at its ends. ``flow/tap_balance.tcl`` therefore puts
buffers (sg13g2_buf_1, _2 or _8) ahead of each tap whose latest register ends more than 0.03 ns before
the domain's latest, and a weaker tap cell takes the rest of a step. Gate copies and free registers
that still end more than 0.08 ns early get one or two buffers of their own. The domain's latest
register stays where it was, so the insertion delay does not grow.

The trunks of route-24, the 2:1 block of release 1.7:

.. list-table::
   :header-rows: 1

   * - Domain
     - Sinks on the root net
     - Taps
     - Root to every tap
     - Repeater spacing
   * - clk_dsp
     - 669
     - 25
     - 2,972 um
     - 743 um
   * - clk_fec
     - 715
     - 8
     - 2,897 um
     - 724 um

After the tree the constraints are read again, so that port budgets count from the mean clock arrival,
and setup and hold are repaired at both corners with 0.1 ns of hold margin for the SRAM inputs. Each
repairing stage then repairs under the shift constraints (``flow/shift_repair.tcl``). In shift mode the
ring's tree is 0.4 ns shorter than the controllers' trees, and the functional constraints, which bound
those crossings without a hold check, never ask for that hold padding. In both test modes the reset
pins bypass their synchronizers, so the assertion bound of the resets is timed only there. scan_en reaches the flops through
the buffer tree that placement repair builds under the fanout limit.

Routing
-------

Signals use Metal2 to Metal5, with Metal1 for the ways into pins; TopMetal1 and TopMetal2 carry only the
grid. The global router books 5% of each layer for the detailed router, as the platform does, and
routes every net again after the incremental session of repair. Heavier booking (up to 65% of Metal2)
left one to 150 gcell edges over their booked capacity, all with free tracks. The stage
fails if its last route leaves a gcell edge over capacity. Antenna diodes (sg13g2_antennanp) go in on
the global routes with a 30% margin, and the detailed router cures the rest.

ECO and fill
------------

``flow/eco.tcl`` extracts the routed wires with the kit's rules, as sign-off does, and each corner reads
them with the capacitance spread that sign-off gives those rules (12% more at the slow corner, 12% less
at the fast one). Slew, setup and hold are repaired in one incremental session of the global router,
and slew, capacitance and fanout once more after the hold repairs, since a hold buffer can land at the
far end of a long wire into an SRAM pin (square-8). Whatever is left over its limits is written to the
stage's log. Only the cells that the repair added or resized are legalized, the wires of every net that reaches them
are removed, and the detailed router routes those nets again. Plain fill cells (sg13g2_fill_1 to _8)
then fill the rows, because the kit's decap cells break Metal1 spacing (M1.b).

GDS and views
-------------

``scripts/merge_gds.py`` streams the final DEF in KLayout with the flow platform's layer map and fills
each cell with the kit's layout of the standard cells and SRAMs. The block's pin shapes stand on the pin
datatype (2) and are also drawn on datatype 0 of their metal. ``make views`` writes the abstract LEF, the
final netlist, each mode's constraints as the timer holds them after the tree, and for each corner its
SPEF and its Liberty model. Each corner's Liberty is written in a session with that corner alone, and
without the input drivers of the constraints, because a timing model counts the driver into every arc
of its port.

Sign-off
--------

``make signoff`` builds every stage from the checkout to the GDS and the views, writes the routed timing
reports, runs ``signoff run signoff/bbrx.toml`` in all three modes at the default corners, and then the
own checks (``doc/own_checks.rst``) on the final netlist and DEF with each corner's SPEF. The block is
flat, so there is no separate flat timing run.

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
- The equivalence check goes in two steps, the RTL against the synthesized netlist and the synthesized
  against the placed netlist. It holds scan_en low, takes an unknown value of the RTL as free and lets a
  register without a reset take any value after the reset (``runs/equivalence.rst``).

From a clean build folder, synthesis, layout, reports, the floorplan check, the equivalence check and
the early sign-off run take about 4 minutes on 4 threads. The bench's own time comes on top.
