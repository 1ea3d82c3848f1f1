run,stage reached,acs_units,cells,flops,wns_ns,tns_ns,hold_ns,overflow,drc,area_mm2,record
synth-acs64,synthesis,64,44913,6253,+0.20 (estimate),0,,,,1.860,first_synthesis.rst
synth-acs32,synthesis,32,41425,6364,+0.18 (estimate),0,,,,1.828,first_synthesis.rst
place-1,placement,64,55534,6253,+0.522 (clk_dsp func),0,-0.694 (ideal clocks),,,2.030,first_placement.rst
place-2,placement,64,53972,6313,+0.626 (clk_fec capture),0,-0.705 (ideal clocks),,,2.016,first_placement.rst
eq-place-2,equivalence (placed vs RTL),64,53972,6313,,,,,,,equivalence.rst
place-ci,placement (CI from clean),64,53783,6313,+0.667 (clk_dsp func),0,-0.702 (ideal clocks),,,2.015,first_placement.rst
place-3,placement,32,52344,6474,+0.476 (clk_fec func),0,-0.702 (ideal clocks),,,2.006,clock_trees.rst
cts-1,clock tree and repair,32,54675,6474,+0.68 (estimate),0,+0.10 (estimate; shift +0.05),,,2.052,clock_trees.rst
route-1,routed with ECO and fill,32,55403,6474,+0.382 (clk_dsp func slow),0,+0.088 (fast),0,0,2.058,first_route.rst
route-2,routed; whole sign-off (stopped in DRC),32,56222,6474,+0.236 (clk_dsp func slow),0,+0.088 (fast),0,0 (router),2.067,signoff_1.rst
route-3,routed; whole sign-off,32,55638,6474,+0.413 (clk_fec capture slow),0,+0.083 (fast),0,0 (router),2.060,signoff_1.rst
signoff-3,whole sign-off with --record on route-3,32,55638,6474,+0.433 (sign-off),0,+0.067 (sign-off),0,0 (DRC main rules),2.060,signoff_1.rst
route-4,52% outline; routed with ECO and fill; whole sign-off with --record (SIGNOFF PASS),32,55834,6472,+0.387 (sign-off clk_dsp func slow),0,+0.081 (sign-off shift fast),0,0 (DRC main rules),2.059,closure.rst
release-1.0,make signoff from a clean checkout of 8709867 and the release run (SIGNOFF PASS),32,55834,6472,+0.387 (sign-off clk_dsp func slow),0,+0.081 (sign-off shift fast),0,0 (DRC main rules; extra rules on route-4: 0),2.059,release_1.0.rst
ties-1,routed with ECO and fill; flow reports only (no sign-off),32,51852,6472,+0.420 (clk_fec capture slow),0,+0.012 (fast),0,0 (router),2.032,cell_growth.rst
route-5,release 1.1 RTL with clock gates on release 1.0's outline; routed with ECO; flow reports (utilization 50.62% outside its band),32,45403,6475,+0.487 (clk_fec func slow),0,+0.084 (clk_dsp func fast),0,0 (router),2.006,release_1.1.rst
route-6,52% outline of release 1.1 (2889.60 x 1444.80 um); whole sign-off FAIL (rtl memories; clock pin slew 421 ps at typical; mutants 25 of 30),32,46218,6475,+0.496 (clk_dsp func slow),0,+0.090 (clk_dsp func fast),0,0 (DRC main rules),2.009,release_1.1.rst
route-7,a buffer behind each gate copy; packed arrays in the FFT and bin buffer; flow reports,32,46513,6475,+0.509 (clk_dsp func slow),0,+0.023 (clk_dsp func fast),0,0 (router),2.010,release_1.1.rst
route-8,shift-mode hold cut at the scan flops' data pins; a tie moved in the final stage; whole sign-off FAIL (constrained: 83 input ports lost their hold check),32,46216,6475,+0.459 (sign-off),0,+0.100 (sign-off),0,0 (DRC main rules),2.007,release_1.1.rst
release-1.1,route-9: make signoff with --record from a clean checkout of 7dba369 (SIGNOFF PASS) and the release run,32,46702,6475,+0.402 (sign-off clk_dsp func slow),0,+0.101 (sign-off func fast),0,0 (DRC main rules),2.011,release_1.1.rst
route-10,"gate stage balanced across each fast tree: taps by their registers, gates and buffers included, and early gate copies; own clock check slow skew 0.279 / 0.275 ns, insertion 2.372 / 2.223 ns; sign-off slack, clocks and electrical pass",32,,6475,+0.450 (route report; sign-off +0.503),0,+0.094 (route report; sign-off +0.102),0,0 (router),,release_1.2.rst
route-11,"route-10 with metal fill in the final database and Activ fill in the GDS; slack from the route reports on the router's extraction with fill",32,,6475,+0.225 (with fill),0,+0.100 (with fill),0,0 (router),,release_1.2.rst
route-12,"free registers balanced too; with fill clk_dsp insertion 2.427 ns, over release 1.1's 2.411",32,,6475,-0.090 (with fill; derotator),-0.090,+0.101 (with fill),0,0 (router),,release_1.2.rst
route-13,"fill kept 2 um off clock wires; the final stage repairs with fill drawn; global-route setup margin 0.3 ns; sign-off drc FAIL on M4Fil.h (one 800 um window of Metal4 at 24.2%)",32,,6475,+0.388 (with fill; sign-off +0.439),0,+0.098 (with fill; sign-off +0.097),0,1 (density M4Fil.h),,release_1.2.rst
route-14,"Metal4 fill with the square; clock keep-out 0.5 um on the layers next to a clock wire; sign-off drc with the density deck passes; with fill insertion 2.361 / 2.230 ns",32,,6475,+0.431 (with fill),0,+0.094 (with fill),0,0 (DRC main and density rules),,release_1.2.rst
release-1.2,"route-14: make signoff with --record from a clean checkout of 6310f60 (SIGNOFF PASS), the release run at f7f1897 (SIGNOFF PASS) and the extra DRC rules on the same layout (pass)",32,46566,6475,+0.435 (sign-off clk_dsp func slow; +0.431 with fill),0,+0.088 (sign-off func fast; +0.094 with fill),0,0 (DRC main rules with density; extra rules 0),2.009,release_1.2.rst
route-15,"release 1.3's RTL through the whole flow with release 1.2's floorplan, pins, grid, clock plan and settings, a one-load tie held at its site (a staging SRAM tie had landed 35.6 um away); route reports pass, clk_dsp fast insertion 1.015 ns over release 1.1's 0.993; sign-off clocks FAIL (230 ps clock slew at typical on a gate copy split by the estimates SRAM)",32,,6498,+0.355 (with fill),0,+0.098 (with fill),"0 (final guides routed without the timing order; with it, 1 edge)",0 (router),,release_1.3.rst
route-16,"gate copies split where their pins straddle an SRAM; the global-route gate passes an edge over the booked capacity that still has free tracks (1 edge); clocks 27 of 27",32,46503,6498,+0.417 (with fill; sign-off +0.582),0,+0.026 (with fill; sign-off +0.059),1 edge over the booked capacity with free tracks,0 (router),,release_1.3.rst
release-1.3,"route-16: make signoff with --record from a clean checkout of 7a9527d (SIGNOFF PASS, every own check passing), the release run at 8366b45 (SIGNOFF PASS, record 16 of 16) and the extra DRC rules on the same layout (pass)",32,46503,6498,+0.582 (sign-off clk_dsp func slow; +0.417 with fill),0,+0.059 (sign-off func fast; +0.026 with fill),1 edge over the booked capacity with free tracks,0 (DRC main rules with density; extra rules 0),2.011,release_1.3.rst
square-1,"the square outline (die 2036.16 um a side) through the whole flow with release 1.3's netlist, constraints and settings, the east column hung from the north; placement setup +0.707 (estimate), global route no edge short of tracks (tightest 106%), routed 0 violations; route reports pass, own clock check passes",32,47693,6498,+0.294 (with fill; sign-off +0.389),0,+0.093 (with fill; sign-off +0.079),0 (no edge short of tracks),0 (router),2.018,derivative_square.rst
release-1.4,"route-16 (2:1, final DEF rebuilt byte for byte) and square-1: make OUTLINE=square signoff with --record from a clean checkout of 55cd966 (SIGNOFF PASS, every own check passing; a first run at 74ebde7 failed gatesim by time-out), the square's release run at dcd0e7a (SIGNOFF PASS, record 16 of 16), the extra DRC rules on its GDS (pass), the 2:1 release run at dcd0e7a (SIGNOFF PASS, record 16 of 16)",32,47693,6498,+0.389 (sign-off square clk_dsp func slow; +0.294 with fill),0,+0.079 (sign-off square func fast; +0.093 with fill),0 (no edge short of tracks),0 (DRC main rules with density; extra rules 0),2.018,derivative_square.rst
route-17,release 1.5's RTL (memory self-test) on the 2:1 die of n = 434 with release 1.4's flow; the global-route setup repair reached +0.367 and was taken back for hold at the BIST data pins,32,,6910,"-0.938 (route reports clk_dsp func slow, with fill)",-30.9,,1 edge over the booked capacity with free tracks,0 (router),,release_1.5.rst
route-18,"hold repaired before setup at global route; clock check failed: clk_dsp insertion 2.489 / 1.021 ns over release 1.1's, two BIST clock pins on neighbouring leaves",32,,6910,+0.303 (with fill),0,+0.090 (with fill),1 edge over the booked capacity with free tracks,0 (router),,release_1.5.rst
route-19,"BIST clock pins moved onto their port's leaf, clk_dsp taps of at most 40 pins; the tree builder put two more levels under one tap (domain latest 2.546 ns at the tree stage); stopped",32,,6910,,,,,,,release_1.5.rst
route-20,leaf trees without timing and without the time behind gates: insertion 2.256 ns but skew 0.503 / 0.468 ns (SRAM clock pins early),32,,6910,,,,,,,release_1.5.rst
route-21,"leaf trees without timing: clock check passes (2.326 / 0.970 ns), setup missed on the symbol buffers' read data wires",32,,6910,-0.308 (with fill),-1.0,,,0 (router),,release_1.5.rst
route-22,"global-route setup repair aimed at 0.9 ns; the release layout: clock check passes (2.357 / 0.977 ns, skew 0.267 / 0.215 ns), 52.25%",32,48548,6910,"+0.422 (sign-off, recovery shift and capture slow; data +0.507; +0.260 with fill)",0,+0.082 (sign-off shift fast; +0.090 with fill),1 edge over the booked capacity with free tracks,0 (router),2.058,release_1.5.rst
square-7,"the square on 613 steps (2,059.68 um) with route-22's flow (square-2 to square-6 as route-17 to route-21); clock check passes (2.240 / 0.931 ns), 52.18%; its record run failed electrical: a clk_dsp trunk repeater drove 13 taps (limit 8)",32,48782,6910,+0.359 (with fill),0,+0.098 (with fill),2 edges over the booked capacity with free tracks,0 (router),2.060,release_1.5.rst
square-8,"the square with taps of 480 pins in both domains (3049b5a); clock check passes (2.272 / 0.939 ns, skew 0.279 ns), 52.20%, no trunk buffer over fanout 8; its record run failed electrical: a hold buffer of the final stage left one SRAM data pin's slew at 0.624 ns (limit 0.595)",32,48552,6910,+0.237 (with fill),0,"+0.002 (with fill, shift scan_clk fast)",3 edges over the booked capacity with free tracks,0 (router),2.061,release_1.5.rst
square-9,"slew, capacitance and fanout repaired again after the final stage's hold repairs (8f431b1); its record run from a clean checkout failed drc: Metal2 at 24.4% in two 800 um windows at the top centre (M2Fil.h, 25%)",32,48554,6910,+0.561 (sign-off),0,+0.080 (sign-off),3 edges over the booked capacity with free tracks,0 (router),2.061,release_1.5.rst
square-10,"Metal2 fill 0.6 um from the wires on the square (7403609); the derivative's release 1.5 layout: record run SIGNOFF PASS from a clean checkout, 52.21%, clock check passes (2.277 / 0.942 ns, skew 0.285 / 0.200 ns)",32,48554,6910,+0.599 (sign-off; +0.289 with fill),0,+0.099 (sign-off shift fast; +0.002 with fill),3 edges over the booked capacity with free tracks,0 (router); DRC main rules with density clean,2.061,release_1.5.rst
release-1.5,"route-22: make signoff with --record from a clean checkout of 84bb4aa (SIGNOFF PASS; every own check passing but the self-test power, failed on a make variable clash and passing once fixed at 15e4122), the release run at 84bb4aa (SIGNOFF PASS, record 16 of 16), rebuilt byte for byte at 3049b5a; square-7's record run failed electrical, square-8's record run started at 3049b5a",32,48548,6910,+0.422 (sign-off),0,+0.082 (sign-off),1 edge over the booked capacity with free tracks,0 (DRC main rules with density),2.058,release_1.5.rst
route-23,"release 1.6's RTL (db0b7bd) on route-22's die; placement's last legalization and the final stage's own tie for a far load (705bd0c) after two stopped tries; record run SIGNOFF PASS at 617ca3b; own checks fail utilization (52.53%) and clk_dsp's insertion against release 1.1's (2.488 / 1.037 ns)",32,49811,6908,+0.589 (sign-off; +0.423 with fill),0,+0.082 (sign-off; +0.103 with fill),no gcell edge short of tracks,0 (router); DRC main and extra rules clean,2.069,release_1.6.rst
square-11,"release 1.6's RTL on the square die, built in the working checkout and in a clean checkout of dab32d0 (final DEF sha256 dbde6fea in both); record run SIGNOFF PASS; 52.15%, clock check passes (2.398 / 1.022 ns, skew 0.335 / 0.225 ns)",32,48959,6908,+0.731 (sign-off; +0.406 with fill),0,+0.026 (sign-off func fast; +0.048 with fill),no gcell edge short of tracks,0 (router); DRC main and extra rules clean,2.059,release_1.6.rst
route-24a,"release 1.7's RTL (d8dc87b) with release 1.6's flow, to the final stage; clk_dsp trunk 3,559 um for a farthest tap 2,974 um from the root, insertion 2.550 / 1.071 ns over release 1.1's; utilization 52.24%",32,,6908,+0.385 (flow),0,+0.088 (flow),,,,release_1.7.rst
route-24b,"taps joined by least wire (trunk 2,972 um): clk_dsp 2.429 / 1.016 ns, still over release 1.1's; a sink cluster diameter of 120 um (2.641 ns at the tree stage) and removing single-load tree buffers (2.394 / 0.997 ns, skew 0.323 / 0.335 ns slow) tried beside it and left out",32,,6908,,0,+0.099 (flow),,,,release_1.7.rst
route-24c,"and repeaters every 800 um at most, four stages (e78aa9d): clk_dsp 2.362 / 0.977 ns, own clock and utilization checks pass; record run SIGNOFF FAIL on electrical (fanout 9 of a trunk repeater against 8)",32,,6908,+0.549 (flow),0,+0.094 (flow),,,,release_1.7.rst
route-24,"and the repeater over 8 loads copied (47a9b4e); record run make signoff at dc7bee1 SIGNOFF PASS (29 passed); 52.27%; clk_dsp 2.243 / 0.934 ns, skew 0.240 / 0.117 ns",32,48791,6908,+0.741 (sign-off; +0.440 with fill),0,+0.093 (sign-off; +0.013 with fill in the flow's reports),1 track on 1 gcell edge with no edge short of tracks,0 (router); DRC main rules with density clean,2.058,release_1.7.rst
square-12,"release 1.7's RTL and trunks on the square die, built at e78aa9d and in a clean checkout of dc7bee1 (final DEF sha256 6ca68f80 both times); record run SIGNOFF PASS (28 passed); 52.11%, clock check passes (2.144 / 0.888 ns, skew 0.220 / 0.109 ns)",32,48885,6908,+0.778 (sign-off; +0.488 with fill),0,+0.091 (sign-off shift fast; +0.100 with fill),2 tracks on 2 gcell edges with no edge short of tracks,0 (router); DRC main and extra rules clean,2.057,release_1.7.rst
