Cell growth
===========

Release 1.0 grew from 42,748 standard cells in the synthesized netlist to 55,834 in the routed design,
and from 647,966 to 863,457 um2 of cell area. The SRAMs and the fill cells are left out of both figures.
Of the added area, 93,797 um2 is the scan flops that replace the plain flops at the floorplan, and the
rest is cells that layout added. We counted those cells by class and purpose with
``python3 scripts/cell_growth.py BUILD_DIR``, on release 1.0's stage outputs.

How the cells are classed
-------------------------

The class of a cell comes from its library cell. Its purpose comes from its name, its connections or
the stage log, by these rules.

- Repair names its cells ``load_slew``, ``fanout`` and ``max_cap`` for slew, load and fanout repair,
  ``rebuffer`` and ``split`` for setup repair, ``remap`` for rebuilt logic, ``hold`` for hold repair,
  and ``input`` and ``output`` for the port buffers.
- Our scripts name the trunks ``clock_root``, ``clock_trunk`` and ``clock_tap``, the tap balance
  buffers ``clock_tap_*_delay``, the gate and register balance buffers ``clock_gate_delay*`` and
  ``clock_register_delay*``, and the clock port buffers ``*_port``. The tree builder's cells start
  with ``clkbuf``.
- A name that the synthesized netlist holds is a synthesis cell, whatever its size now.
- A repair buffer or inverter whose chain of repeaters starts at the scan_en port is in the scan-enable
  tree. One whose chain ends mostly at reset pins (at least 16 pins) is in a reset tree.
- A functional hold cell is at an SRAM input when its chain of repeaters reaches an SRAM pin.
- The stage log gives how many hold cells each mode's repairs inserted. Shift repair runs last in a
  session, so the newest hold cells of a stage are the shift mode's.

A cell that fits no rule is counted in an unclassified row. On release 1.0 none is left. Detailed
routing adds no cell, so its column is left out.

.. list-table::
   :header-rows: 1
   :widths: 32 9 9 9 9 9 9 10 8

   * - class and purpose
     - synthesized
     - placed
     - clock tree
     - global route
     - routed
     - growth
     - routed area (um2)
     - 1.1 routed
   * - **tie cells**
     - 2
     - 6,494
     - 6,494
     - 6,494
     - 6,494
     - 6,492
     - 47,131
     - 2,654
   * - cell pins
     - 2
     - 4,767
     - 4,767
     - 4,767
     - 4,767
     - 4,765
     - 34,597
     - 927
   * - SRAM pins
     - 0
     - 1,725
     - 1,725
     - 1,725
     - 1,725
     - 1,725
     - 12,519
     - 1,725
   * - clock controller pins
     - 0
     - 2
     - 2
     - 2
     - 2
     - 2
     - 15
     - 2
   * - **buffers**
     - 1,900
     - 4,251
     - 5,615
     - 6,426
     - 6,562
     - 4,662
     - 68,855
     - 7,018
   * - synthesis
     - 1,900
     - 857
     - 775
     - 770
     - 770
     - -1,130
     - 5,677
     - 365
   * - port buffers
     - 0
     - 332
     - 327
     - 298
     - 295
     - 295
     - 2,263
     - 296
   * - fanout, slew and capacitance repair
     - 0
     - 1,260
     - 1,155
     - 1,360
     - 1,354
     - 1,354
     - 10,680
     - 1,328
   * - scan-enable tree
     - 0
     - 1,010
     - 802
     - 816
     - 816
     - 816
     - 5,951
     - 1,299
   * - reset trees
     - 0
     - 384
     - 324
     - 362
     - 362
     - 362
     - 3,631
     - 417
   * - clock tree: trunks and taps
     - 0
     - 0
     - 36
     - 36
     - 36
     - 36
     - 1,633
     - 32
   * - clock tree: tap balance
     - 0
     - 0
     - 28
     - 28
     - 28
     - 28
     - 254
     - 21
   * - clock tree: leaf trees
     - 0
     - 0
     - 1,382
     - 1,382
     - 1,382
     - 1,382
     - 27,183
     - 566
   * - clock tree: behind the gates
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 1,196
   * - setup repair
     - 0
     - 408
     - 545
     - 657
     - 657
     - 657
     - 5,302
     - 868
   * - hold, functional, flop inputs
     - 0
     - 0
     - 35
     - 50
     - 58
     - 58
     - 421
     - 158
   * - hold, functional, SRAM inputs
     - 0
     - 0
     - 177
     - 254
     - 357
     - 357
     - 2,596
     - 341
   * - hold, shift mode
     - 0
     - 0
     - 29
     - 413
     - 447
     - 447
     - 3,264
     - 131
   * - **delay cells**
     - 0
     - 7
     - 889
     - 1,018
     - 1,031
     - 1,031
     - 16,486
     - 930
   * - hold, functional, flop inputs
     - 0
     - 0
     - 0
     - 11
     - 11
     - 11
     - 174
     - 10
   * - hold, functional, SRAM inputs
     - 0
     - 7
     - 751
     - 781
     - 785
     - 785
     - 12,588
     - 823
   * - hold, shift mode
     - 0
     - 0
     - 117
     - 161
     - 161
     - 161
     - 2,564
     - 13
   * - repair buffers resized by hold repair
     - 0
     - 0
     - 21
     - 65
     - 74
     - 74
     - 1,159
     - 84
   * - **inverters**
     - 6,244
     - 6,885
     - 7,000
     - 7,130
     - 7,130
     - 886
     - 39,743
     - 4,222
   * - synthesis
     - 6,244
     - 5,661
     - 5,489
     - 5,477
     - 5,477
     - -767
     - 30,244
     - 3,187
   * - setup repair
     - 0
     - 1,049
     - 1,130
     - 1,273
     - 1,273
     - 1,273
     - 7,390
     - 965
   * - setup repair, scan-enable tree
     - 0
     - 105
     - 291
     - 291
     - 291
     - 291
     - 1,608
     - 2
   * - rebuilt logic
     - 0
     - 70
     - 90
     - 89
     - 89
     - 89
     - 501
     - 65
   * - **clock gates**
     - 2
     - 2
     - 2
     - 2
     - 2
     - 0
     - 62
     - 1,198
   * - synthesis
     - 2
     - 2
     - 2
     - 2
     - 2
     - 0
     - 62
     - 156
   * - gate copies
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 1,042
   * - **flops**
     - 6,472
     - 6,472
     - 6,472
     - 6,472
     - 6,472
     - 0
     - 410,951
     - 6,475
   * - **other logic**
     - 28,128
     - 28,222
     - 28,140
     - 28,139
     - 28,139
     - 11
     - 280,209
     - 24,205
   * - synthesis
     - 28,128
     - 27,661
     - 27,550
     - 27,540
     - 27,540
     - -588
     - 273,956
     - 23,585
   * - rebuilt logic
     - 0
     - 561
     - 590
     - 599
     - 599
     - 599
     - 6,252
     - 620
   * - **antenna diodes**
     - 0
     - 0
     - 0
     - 4
     - 4
     - 4
     - 22
     - 0
   * - **unclassified**
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - **all standard cells**
     - 42,748
     - 52,333
     - 54,612
     - 55,685
     - 55,834
     - 13,086
     - 863,457
     - 46,702

