Own checks
==========

The sign-off command judges timing, layout, equivalence and the testbench, but it does not trace scan
chains, simulate the clock controllers as gates, look for unknown control outputs, or measure the
controllers' trees and the floorplan regions against our own targets. The checks below cover that. Each is
a short script under ``scripts/`` or a small testbench under ``tests/own/``, run through the make include
that ``tools/`` holds (``make -f tools/checks.mk checks``). Each prints one PASS or FAIL line and exits
non-zero on a failure, and also when it cannot run: a missing file, a missing tool, a line it cannot read
or a timeout.

Every check was seen to fail on a deliberately bad input. ``make -f tools/checks.mk fail-demos`` repeats
all of these and passes only if each of them fails.

Inputs
------

The checks read the flow's outputs from ``FLOW_BUILD``, the top Makefile's build folder of the outline
that ``OUTLINE`` names (``build/bbrx`` for the wide outline, ``build/bbrx-square`` for the square). The top
Makefile passes both on, so ``make checks`` judges the wide layout and ``make OUTLINE=square checks`` the
square. Each input can also be given on the make command line.

.. list-table::
   :header-rows: 1

   * - variable
     - default
     - used by
   * - OUTLINE
     - wide
     - floorplan, utilization and region density, clock insertion and skew
   * - SYNTH_NETLIST
     - ``build/bbrx/synth/bbrx.v``, shared by both outlines
     - controllers, four-state reset on the netlist
   * - STITCHED_NETLIST, SCAN_CHAINS
     - ``2_place.v``, ``2_place.log``
     - scan shift
   * - PLACED_DEF
     - ``2_place.def``
     - utilization before routing, and the bad inputs
   * - LAYOUT_DEF (FINAL_DEF)
     - ``6_final.def``
     - utilization, clock insertion and skew
   * - SPEF_SLOW, SPEF_FAST
     - none
     - clock insertion and skew
   * - SIGNOFF_REPORT
     - ``signoff/report.json`` in the build folder
     - self-test power (the static drop from which its drop is derived)

Clock controllers
-----------------

``scripts/netlist_cone.py`` cuts the fan-in cone of both controller outputs (``u_occ_dsp.u_mode_mux.u_cell``
and ``u_occ_fec.u_mode_mux.u_cell``) out of the flat top netlist and writes it as a module of its own. The
cone holds the controllers, their reset synchronizers and every buffer that synthesis or repair put in
between. It may reach only the clock, reset and test pins, or the script fails. Once the chains are
stitched the reset synchronizers are scan flops, so their scan data pins are cut and driven unknown: the
simulation then also shows that nothing on a chain reaches a root.

``tests/own/occ_netlist_tb.sv`` runs the cone with the kit's cell models in four states. It classes each
rising edge at a root by the source edge it coincides with, and checks:

- functional mode: one root edge for every PLL edge, before and after the test session;
- shift with scan_clk idle: no edge at either root;
- shift: one edge on each root for every scan_clk edge, and no PLL edge;
- capture, 16 times at assorted phases, alternating between the controllers: exactly two PLL edges one
  PLL period apart on the selected root, none on the other, and no scan edge;
- no root pulse shorter than 3.5 ns and no unknown root after reset.

The testbench keeps to the tester's rules of the infrastructure notes (scan_en changes only with scan_clk
low and stays low for 150 ns).

Bad input: the cone with the clock gate's enable of ``u_occ_dsp`` tied high. The selected controller then
passed 18 PLL pulses in one capture, and a pulse of 0.014 ns appeared where the scan mux switched.

Four-state reset
----------------

``tests/own/reset_x_tb.sv`` runs the whole ``bbrx`` in functional mode, on the RTL and on the synthesized
netlist, with the kit's SRAM models. Every input is known, the AXI and stream partners are idle and ready.
All three resets are applied from time zero and released apart from each other, and then each reset is
pulsed alone, for 200 ns and for 1 ns, with 1.5 us of running after each. From the fifth clk_ring edge on,
every output is sampled each nanosecond:

- valids and readies (``m_axi_*valid``, ``m_axi_bready``, ``m_axi_rready``, ``dec_valid``,
  ``ring_out_valid``), ``m_axi_wlast``, ``dec_last`` and the AXI control fields (``*id``, ``*len``,
  ``*size``, ``*burst``, ``m_axi_wstrb``) must never be unknown;
- addresses and data (``m_axi_awaddr``, ``m_axi_araddr``, ``m_axi_wdata``, ``dec_data``,
  ``ring_out_data``) must be known whenever their valid is high;
- the BIST enables at the macros' pins (``A_BIST_EN`` of all nine macros and ``B_BIST_EN`` of the two
  FIFO macros) must be low and known.

