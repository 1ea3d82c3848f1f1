First route
===========

The placed design with its clock trees (``runs/clock_trees.rst``) went through global routing, repair on
the global routes, detailed routing with antenna repair, an ECO round on the extracted parasitics, fill
and the GDS merge. The whole flow from synthesis to the final database takes about 3 minutes on 4
threads (8 for detailed routing).

Global routing
--------------

With the capacity cuts that we first took for IHP (0.65 on Metal2, 0.5 on Metal3, 0.15 above), the first
route ended with 150 gcell edges over their booked capacity, and the incremental update after repair
with 278::

  [INFO GRT-9010] 278 gcell edges exceed the adjusted capacity by 725 tracks; all have free tracks.
  [INFO GRT-9011] Tightest area (446.4, 820.8) (475.2, 849.6) um: 103% of what detailed routing can fill

The crowded edges lay on Metal2 in the 20 um gaps between the symbol buffers and along the west edge of
the lower bank row, where the FFT channel's nets and the scan ports pass. Every one of them still had
free tracks, since the cuts only book capacity. We cut Metal2 by 0.3, Metal3 by 0.2 and the upper
layers by 0.1, and the stage now routes every net again after the incremental session of repair, so
that the guides come from a full search. The final route has no edge over capacity::

  Total          3041867        394451           12.97%             0 /  0 /  0

Detailed routing took under a minute on 8 threads. The first pass left 20,390 violations and the
second none. The global router's antenna check found 164 nets, which diodes and the router's own cure
mended before the end; check_antennas then found none.

ECO round
---------

``flow/eco.tcl`` extracts the routed wires with the kit's rules, as sign-off does, and reads them at
each corner with 12% more or less capacitance. It repairs slew, setup and hold in functional mode and
hold in shift mode inside one incremental global route, legalizes only the cells that it added or
resized, removes the wires of the nets that reach them, and routes those again. On route-1 it added or
resized 205 cells (28 of them hold buffers for shift mode) and rerouted 387 nets. The router left 38
violations after its first pass and none after its second, and the antenna repair found 12 nets and
left none. Fill cells (sg13g2_fill_1 to _8, no decap cells) then fill every row.

Results
-------

Timing on the final database with extracted parasitics, from ``make route-reports``. No endpoint fails.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS slow (ns)
     - Setup WNS fast (ns)
     - Hold WNS slow (ns)
     - Hold WNS fast (ns)
   * - func
     - +0.382 (clk_dsp), +0.694 (clk_fec)
     - +3.055
     - +0.248
     - +0.088
   * - capture
     - +0.382 (clk_dsp), +0.694 (clk_fec)
     - +3.040
     - +0.248
     - +0.088
   * - shift
     - +1.775 (scan_clk)
     - +5.831
     - +0.248
     - +0.088

.. list-table::
   :header-rows: 1

   * - Figure
     - route-1
   * - cells without fill (9 SRAMs included)
     - 55,403
   * - utilization (cells without fill and SRAMs over the core, ``scripts/utilization.tcl``)
     - 52.21%
   * - densest region (viterbi)
     - 0.492
   * - gcell edges over capacity after the last global route
     - 0
   * - router violations, antenna violations
     - 0, 0
   * - signal wire (Metal1 to Metal5), vias
     - 2,805 mm, 383,149
   * - clock insertion slow, clk_dsp / clk_fec (ns)
     - 1.571 / 1.595
   * - clock skew slow, clk_dsp / clk_fec (ns)
     - 0.303 / 0.322
   * - clock insertion fast, clk_dsp / clk_fec (ns)
     - 0.670 / 0.675
   * - clock skew fast, clk_dsp / clk_fec (ns)
     - 0.133 / 0.135

The clock figures are those of ``scripts/check_clock_tree.py`` on the final DEF with the hand-off SPEF
of each corner. TopMetal1 and TopMetal2 hold no signal wire.

The GDS is merged by ``scripts/merge_gds.py`` in KLayout from the final DEF and the kit's layouts of the
standard cells and SRAMs. The block's pin shapes are on the pin datatype (2) and are also copied to the
drawn datatype (0) of their metal. The hand-off views (abstract LEF, Liberty and SPEF for the slow and
fast corners, the final netlist and each mode's constraints) are written by ``make views``, the Liberty
of each corner in a session of its own and without input drivers.

Not run in this record: the kit's DRC and LVS, the IR drop and the own checks on the routed netlist,
which the sign-off run covers (``runs/signoff_1.rst``).