What each class serves
----------------------

- Tie cells hold 4,756 reset pins of flops without reset, 11 flop data pins, 1,725 SRAM pins (BIST and
  bit mask inputs) and the scan enable of both controllers' pulse gates. Synthesis leaves two ties,
  placement's repair split them into 2,340, and the two ``repair_tie_fanout`` calls then gave every
  load a tie of its own.
- Port buffers put one buffer on every port that switches, as the floorplan requires.
- Fanout, slew and capacitance repair answers the library's limits (fanout 8, and a slew limit of
  0.595 ns on the SRAM inputs). 378 of these buffers drive SRAM inputs.
- The scan-enable tree takes scan_en to 6,462 scan-enable pins at fanout 8, which needs about 925
  repeaters. Repair built it as chains up to 16 stages deep, of sg13g2_buf_1, since scan_en is a constant
  in every mode and nothing times it. Setup repair later swapped part of it for 291 inverters, which
  saves area.
- The reset trees take the three test-mode reset muxes to about 1,700 reset pins. They are chains up to
  27 buffers deep (recovery slack +1.2 ns), about 100 buffers more than a balanced fanout-8 tree.
- The clock trees are the trunks of ``flow/clock_trunk.tcl``, the tap balance buffers and the leaf
  trees. The two clock gates are the controllers' pulse gates. Copies of the functional clock gates
  that a later flow makes (names ending in ``_copy`` and a number) are counted in a row of their own.
- Setup repair buffers and rebuilds logic on late paths. It builds its buffer trees from pairs of
  inverters, so it adds 1,273 inverters and 657 buffers while it takes out 767 synthesized inverters.
- Synthesis put in 1,900 buffers before any cell had a place. Layout's repair took out 1,130 of them and
  shrank 743 of the rest to sg13g2_buf_1.
- Hold cells at SRAM inputs (357 buffers and 785 delay cells) cover the SRAMs' hold times of 0.3 to
  0.39 ns at the fast corner and the 0.1 ns margin that the flow keeps there. Hold at flop inputs in
  functional mode takes 69 cells. Shift mode takes 608, and hold repair resized 74 repair buffers into
  delay cells.