A watcher is bound to each BIST enable by the kit's module name, so the same bench reaches the pins in
the RTL and in a netlist, and the check fails unless exactly 11 watchers ran. The run takes about 1 s
on the RTL and took 3 s on the synthesized netlist before the watchers were added. With them it has
run on release 1.5's RTL only.

Bad input: the synthesized netlist with the flop that drives ``m_axi_awvalid`` cut from its reset and fed
back from its own output. The check reported ``m_axi_awvalid`` unknown at 203 ns. For the BIST enables,
a copy of release 1.5's RTL outside the repository with the DSP controller's ``bist_en`` output left
unconnected: on the RTL the check reported the enables of the seven DSP macro ports unknown at 269 ns.
That copy was run by hand once and has no target.

Scan shift
----------

``scripts/scan_chains.py`` reads the chain table that the scan stitch prints (a line
``scan: N flops in K chains`` followed by one row a chain: index, domain, length, first and last flop), checks
that the rows are numbered in order and add up to N, and writes the lengths for the testbench.

``tests/own/scan_shift_tb.sv`` runs the stitched netlist with test_mode and scan_en high, every reset pin
released and the PLL clocks running. Each chain gets its own random pattern, 40 bits longer than the
longest chain. Because every flop starts unknown, a chain's output must stay unknown for exactly its
length and then repeat its pattern delayed by that length, bit for bit. A chain that is one flop short
shows a known bit too early, and one that is too long shows an unknown bit too late.

The cells are built from the Liberty file's functions, with the two clock gates modelled by hand in
``tests/own/clock_gate_cells.v``. In these models a flop takes its new value only after every clock net has
settled, so that a flop behind more buffers of a clock tree cannot see its neighbour's new value. The kit's
own models gave the same result, on the placed netlist and on a copy of it with a trial clock tree.

Bad inputs:

- a chain table that gives chain 3 one flop fewer (539): the output was still unknown after 539 shifts;
- the stitched netlist with the scan input of chain 7's first flop tied low: after 517 shifts the output
  was 0 where the pattern had a 1.

Utilization and region density
------------------------------

``scripts/utilization.tcl`` reads a DEF with the kit's LEFs in OpenROAD. Utilization is the standard-cell
area, without fill, decap and tap cells, plus the macro area, over the core area. It says whether the DEF
is routed. A routed design fails outside 52% +/- 0.5 points, the band that the specification gives, and
before routing the figure is printed for the record. ``fail-demo-utilization-band`` judges the routed
design against a 55% target and fails.

The regions are rectangles found from the macros, which are identified by master and by the unit that holds
them, as the floorplan places them. The script reads ``flow/outline_NAME.tcl`` of ``OUTLINE`` and fails
on a DEF whose die is not that outline's to 0.01 um, because the regions of one outline mean nothing on
the other. On the wide outline the regions are:

.. list-table::
   :header-rows: 1

   * - region
     - rectangle
   * - symbol_buffers
     - the outline of the four symbol buffers, with the FFT channel between their rows
   * - fifo_channel
     - the outline of the two FIFO macros, with the channel between them
   * - middle
     - from the west edge of the core to the west end of the Viterbi region, from the top of the symbol
       buffers to the north band (framer, estimator and its macro)
   * - viterbi
     - from 600 um west of the traceback and staging macros to the east edge of the core, between the top
       of the traceback macro and the bottom of the staging macro
   * - deint_axi
     - west of the staging macro, from its bottom edge to the north band
   * - north_band
     - the top 120 um of the core, the whole width

On the square the east column hangs from the north above the symbol buffers, so the Viterbi region and
deint_axi lie above the middle and not beside it. symbol_buffers, fifo_channel, viterbi, deint_axi and
north_band keep the rectangles above. The middle changes and two regions are added:

.. list-table::
   :header-rows: 1

   * - region
     - rectangle on the square
   * - middle
     - from the west edge of the core to the FIFO pair, from the top of the symbol buffers to the foot of
       the Viterbi region (framer, estimator and its macro)
   * - north_west
     - from the west edge of the core to the Viterbi region, from its foot to the north band
   * - east_strip
     - the strip east of the symbol buffers, from the foot of the core to the FIFO pair (297 um wide)

A region's density is the cell area inside it (cells on its edge count in part) over its area without
macros. The check passes when every region is at most 60%.

Bad inputs:

- the placed DEF with 20,000 cells moved into the FFT channel. The symbol_buffers region read 0.993 when the demo was first run, and 0.822 on route-16's placed DEF;
- the square's routed DEF judged as the wide outline (``fail-demo-utilization-outline``). The check failed
  with "the die is 2036.16 x 2036.16 um, the wide outline's is 2889.60 x 1444.80 um".

Clock insertion and skew
------------------------

