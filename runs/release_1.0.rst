###########
Release 1.0
###########

Release 1.0 is route-4 at commit 8709867. From a clean checkout of that commit, ``make signoff`` built
every stage to the GDS and the hand-off views, ran the whole sign-off and the own checks, and ended in
SIGNOFF PASS with every own check passing. The release run then judged the same build. Its DEF is the
one that the closing run judged (``runs/closure.rst``), byte for byte. The GDS differs only in the
dates that the merge writes into each cell.

make signoff from a clean checkout
==================================

The run took 2,042 s (34 minutes) from an empty build folder, with the flow on four cores, routing on
seven and the sign-off command at ``-j 8``::

  SIGNOFF PASS bbrx: 30 passed; not applicable: frozen, rebuilt, levels, faults
  occ_netlist: PASS
  reset_x_rtl: PASS
  reset_x_netlist: PASS
  scan_shift: PASS
  utilization: 51.96% = (cells 863457 um2 + macros 1195482 um2) / core 3962680 um2, 55834 cells, routed
  utilization: PASS: 51.96%, every region at most 0.60
  corner clock     sinks srams widest  min_ns  max_ns skew_ns
  slow   clk_dsp    2734     7      8   1.931   2.132   0.201
  slow   clk_fec    3284     4      8   1.860   2.069   0.210
  fast   clk_dsp    2734     7      8   0.799   0.908   0.109
  fast   clk_fec    3284     4      8   0.761   0.867   0.106
  clock_tree: PASS (insertion at most 2.7 ns, skew at most 0.6 ns, both corners)
  long_frame: PASS

Every hand-off view was built: ``bbrx.gds``, ``bbrx.lef``, ``bbrx.v``, ``bbrx_slow.lib``,
``bbrx_fast.lib``, ``bbrx_slow.spef``, ``bbrx_fast.spef`` and ``bbrx_func.sdc``, ``bbrx_shift.sdc``,
``bbrx_capture.sdc`` in ``build/bbrx/views``. The integration notes say what was checked on each.

Release run
===========

``signoff run signoff/bbrx.toml --release``, on the same build::

  N/A rebuilt no [[rebuilt]] view is listed
  N/A frozen the configuration freezes nothing
  PASS lock 2 of 2 items passed, 0 s
  PASS design 14 of 14 items passed, 2 s
  PASS size 2 of 2 items passed, 12 s
  PASS bench 14 of 14 items passed, 26 s
  PASS structure 7 of 7 items passed, 38 s
  PASS placement 3 of 3 items passed, 44 s
  PASS grid 7 of 7 items passed, 84 s
  PASS antenna 1 of 1 items passed, 85 s
  PASS equiv 6 of 6 items passed, 125 s
  PASS crossings 10 of 10 items passed, 134 s
  PASS parasitics 3 of 3 items passed, 184 s
  PASS electrical 28 of 28 items passed, 186 s
  PASS slack 57 of 57 items passed, 194 s
  PASS corners 15 of 15 items passed, 200 s
  PASS coverage 3 of 3 items passed, 229 s
  PASS clocks 27 of 27 items passed, 580 s
  PASS constrained 26 of 26 items passed, 581 s
  PASS exceptions 3 of 3 items passed, 581 s
  PASS sdc 32 of 32 items passed, 581 s
  PASS routing 6 of 6 items passed, 798 s
  PASS macros 19 of 19 items passed, 887 s
  PASS lvs 13 of 13 items passed, 902 s
  PASS power 6 of 6 items passed, 933 s
  PASS drc 3 of 3 items passed, 944 s
  PASS gatesim 16 of 16 items passed, 1006 s
  PASS ir 2 of 2 items passed, 1052 s
  PASS mutants 2 of 2 items passed, 1155 s
  PASS rtl 7 of 7 items passed, 1232 s
  N/A levels no macro is a hardened block with a gds and no netlist
  PASS goals 2 of 2 items passed, 0 s
  N/A faults no [[fault]] is listed for this run
  PASS record 16 of 16 items passed, 0 s
  SIGNOFF PASS bbrx: 30 passed; not applicable: frozen, rebuilt, levels, faults

Figures of both runs, equal to those in ``runs/signoff.csv``::

  bench_frame_decode_cycles=3.9034e+05 synth_cells=42748 die_area_um2=4.2824e+06
  core_area_um2=3.9627e+06 cell_area_um2=8.6346e+05 wire_length_um=2.7465e+06 power_mw=74.174
  period_ns=8.398 setup_slack_ns=0.38693 hold_slack_ns=0.080644 timed_endpoints=47228 exceptions=16
  excepted_endpoints=10746 max_delays_ns=57.093

The kit's extra DRC rules
=========================

A release of a block over 10,000 cells leaves the kit's extra rules out, so they were run on their own,
with ``signoff/bbrx_extra_drc.toml``, on route-4 as the closing run built it (the same DEF)::

  signoff run signoff/bbrx_extra_drc.toml --only drc --out build/so_extra_drc
  PASS  drc          3 of 3 items passed, 3055 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, ... (the kit's)
          note: density was not checked

Every deck ended this time, the main rules and the six extra-rule decks, the longest extra deck after
46 minutes on one core, and the check passed.

What the release left out
=========================

The release run's notes name what it did not judge:

- the kit's extra DRC rules (run on their own, above) and layer density, which no run checked;
- the inside of the SRAMs, taken as the kit's black boxes in DRC and LVS;
- 271 of 22,192 compare points of the rtl check, in the estimator's multipliers, which rest on 20,000
  random cycles;
- the crossings from the resets in capture mode and from the controller select, taken with their
  reasons and not verified, and glitches, pulse widths and Gray coding, left to the bench;
- glitch power, since the activity comes from a run without cell delays, and IR drop other than static
  drop with ideal supplies at the 25 pin shapes of each rail;
- shift mode in the crossing search, crossings inside the two-port SRAMs, and scan_out, which the
  equivalence and rtl checks do not compare;
- some LEF58_ENCLOSURE rules, which the router's checker skips, and the clock nets' non-default rule,
  whose nets were held to the LEF's spacing (the kit's DRC decks passed on the GDS);
- five coverage points in constant functions or in code that constants switch off.

Six mutants survive the bench, two of 30 in all modules and four of 20 in the control logic, both
within their bars. Three of them fail the long run (``runs/long_frame.rst``).