sg13g2_buf_1 is the smallest buffer, which repair picks wherever timing allows. Most of the 4,482 come
from slew and fanout repair (1,135), hold repair (854), the scan-enable tree (803) and synthesis buffers
that repair shrank (743).

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - purpose
     - buf_1
     - buf_2
     - buf_4
     - buf_8
     - buf_16
   * - synthesis
     - 743
     - 23
     - 2
     - 2
     - 0
   * - port buffers
     - 274
     - 14
     - 2
     - 5
     - 0
   * - fanout, slew and capacitance repair
     - 1,135
     - 185
     - 21
     - 6
     - 7
   * - scan-enable tree
     - 803
     - 12
     - 1
     - 0
     - 0
   * - reset trees
     - 139
     - 183
     - 10
     - 25
     - 5
   * - clock tree: trunks and taps
     - 0
     - 0
     - 0
     - 0
     - 36
   * - clock tree: tap balance
     - 0
     - 28
     - 0
     - 0
     - 0
   * - clock tree: leaf trees
     - 0
     - 116
     - 824
     - 270
     - 172
   * - setup repair
     - 534
     - 98
     - 13
     - 9
     - 3
   * - hold, functional, flop inputs
     - 58
     - 0
     - 0
     - 0
     - 0
   * - hold, functional, SRAM inputs
     - 354
     - 3
     - 0
     - 0
     - 0
   * - hold, shift mode
     - 442
     - 3
     - 2
     - 0
     - 0
   * - all
     - 4,482
     - 665
     - 875
     - 317
     - 223

Growth without a reason
-----------------------

- **One tie cell a load** (6,492 cells, 47,116 um2). A tie can drive eight loads. This is changed: see
  below.
- **Shift-mode hold on data pins** (294 of the 608 shift-mode hold cells). In shift mode scan_en holds
  every scan flop on its scan input, so a path that ends at a flop's data pin is never captured. The
  library's hold check on D is not conditioned on the scan enable, so case analysis leaves it in place
  and repair pads it. The cure is a hold exception on the scan flops' data pins in the shift
  constraints.
- **Shift-mode hold at the functional output ports** (289 cells, but 38 and 113 on two later builds).
  The shift constraints time the AXI and stream outputs against scan_clk's mean arrival with a minimum
  output delay of 0 ns, and these paths sit at the edge of the 0.05 ns margin. Whether the fabric
  samples these ports during shift is for the constraints and the integration notes to say. If it does
  not, they need no hold check in shift mode.
- **Setup repair in shift mode at the clock tree stage.** Shift mode has no failing setup path, but the
  repair still resized 3,016 cells (1,489 smaller), removed 490 buffers, added 313 and rebuilt 142
  cones under the shift constraints alone. The functional worst slack was then -3.47 ns on global
  routes, and the next stage's setup repair added 304 buffers and enlarged 885 cells to recover it.
- **Depth of the reset trees**, about 100 buffers. This is left as it is.

Changes and their effect
------------------------

Each change was run once, from the synthesized netlist of release 1.0. The shift-mode hold cells varied
from run to run by a few hundred (608 in release 1.0, 320 and 412 in two of our builds), so smaller
differences below are within that spread.

.. list-table::
   :header-rows: 1
   :widths: 30 30 30 10

   * - change
     - before
     - after
     - kept
   * - Shared tie cells, ``flow/tie_cells.tcl`` (routed)
     - 6,494 ties, 55,834 cells, 863,457 um2, longest tie to load 27.8 um
     - 2,712 ties, 51,852 cells, 836,297 um2, longest 32.5 um (29.2 um placed)
     - yes
   * - Setup repair in shift mode only when a shift path fails, ``flow/shift_repair.tcl``
     - functional WNS at the start of global routing -2.91 ns, 51,711 cells there and 51,852 routed
     - +0.72 ns, with nothing for that stage's setup repair to do, 51,948 cells there and 52,056
       routed (area +0.27%)
     - no
   * - Synthesis buffers removed before placement, ``flow/place.tcl``
     - 48,621 placed cells, 785,020 um2, legalized wire 2.289 m, WNS +0.681 ns
     - 48,550 cells, 785,303 um2, 2.266 m, +0.693 ns
     - no
   * - No hold check on the scan flops' data pins in shift mode (a trial in ``flow/shift_repair.tcl``
       on top of the previous shift change, since the cure belongs in the shift constraints)
     - 381 shift-mode hold cells at global routing (114 of them from the clock tree stage) and 51,948
       cells there
     - 189 (none from the clock tree stage) and 51,754 cells there
     - no