``scripts/check_clock_tree.py`` runs ``scripts/clock_tree.tcl`` in OpenROAD once for each corner, slow
(1.08 V, 125 C) and fast (1.32 V, -40 C, with the SRAMs' -55 C views), in a session of its own so that
no corner's delays leak into the other. It reads the layout, the functional constraints and the SPEF of
that corner when one is given, and estimates the parasitics from the placement otherwise, which it
prints. All clocks are propagated and the derates are set to 1, so the figures are plain delays.

For clk_dsp and clk_fec it takes every register and SRAM clock pin that the clock reaches, apart from the
controllers' own flops, which run on the PLL clock ahead of the controller. The insertion delay is the
latest arrival at these pins from the clock port, through the controller and the tree, and the skew is
its difference from the earliest. Both fast domains must have insertion at most 2.7 ns and skew at most
0.6 ns at both corners. Release 1.2's targets are held as well: skew at most 0.35 ns at the slow corner
(``--skew-slow``), and insertion no higher than release 1.1's route-9 at either corner (2.411 and 0.993
ns for clk_dsp, 2.451 and 1.010 ns for clk_fec).

Release 1.1 was laid out in the wide outline, so its insertion figures bind the wide layout only. The
square is held to the other bars: skew at most 0.35 ns at the slow corner and 0.6 ns at the fast corner,
and insertion at most 2.7 ns. The outline comes from ``--outline`` (``OUTLINE`` by default, else wide),
and the check fails when the DEF's die is not that outline's, so a wide layout cannot leave the release
bars behind by being judged as the square.

A design without a tree fails with the reason "no clock tree": either every arrival is ideal (zero), or
one net drives more than 32 of the domain's clock pins, which no leaf of a built tree does with the kit's
fanout limit of 8.

SRAM clock pins. Since release 1.5 each wrapper connects the macro's BIST clock pin to the net of the
same port's clock pin, so the trees have 22 SRAM clock pins. The check finds every clock pin of every
macro by name, not through the timer's registers, so that a BIST clock pin that no clock reaches is
still seen, and counts it in the domain whose clock reaches it:

.. list-table::
   :header-rows: 1

   * - clock
     - SRAM clock pins
     - pins
   * - clk_dsp
     - 14
     - A_CLK and A_BIST_CLK of the four symbol buffers, the estimator macro and both FIFO macros
   * - clk_fec
     - 8
     - B_CLK and B_BIST_CLK of both FIFO macros, A_CLK and A_BIST_CLK of the staging and traceback macros

Every SRAM clock pin is printed with its leaf net and its slow-corner arrival. The check fails when a
domain has another count, when half of them are not BIST clock pins, or when a BIST clock pin is not on
the same leaf net as its port's clock pin. The tree builder takes the two pins as two sinks and may
give them different leaves, so this rule is held by the check alone.

Bad input: the placed DEF, which has no tree. The controllers' outputs drove 2,708 (clk_dsp) and 3,091
(clk_fec) clock pins directly, and the check failed at both corners with "no clock tree". A second bad
input, ``fail-demo-clock-skew``, holds the routed trees to a slow-corner skew of 0.2 ns; on route-10 both
domains failed it (0.279 and 0.275 ns). A third, ``fail-demo-clock-tree-outline``, judges the routed
design as the other outline. Route-16's final DEF judged as the square failed before any timing with
"the die is 2889.60 x 1444.80 um, the square outline's is 2036.16 x 2036.16 um".

Two bad inputs hold the SRAM clock pins. ``scripts/move_def_pin.py`` writes each as a copy of the final
DEF, and the moved pin has no wire, so both run with parasitics estimated from the placement:

- ``fail-demo-clock-bist-net`` moves the estimator macro's A_BIST_CLK onto the leaf net of the first
  symbol buffer's A_CLK. The count stays 14, and the check failed with "u_chest.u_estimates.u_macro/A_BIST_CLK
  on clknet_leaf_24_clock_tap_dsp_7_out, u_chest.u_estimates.u_macro/A_CLK on
  clknet_leaf_47_clock_tap_dsp_5_out" at both corners;
- ``fail-demo-clock-sram-pins`` leaves the staging macro's A_BIST_CLK unconnected. The check failed
  with "7 SRAM clock pins, 8 expected" and "3 BIST clock pins, 4 expected" for clk_fec at both corners.

Both were run on the first routed 2:1 layout of release 1.5, which fails the rule on its own as well
(Results below), so each demo failed for its own reason and for the layout's.

Long frame
----------

``tb/bbrx_long_tb.sv`` streams 1,588 symbols through the sample port of the RTL, enough to store
complete frames of both copies across the diversity delay, and checks the stored frames and the
automatic decodes against the model. It is built in Verilator with the bench's options.
``scripts/gen_long_frame.py`` writes its stream and the model's slot contents and decoded words into
the build folder first, so no large file is committed. The verification notes list what it checks, and
``runs/long_frame.rst`` records its run: 98 s of simulation for 27.9 million clk_dsp cycles, and about
three minutes for the whole check.

Bad input: the expected paired decode with one word changed. The run stopped after the paired decode
with "word 1000 is 2041f1c8 last 0, expected 2041f1c9".

Long frame with failed writes
-----------------------------

The same top, built with ``FAILED_WRITES`` (``make -f tools/checks.mk check-long-frame-failed-writes``),
streams six weak frames into four slots with D = 1 and AUTO_DECODE set while the DRAM model refuses
every write of frames 0, 2, 4 and 5, and checks each automatic decode against the model's decode with
the marks: the pair of slots 2 and 0 is R-14's failing case, and the last pair has both copies marked.
``gen_long_frame.py --scenario failed_writes`` writes its inputs and first checks in the model that each
pair decodes far apart with and without the marks. ``runs/long_frame.rst`` records it: 1,746 s of
simulation, about half an hour for the whole check, and a fail on release 1.2's RTL at all three pairs.

Bad input: the expected decode of frames 2 and 3 replaced by the decode that slot 2's stale frame gives
with frame 3, as if the slot had not been marked. The run failed at that pair alone.

Global route
------------

``tools/check_overflow.py`` ends the global-route stage of the flow. It fails when the last global route
leaves a gcell edge short of tracks, or when the router's figures are missing from the log. An edge
over the capacity left after the 5% booked for the detailed router passes only when the router reports
free tracks on it.

Bad input: a log whose last route left two edges over capacity, one of them short of tracks
(``fail-demo-overflow``). The check failed with "2 gcell edges over capacity, 1 short of tracks".

Floorplan
---------

``scripts/check_floorplan.py`` holds the placed design and the flow's settings to the floorplan and scan
targets in CI (``make check-floorplan``, and ``make test-square`` for the square). It reads
``flow/settings.tcl`` and the outline's own file, ``flow/outline_NAME.tcl`` (``--outline``, ``OUTLINE``
by default, else wide). The die must be that outline's ``die_width`` by ``die_height`` to 0.01 um. Its
other items are common to both outlines, and the integration notes list those on the pins.

Bad input: the square's placed DEF judged as the wide outline (``fail-demo-floorplan-outline`` judges
the placed design as the other outline). The check failed on die_size alone, with "2036.16 x 2036.16 um,
wide outline" against "2889.60 x 1444.80 um".

Scan chain structure
--------------------

The chain count (at most 12), the length (at most 700), one clock domain a chain and no chain ending on a
synchronizer's first stage are checked by ``scripts/check_floorplan.py`` together with the floorplan, so
no separate script repeats them.

Gated share
-----------