Shared tie cells
~~~~~~~~~~~~~~~~

``flow/tie_cells.tcl`` replaces the two ``repair_tie_fanout`` calls. It groups the tied pins of standard
cells from west to east, each load with its nearest free neighbours, up to eight, and drops the
farthest until every load is within 23 um of the group's centre. The tie goes on that centre and the
legalizer finds it a site. After legalization a tie whose load is more than 29 um away has its loads
grouped again, and the placement and final stages fail when a tie drives more than eight loads or a
load lies beyond 35 um. ``make check-ties`` applies the same limits to any DEF, and with
``TIE_MAX_LOADS=1`` it fails on the new layout (937 failures).

The 4,767 tied pins of standard cells now share 985 ties (4.8 loads on average). Every SRAM pin keeps
a tie of its own: with shared ties at the SRAMs (1,374 ties in all), the router spent 260 s of CPU on
the SRAMs' dense pin rows instead of 64 s, and one tie net of six adjacent FIFO pins alone took 6 s.
The two controller pins keep their own ties too, named after their loads, because the clock tree stage
moves the controllers by name.

The tie nets take 82 mm of wire against 85 mm before, mostly on Metal2 and Metal3. The router's DRC
and antenna reports of both routing stages are empty, as before, and global routing ends without
overflow. On the flow's own extraction the functional setup slack at the slow corner went from +0.346
to +0.507 ns (clk_dsp) and from +0.423 to +0.457 ns (clk_fec). Hold at the fast corner went from +0.094
to +0.012 ns on clk_dsp, at an SRAM data input behind a hold buffer that the ECO added and routed
again, and from +0.085 to +0.012 ns on scan_clk in shift mode.

Release 1.1
-----------

The last column of the first table is route-9, the release 1.1 layout (``runs/release_1.1.rst``), counted
with the same script. Synthesis gives 35,502 cells against 42,748, because the hold multiplexers of the
gated registers went. Routing adds 11,200 cells against 13,086, and the routed design has 46,702.

- Tie cells: 2,654 against 6,494, with the sharing above.
- Clock gates: 154 gates of the RTL and the controllers' two pulse gates, and 1,042 copies that
  placement makes so that no gate drives more than 8 clock pins. Each gate drives its pins through a
  buffer of its own, the 1,196 buffers of the row "clock tree: behind the gates". The leaf trees need
  566 buffers against 1,382, since most of their sinks are now gates.
- Shift-mode hold: 131 buffers and 13 delay cells against 447 and 161. Shift mode's hold check into the
  scan flops' data pins is cut on paths from registers, since with scan_en high the flop takes its scan
  input; the check of the scan inputs and the ports stays.
- Setup repair: 868 buffers and 965 inverters against 657 and 1,273. The final stage repairs to a setup
  margin of 0.45 ns, and most of the added buffers come from that stage (350 on route-9).
- Hold at SRAM inputs: 341 buffers and 823 delay cells against 357 and 785; the SRAMs' hold times set
  them.

The scan-enable tree (1,299 buffers) and the reset trees (417) keep their reasons: scan_en now reaches
the gates' test enables as well, and the scan_en check times it (latest pin 6.86 ns of 25.19 ns).

Release 1.2
-----------

Release 1.2 (route-14) keeps the RTL and the synthesized netlist of release 1.1 (35,502 cells). Its
routed design has 46,566 cells and 813,178 um2 of cell area, against 46,702 and 815,137. The tree is
now balanced by its registers (specification, Balance across the tree), which adds two rows: 16 buffers
ahead of the taps (``clock_tap_*_delay``, against 21 in release 1.1), and 347 buffers behind gates or ahead of free registers (``clock_gate_delay*``, ``clock_register_delay*``)
in the row "clock tree: gate and register balance". The global-route repair now aims at 0.3 ns of
setup margin, because the fill costs up to 0.25 ns on the longest paths of clk_dsp. The counts come
from ``python3 scripts/cell_growth.py build/bbrx`` on a build of the release commit's flow.

Not run or failing
------------------

- On the trial builds with release 1.0's RTL, the own utilization check failed with shared ties
  (51.27% against 52% +/- 0.5 points), since the die kept its release 1.0 size. Release 1.1 derives
  the die again (specification, Floorplan and clocking).
- Sign-off, the equivalence check and the own checks other than utilization were not run on the trial
  builds. Release 1.1's column comes from a layout that the whole sign-off judged.
- Capture mode was not checked on the data pin trial. On release 1.1, whose shift constraints carry
  the exception, sign-off's slack check passes in capture mode at every corner.
- Each figure comes from a single run.