``scripts/gated_share.py`` reads the final netlist and counts, by unit, the functional flops (every scan
flop, that is every flop but the controllers') whose clock pin is driven by a functional clock gate,
through buffers if any. It fails when the whole block or any unit is below 70% (``GATED_TARGET``), and
prints each unit's flops, gated flops and gates.

Release 1.5 adds the memory self-test as a unit of its own, ``u_mbist_dsp``, ``u_mbist_fec`` and
``u_mbist_lock``, which fell under "top" before and was not judged. It is one unit, as in the
specification's units table, because both controllers are one module and the lock sits between the two
domains. The lock's request and grant flops and their two-flop synchronizers (six flops) are not gated
by design, and they stand in the list of ungated flops (``ungated_flops.txt`` in the checks folder).

Bad inputs:

- the same netlist against a target of 100%, which no unit reaches;
- the final netlist with every clock gate of the self-test (``sg13g2_slgcp_1`` under ``u_mbist_``)
  driving a net of its own (``fail-demo-gating-self-test``). The self-test's flops then counted as
  ungated, and the check failed with "below 70.0% in self-test" at 0.0%.

Scan enable distribution
------------------------

Every mode holds scan_en constant by case analysis, so no mode times its way to the scan flops and the
clock gates. ``scripts/scan_enable_delay.tcl`` reads the final netlist with the slow corner's Liberty and
parasitics and sets a maximum delay of three clk_dsp periods (25.194 ns), less each pin's setup from
Liberty, from the scan_en port to the scan enable pin of every scan flop and functional clock gate. It
fails when a pin is late, when scan_en does not reach every such pin, or when it finds no scan flop or
no gate.

Bad input: a limit of 1 ns.

Tie cells
---------

``flow/tie_check.tcl`` runs in the placement and final stages and fails when a tie cell has more than 8
loads or a load farther than 35 um from it. ``make check-ties`` runs it on any DEF.

Bad input: a limit of one load a tie (``TIE_MAX_LOADS=1``), on which 937 ties failed.

Receive-only power
------------------

``tests/own/receive_only_tb.sv`` drives the final netlist as in operation: it configures the block
through the ring, plays one sample each 160 clk_dsp cycles from the loop test case, and lets no frame
complete, so the Viterbi decoder stays idle. The simulator writes the activity over whole symbols from
the end of the second (691,200 clk_dsp cycles from 6,400 us), ``scripts/saif_pins.py`` gives every cell
pin its net's activity, and ``scripts/receive_power.tcl`` reads it with the nominal parasitics at the
typical corner. It fails below 90% of pins annotated, on parasitics missing at more than 1% of the
drivers, on a window of the wrong length, and on any missing file. The run prints
``receive_only_power_mw``.

Bad inputs: the activity read under the sign-off bench's scope, and the simulator's activity of nets
alone, which annotate 0.00% and 0.20% of the pins.

SRAM access power
-----------------

The timer takes a macro's access energy from the product of the memory and read enables' duties, which
understates the accesses where the read enable is asserted only with the memory enable, as in release
1.1's wrappers. ``scripts/macro_access_power.py`` counts each macro's reads and writes from the duties of
its read and write enables, takes the energy of each from the macro's typical Liberty, and prints the
counted power beside the timer's. It fails where the two enables do not add up to the memory enable, and
where a macro or one of its pins has no activity. It reads the receive-only run's activity and sign-off's
``activity/activity.tcl`` of the workload run.

With ``--bist`` a port whose BIST_EN is high over the whole window is counted from its BIST enables,
with the energies that the Liberty gives its BIST clock pin under conditions on A_BIST_MEN, A_BIST_REN
and A_BIST_WEN. A port whose BIST_EN stays low is counted as without the option, so the functional
figures do not change, and a port whose BIST_EN is high for part of the window fails, because duties
cannot tell which enables a cycle used. The self-test drives one read and one write enable for every
macro of its domain and one memory enable for each depth, so on the estimator and traceback macros the
two enables add up to more than the memory enable. There the enabled cycles are split between reads
and writes as the enables are, which holds over whole March elements, and the cycles with an enable but
no memory enable are counted at the Liberty's energies for that case (2.59 pJ for a write enable of the
64x64 macro, 0.25 pJ for a read enable). In the DSP window of the 2:1 layout below the split gave the
estimator 6.688 reads and 7.084 writes a microsecond, where the testbench counted 6.884 of each at its
pins (666 and 666), and the traceback macro in the FEC window 26.241 and 27.907 against 26.627 and
27.526. Both change their macro's power by less than 0.01 mW.

Memory self-test faults
-----------------------

``make -f tools/checks.mk mbist-faults`` runs the self-test on the RTL with one fault at a time in one
macro's kit model, and ``mbist-faults-netlist`` does the same on the final netlist. Each case must end
with FAIL naming exactly its memory and port and with the first failing element, port and address
that the table gives. The cases, the way faults are injected and the hand-made mutants
(``mbist-mutants``, not in ``checks``) are described in the verification notes (Memory self-test fault
runs). ``fail-demo-mbist-faults`` and ``fail-demo-mbist-faults-netlist`` expect a wrong address and a
wrong macro and must fail.

Memory self-test cases
----------------------

``make -f tools/checks.mk mbist-cases`` runs ``tests/own/mbist_cases_tb.sv`` on the RTL in Verilator.
It drives the interface's meeting cases that the bench leaves out, counts each test at the macros'
BIST enables against the specification's 12,294 cycles, and checks the FIFO lock's handshake at every
edge of both clocks. ``fail-demo-mbist-cases`` expects DONE after a reset in the last cycle of LEAVE,
and ``fail-demo-mbist-cases-lock`` forces the lock's grant low during a FEC test. Both must fail. The
cases and their results are in the verification notes (Memory self-test cases).

Unit-bench mutants
------------------

``make -f tools/checks.mk unit-mutants`` copies the RTL once for each of the four survivors of
sign-off's mutant draw that a unit bench catches, applies the one edit, and passes only if that unit
bench then fails on its own check. The benches first run on the unchanged RTL and must pass.
``fail-demo-unit-mutants`` swaps two operands, which changes nothing, and must fail because that edit
survives. The edits and verdicts are in the verification notes (Mutants).

Self-test power
---------------

During the memory self-test every SRAM port of the tested domain is accessed in every cycle of RUN,
which makes it the block's heaviest SRAM load. ``tests/own/mbist_power_tb.sv`` runs the final netlist
with the kit's SRAM models and the cells of the scan check. It opens both domains with CTRL clear, as
the test program's first step asks, writes MBIST_START for one domain at 10 us, and ends with the
window. The FIFO lock never lets the two tests run at once, so ``make -f tools/checks.mk power-mbist``
makes three runs with the same start and the same window of 11,520 clk_dsp cycles (96.745 us) from 12 us:

.. list-table::
   :header-rows: 1

   * - window
     - start written
     - other domain
   * - idle
     - none
     - idle
   * - dsp
     - MBIST_START.DSP
     - FEC idle
   * - fec
     - MBIST_START.FEC
     - DSP idle

The testbench checks that the window starts after the first operation and ends before the last, from
the time BIST_EN of the tested domain rose (RUN has 12,288 cycles from the second cycle after it). In
every cycle of the window each tested port must have BIST_EN high, and each 512-word port must take
exactly one read or write. No port of the other domain may have BIST_EN high and no functional memory
enable may be high. It prints each port's reads and writes counted at its pins. In the 2:1 layout
BIST_EN rose at 10.460 us (DSP) and 10.499 us (FEC), so the window ends 4.9 and 8.6 us before the last
operation.

Each window's activity goes through ``scripts/saif_pins.py`` and ``scripts/receive_power.tcl`` with the
nominal parasitics at the typical corner, under the same rules as the receive-only power, and
``scripts/macro_access_power.py --bist`` counts its SRAM accesses. A window's total is the timer's
total with the counted SRAM correction, and its SRAM power is the timer's macro group with the same
correction. ``scripts/mbist_power.py`` bounds both tests at once by dsp + fec - idle, that is each
test's rise over the idle block added to the idle block once. The tests never overlap, so the bound
lies above any power that the block takes during a test.

The static drop at that power is derived, not analysed. Sign-off's drop on each rail (the items
drop/VDD and drop/VSS of its ir check in ``signoff/report.json``) is scaled by the bound over sign-off's
``power_mw``, the workload power at which that drop was analysed, and each rail is held to 3%. Sign-off's
power_mw leaves out the counted SRAM accesses and the bound includes them, so the ratio is the larger of
the two ways to take it. The scaling holds only where the current keeps its distribution over the die,
and during the test the SRAMs draw three quarters of the power, so the derived figure gives the order
of the drop and its margin, not an analysis. ``MBIST_IR_GIVEN`` gives sign-off's figures by hand where
the layout has no sign-off report yet, and the output then names them as given by hand.

The check fails when a simulation does not print MBIST POWER PASS, when the annotation or parasitic
rules of the receive-only power fail, when the sign-off report has no drop on either rail or no
power_mw, when a test window takes no more power than the idle one, and when a derived drop is over 3%.

Bad inputs:

- the window opened at 8 us, before the DSP test's start (``fail-demo-power-mbist-window``). The
  testbench failed with "the window starts before the first operation" and "BIST_EN high in 11227 of
  11232 cycles" on every DSP port;
- a sign-off report without the ir check (``fail-demo-power-mbist-report``). The check failed with "no
  power_mw or no static drop on VDD, VSS (ir check: absent)".

Not covered: both tests running at once (the lock forbids it), the first and last 2 to 9 us of each
test, glitch power (the simulation has no cell delays), and a drop analysed at the test's own currents.

``scripts/gate_activity.py`` reads the same sign-off activity and prints, by unit, the share of clock
edges that the functional gates pass to their flops.

Results
-------

Release 1.5's first routed layouts, from the RTL of fdd80c7 (final DEF sha256 22da51ed on the 2:1 die
and 4ba44b85 on the square), were judged by the checks that this release changed or added. We ran
them through ``make -f tools/checks.mk`` on each build folder, apart from the clock check on the
square, which ran as ``scripts/check_clock_tree.py`` with the same arguments. The hand-off views were
not yet written, so the clock check read the flow's own slow and fast SPEF of the final stage, and the
power runs read its nominal SPEF. Sign-off had not yet run on these layouts, so the derived drop was
taken from release 1.4's sign-off figures, given by hand (route-16: 0.71 and 0.97 mV at 42.27 mW;
square-1: 0.747 and 0.597 mV at 41.72 mW). Of the other own checks only the receive-only power ran, on
the 2:1 layout.

.. list-table::
   :header-rows: 1

   * - check
     - input
     - 2:1 layout
     - square layout
   * - gated share
     - final netlist
     - pass: 96.7% (6,671 of 6,900), self-test 97.1% (203 of 209)
     - pass: the same counts
   * - SRAM clock pins
     - final DEF, flow SPEF
     - clk_dsp 14, clk_fec 8, as expected
     - clk_dsp 14, clk_fec 8, as expected
   * - BIST clock pin on its port's leaf net
     - final DEF
     - fail: ``u_fft.g_bank[3]`` port A, ``u_xfifo.u_ram_low`` port B
     - fail: ``u_fft.g_bank[1]`` and ``[3]`` port A, ``u_xfifo.u_ram_low`` port A, the staging and
       traceback macros
   * - clock insertion and skew
     - final DEF, flow SPEF
     - fail on release 1.1's insertion: 2.495 ns (clk_dsp, slow) against 2.411 ns and 1.025 ns
       (fast) against 0.993 ns. Skew 0.291 and 0.291 ns at slow
     - pass on the bars: insertion 2.252 and 2.046 ns, skew 0.260 and 0.238 ns at slow
   * - self-test power
     - final netlist, nominal SPEF
     - pass: 85.68 mW for both tests, SRAMs 66.38 mW (77.5%), derived drop 0.120% on VDD and 0.164%
       on VSS
     - pass: 84.96 mW, SRAMs 66.38 mW (78.1%), derived drop 0.127% and 0.101%
   * - receive-only power
     - final netlist, nominal SPEF
     - pass: 13.53 mW, 173,647 of 173,647 pins annotated
     - not run

The tree builder put each of the failing BIST clock pins on a leaf of its own beside its port's clock
pin, under the same tap. The two arrivals differ by at most 5 ps on the 2:1 layout (2.274 and 2.279 ns
at ``u_fft.g_bank[3]``), but the wrappers' rule that both pins sit on one net does not hold, so the check
fails until the flow keeps each pair together.

Self-test power by window on the 2:1 layout, in mW at the typical corner:

.. list-table::
   :header-rows: 1

   * - window
     - timer
     - SRAM accesses counted
     - total
     - SRAMs
   * - idle
     - 13.532
     - +0.000
     - 13.532
     - 0.003
   * - DSP test
     - 59.365
     - +3.635
     - 63.000
     - 45.663
   * - FEC test
     - 34.578
     - +1.632
     - 36.210
     - 20.715
   * - both tests, bound (DSP + FEC - idle)
     -
     -
     - 85.678
     - 66.375

On the square the idle block takes 12.919 mW and the bound 84.959 mW, with the same SRAM figures,
since the same accesses are counted. The idle block is almost all clock tree (9.5 of 13.5 mW), as in
the receive-only run. Derived at route-16's sign-off drop, the bound gives 0.71 x 85.678 / 42.27 =
1.44 mV on VDD and 1.97 mV on VSS, against 36 mV.

The figures below come from route-16, release 1.3's layout, run by ``make checks``, which
``make signoff`` called after the sign-off command on a clean checkout of 7a9527d
(``runs/release_1.3.rst``). The controllers, the four-state reset, the scan shift, the gated share and
the scan_en check ran on the final netlist with its clock trees, hold buffers and fill cells, the
utilization and clock checks on the final DEF, the clock check with the hand-off SPEF of each corner,
and the receive-only power with the nominal SPEF. The hand-off SPEF and the nominal SPEF include the
metal fill. The clock check holds release 1.2's bars: at most 0.35 ns of skew at the slow corner,
and no insertion above release 1.1's at either corner.

.. list-table::
   :header-rows: 1

   * - check
     - input
     - result
   * - clock controllers
     - final netlist
     - pass
   * - four-state reset
     - RTL, final netlist
     - pass on both
   * - scan shift
     - final netlist, 12 chains
     - pass
   * - utilization and region density
     - final DEF
     - pass: 52.12% routed, densest region viterbi at 0.512
   * - clock insertion and skew
     - final DEF, extracted slow and fast SPEF
     - pass: see the table below
   * - long frame
     - RTL, 1,588 symbols
     - pass
   * - long frame with failed writes
     - RTL, 3,076 symbols
     - pass
   * - gated share
     - final netlist
     - pass: 96.7% (6,271 of 6,488), lowest unit the FIFO at 76.4%
   * - scan_en distribution
     - final netlist, slow SPEF
     - pass: 6,488 scan flops and 1,200 gates, latest pin 7.17 ns against 25.19 ns
   * - receive-only power
     - final netlist, nominal SPEF
     - pass: 13.01 mW, 164,572 of 164,572 pins annotated
   * - tie cells (final stage)
     - final database
     - pass: 2,715 ties, 6,547 loads, longest 32.9 um

.. list-table::
   :header-rows: 1

   * - corner
     - clock
     - sinks (SRAM pins)
     - earliest (ns)
     - insertion (ns)
     - skew (ns)
   * - slow
     - clk_dsp
     - 2,738 (7)
     - 2.031
     - 2.285
     - 0.255
   * - slow
     - clk_fec
     - 3,299 (4)
     - 1.874
     - 2.192
     - 0.317
   * - fast
     - clk_dsp
     - 2,738 (7)
     - 0.834
     - 0.945
     - 0.112
   * - fast
     - clk_fec
     - 3,299 (4)
     - 0.761
     - 0.911
     - 0.151

The square's first layout, square-1 (final DEF sha256 e688a1db), was built by ``make OUTLINE=square``
with the flow of 80433a3. We ran the checks on copies of its files with ``OUTLINE=square``: the floorplan
check on the placed DEF, the tie check on the final DEF, and through ``make -f tools/checks.mk``
utilization and the clock trees on the final DEF with its hand-off SPEF of each corner, and the
controllers, the four-state reset, the scan shift, the gated share, the scan_en check and the
receive-only power on its final netlist. The long-frame runs read the RTL alone, so they were not
repeated. On route-16's files the
same make run with ``OUTLINE=wide`` gave the figures above.

.. list-table::
   :header-rows: 1

   * - check
     - input
     - result on square-1
   * - floorplan
     - placed DEF
     - pass: 2,036.16 x 2,036.16 um, pin channels at most 0.57 dense, 12 chains, longest 550
   * - utilization and region density
     - placed and final DEF
     - pass: 52.31% routed, densest region viterbi at 0.541
   * - clock insertion and skew
     - final DEF, hand-off slow and fast SPEF
     - pass without release 1.1's bars: see the table below
   * - controllers, four-state reset, scan shift
     - final netlist, 12 chains
     - pass
   * - gated share
     - final netlist
     - pass: 96.7% (6,271 of 6,488)
   * - scan_en distribution
     - final netlist, slow SPEF
     - pass: 6,488 scan flops and 1,160 gates, worst slack 19.656 ns against 25.194 ns
   * - receive-only power
     - final netlist, nominal SPEF
     - pass: 12.24 mW, 166,800 of 166,800 pins annotated
   * - tie cells (final stage)
     - final DEF
     - pass: 2,683 ties, 6,547 loads, longest 30.5 um

.. list-table::
   :header-rows: 1

   * - region on square-1
     - placed
     - routed
   * - symbol_buffers
     - 0.288
     - 0.315
   * - fifo_channel
     - 0.397
     - 0.445
   * - east_strip
     - 0.000
     - 0.000
   * - middle
     - 0.304
     - 0.317
   * - north_west
     - 0.041
     - 0.042
   * - viterbi
     - 0.517
     - 0.541
   * - deint_axi
     - 0.463
     - 0.482
   * - north_band
     - 0.262
     - 0.288

The placement left the strip east of the symbol buffers empty.

``make OUTLINE=square signoff`` from a clean checkout of 55cd966 then ran every own check of ``make
checks`` on square-1's own build, the two long-frame runs included, and all passed with the figures of
these tables: 96.7% of 6,488 functional flops gated (lowest unit the FIFO, 76.4%), the latest scan_en
pin at 5.54 ns against 25.19 ns, and 12.24 mW of receive-only power (``runs/derivative_square.rst``).

.. list-table::
   :header-rows: 1

   * - corner
     - clock
     - sinks (SRAM pins)
     - earliest (ns)
     - insertion (ns)
     - skew (ns)
   * - slow
     - clk_dsp
     - 2,738 (7)
     - 1.994
     - 2.274
     - 0.280
   * - slow
     - clk_fec
     - 3,299 (4)
     - 1.754
     - 2.040
     - 0.286
   * - fast
     - clk_dsp
     - 2,738 (7)
     - 0.805
     - 0.944
     - 0.139
   * - fast
     - clk_fec
     - 3,299 (4)
     - 0.723
     - 0.865
     - 0.142

Each new fail demo failed on both layouts, judged as the other outline, and the existing utilization
and clock demos failed on square-1 as on route-16 (the FFT channel crowded to 0.824, 52.31% against a
55% target, no clock tree on the placed DEF, and 0.280 and 0.286 ns of slow skew against 0.2 ns).

Release 1.0's route-4 gave 2.132 and 2.069 ns of insertion and 0.201 and 0.210 ns of skew at the slow
corner, and 51.96% utilization (``runs/release_1.0.rst``). The gates and their buffers took the place of
the last leaf level, and the tree builder balances gated against free registers within each tap only,
which raised clk_fec's skew most.

On route-2 the same check failed clk_fec at the slow corner with 0.665 ns of skew, because the tree
builder had delayed one tap's leaf tree; the flow now balances the taps (``doc/units/flow.rst``).

Before the flow built its own trees, the check was tried on the placed design and on a scratch copy with
the tree builder's default tree, as follows.

The placed design failed with "no clock tree". The scratch copy with the default tree and estimated
parasitics failed on insertion and skew:

.. list-table::
   :header-rows: 1

   * - corner
     - clock
     - sinks (SRAM pins)
     - earliest (ns)
     - insertion (ns)
     - skew (ns)
   * - slow
     - clk_dsp
     - 2,708 (7)
     - 2.345
     - 3.122
     - 0.777
   * - slow
     - clk_fec
     - 3,091 (4)
     - 2.698
     - 3.565
     - 0.867
   * - fast
     - clk_dsp
     - 2,708 (7)
     - 1.202
     - 1.824
     - 0.622
   * - fast
     - clk_fec
     - 3,091 (4)
     - 1.454
     - 1.884
     - 0.430

The latest arrivals of that tree were at SRAM clock pins. The design of the flow's own trees is in
``doc/units/flow.rst`` and ``runs/clock_trees.rst``.
