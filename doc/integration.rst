##################
Integration notes
##################

``bbrx`` is the FM IBOC layer-1 receive baseband, a flat hard block in IHP SG13G2 with nine SRAMs. It
takes samples from the digital front end on clk_dsp, uses SoC DRAM through a 64-bit AXI4 master on
clk_fec, sends decoded frames on a 32-bit stream on clk_fec and is controlled over the register ring on
clk_ring. These notes give what the chip team must provide around it and what it receives. The
interface document gives every port, register and outcome, and the specification gives the design.

The block is signed off at release 1.7 on route-24, and its derivative in a square outline on
square-12 (Square derivative, below). Releases 1.6 (route-23 and square-11), 1.5 (route-22 and square-10), 1.4 (route-16 and
square-1), 1.3 (route-16), 1.2
(route-14), 1.1 (route-9) and 1.0 (route-4) stay signed off at their own commits. Release 1.3 adds the failed-write marks and the
read-only register FAILED_SLOTS (0x17) to the register map, with no new port. Release 1.5 adds the
memory self-test (Memory self-test program, below) and its registers 0x0C to 0x0E, with no new port,
and ID reads 0x0BB50002. Release 1.6 changes the AXI and stream outputs' behaviour at rst_fec_n and
three internal rules (Resets; interface, Resets), with no new port or register, and ID still reads
0x0BB50002. Release 1.7 lets a FEC_ENABLE fall cut the open frame in every state of the deinterleaver,
also while its writes are held back, with no new port or register, and ID still reads 0x0BB50002. The views below are built by the Makefile from the routed database, and the README lists what
is still open.

Layout figures
==============

Every figure in these notes that comes from a layout run stands in this table, with the run that
measured it. A new layout run replaces the rows it measures. The other sections refer to the rows by
name and repeat no figure.

Corners: slow is 1.08 V and 125 C, fast is 1.32 V and -40 C (the SRAMs' views at -55 C), typical is
1.2 V and 25 C. Clock figures run from the clock port through the controller and the tree to every
register and SRAM clock pin, apart from the controllers' own flops, with derates of 1.

.. list-table::
   :header-rows: 1
   :widths: 36 10 22 32

   * - figure
     - corner
     - value
     - run (record, section)
   * - clk_dsp insertion, latest pin
     - slow / fast
     - 2.243 / 0.934 ns
     - route-24, make signoff at dc7bee1, own clock tree check, hand-off SPEF with fill
   * - clk_dsp earliest pin
     - slow / fast
     - 2.003 / 0.817 ns
     - route-24, make signoff at dc7bee1, own clock tree check, hand-off SPEF with fill
   * - clk_dsp skew
     - slow / fast
     - 0.240 / 0.117 ns
     - route-24, make signoff at dc7bee1, own clock tree check, hand-off SPEF with fill
   * - clk_fec insertion, latest pin
     - slow / fast
     - 2.143 / 0.888 ns
     - route-24, make signoff at dc7bee1, own clock tree check, hand-off SPEF with fill
   * - clk_fec earliest pin
     - slow / fast
     - 1.922 / 0.789 ns
     - route-24, make signoff at dc7bee1, own clock tree check, hand-off SPEF with fill
   * - clk_fec skew
     - slow / fast
     - 0.221 / 0.099 ns
     - route-24, make signoff at dc7bee1, own clock tree check, hand-off SPEF with fill
   * - SRAM clock pins, BIST clock pins included
     - none
     - clk_dsp 14, clk_fec 8, each BIST clock pin on its port's leaf net
     - route-24, make signoff at dc7bee1, own clock tree check
   * - clk_ring mean arrival at its port registers, functional mode
     - slow / fast
     - 1.487 / 0.632 ns
     - route-24, make signoff at dc7bee1, sign-off's clock arrival figures; the own clock check does not measure the ring's tree
   * - scan_clk mean arrival at the port registers, shift mode
     - slow / fast
     - 2.218 / 0.984 ns
     - route-24, make signoff at dc7bee1, sign-off's clock arrival figures
   * - static IR drop, VDD / VSS
     - typical
     - 0.94 mV (0.078%) / 0.65 mV (0.054%)
     - route-24, make signoff at dc7bee1, sign-off (ir)
   * - total power, workload activity
     - typical
     - 44.36 mW by sign-off (54.00 mW with the SRAMs' accesses counted on route-22, not counted again)
     - route-24, make signoff at dc7bee1, sign-off (power), ``scripts/macro_access_power.py``
   * - total power, receive only at the real sample rate
     - typical
     - 14.66 mW
     - route-24, make signoff at dc7bee1, own checks (power-receive)
   * - total power, memory self-test (both domains, bound)
     - typical
     - 86.80 mW (bound for both tests; DSP alone 64.09 mW, FEC alone 37.35 mW), SRAMs 66.38 mW
     - route-24, make signoff at dc7bee1, own checks (power-mbist)
   * - supply pin shapes, VDD / VSS
     - none
     - 25 / 25 on TopMetal2
     - route-24, make signoff at dc7bee1, sign-off (ir)
   * - north pin pitch
     - none
     - 8.64 um median (8.64 to 9.12), on the 0.48 um grid
     - route-24, the final DEF's pins (die width 2,916.48 um)
   * - clock pin heights above the die's south edge
     - none
     - clk_ring 807.2, scan_clk 795.1, clk_dsp 771.1, clk_fec 747.2 um
     - route-24, the final DEF's pins (die height 1,458.24 um)
   * - global density after fill, Activ / GatPoly
     - none
     - 36.29% / 22.80%
     - route-24, make signoff at dc7bee1, sign-off (drc, density deck)
   * - global density after fill, Metal1 to Metal5
     - none
     - 43.64% / 40.45% / 40.28% / 44.60% / 38.36%
     - route-24, make signoff at dc7bee1, sign-off (drc, density deck)
   * - global density after fill, TopMetal1 / TopMetal2
     - none
     - 31.05% / 36.79%
     - route-24, make signoff at dc7bee1, sign-off (drc, density deck)
   * - worst setup slack on the router's extraction, without / with fill, no repair with fill
     - slow
     - +0.334 / +0.260 ns (clk_dsp, func and capture)
     - route-9, the flow's route reports on its final database and on that database filled at 9e4b9bc
   * - worst setup / hold slack on the router's extraction, with fill
     - slow / fast
     - +0.440 ns (func and capture, clk_dsp) / +0.013 ns (shift, scan_clk, m_axi_araddr[13] against its port budget; +0.012 ns there with the fill removed, +0.151 ns in sign-off)
     - route-24, make signoff at dc7bee1, the flow's route reports

Clocks
======

=========  ==========  ====================  ===========================================
clock      frequency   source                notes
=========  ==========  ====================  ===========================================
clk_dsp    119.07 MHz  radio PLL             160 times the sample rate
clk_fec    115 MHz     system PLL            asynchronous to clk_dsp
clk_ring   25 MHz      ring clock            asynchronous to both
scan_clk   25 MHz      test controller       shift, and capture of the ring
=========  ==========  ====================  ===========================================

Each fast clock enters the block on the west edge and passes the block's own clock controller
(``u_occ_dsp``, ``u_occ_fec``), which is the root of that clock tree. The SoC must not put another
test clock controller in front of these clocks. The PLLs must run in test mode too, because the capture
pulses are cut from them.

Each fast clock pin drives one port buffer, then the controller's muxes and a root buffer, and the
block's own trunk on Metal4 and Metal5 takes the clock from there across the die. scan_clk has its own
buffer at its pin and reaches every flop through the same trees, behind the controllers' and the
ring's muxes. The block's limits are 2.7 ns of insertion, controller included, and 0.6 ns of skew in
each fast domain at both corners.

Balancing. The port budgets of the constraints are counted from the clock edge at the block's port
registers, not at its clock pin. Each port delay is set against the register whose clock arrival lies
nearest the mean of its domain. The fabric tile's flops must therefore be balanced against the block's
registers. To the SoC's tree builder the block's clock pin is a sink whose latency is the block's
insertion, which lies between the earliest and the latest pin of the layout figures at each corner. A
SoC that balances to the pin alone loses that insertion from the outside budget of every output (4.3 ns
on AXI4, 4.0 ns on the stream) and from the hold margin of every input. The Liberty views hold the
insertion in their port arcs, so the SoC's timing with them shows either case as it is.

No phase relation between the clocks is assumed. Every crossing inside the block is synchronized, and
the block's constraints bound each crossing path by the faster period.

Resets
======

The block has one active-low reset per domain: rst_dsp_n, rst_fec_n and rst_ring_n. Each may be
asserted asynchronously, alone or with the others, for any length, and a 1 ns pulse is caught. The pins
need no synchronizer outside the block. Each pin feeds up to three resets inside:

- the unit reset (``reset_sync``), which asserts at once and releases two edges of the domain's clock
  after the pin rises;
- the port reset of the sample port register (``reset_edge_sync``), which asserts and releases on
  clk_dsp edges and releases one edge after the unit reset;
- the FIFO's flush, which either fast reset starts and each side of the FIFO takes through a reset of
  its own clock edges, so it needs both fast clocks.

The AXI and stream slices take the unit reset of clk_fec, so their valid and ready outputs fall as
soon as rst_fec_n falls.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - pin
     - inside the block
     - rule for the SoC
   * - rst_dsp_n
     - The framer, FFT and estimator reset at once. The sample port register clears on the second or
       third clk_dsp edge. The FIFO is flushed on both sides, and the decoder domain drops words up to
       the next frame start. The settings of the domain are reloaded from the ring before the sample
       port opens again.
     - clk_dsp and clk_fec must both run while the pin is low and for at least 10 cycles of each after
       it rises, because the port register, the release and the FIFO's flush move on clock edges. The sample source needs no reset, since samples are ignored
       while the domain is closed. Firmware needs control of this pin for the estimator (Firmware
       duties).
   * - rst_fec_n
     - The decoder domain resets at once. The AXI slices and the stream slice clear as the pin falls,
       so every valid and ready output falls asynchronously and is low at each clk_fec edge up to the
       second after the pin rises. Every slot is freed and the decode queue emptied. Settings are
       reloaded before the AXI port and the FIFO reader open.
     - clk_fec and clk_dsp must both run while the pin is low and for at least 10 cycles of each after
       it rises, because the release and the FIFO's flush move on clock edges. The pin is the ARESETn of the AXI4
       master port and the reset of the decoded stream, so the interconnect port and the stream's
       consumer must take the same reset. The interconnect must complete or abort every burst that the
       reset cuts, so that no response to a transaction issued before the reset reaches the block
       after it. A frame cut by the reset never gets its last word.
   * - rst_ring_n
     - The node and its shadows clear on a clk_ring edge, since the assertion is synchronized too. The
       reset values, CTRL included, are then sent to both fast domains, which close their ports while
       the links are down. The node passes nothing until every setting has arrived and its input has
       been idle for one cycle.
     - clk_ring must run. A packet sent during the reset or the reload is dropped whole and never
       returns, so the ring master reads ID (0x0BB50002) until it is answered. Firmware must then
       program the block again.

The three resets may be released in any order. A fast domain that leaves reset while the ring is in
reset, or the reverse, opens once its link is up and its settings are reloaded.

In test mode every reset synchronizer is bypassed and each domain is reset straight from its pin. The
tester holds every reset inactive through shift and capture, and the constraints bound each reset pin
to one clk_dsp period in all three modes.

Register ring
=============

The block is one node of the SoC's daisy-chained register ring, with node ID 0x01. It needs:

- ring_in from the previous node and ring_out to the next, on clk_ring, with 14 ns of each 40 ns
  cycle outside the block.
- Packets of six bytes separated by at least one idle cycle.
- Two clk_ring cycles of latency for its position in the ring.

The register map and the outcome wherever two requests meet are in the interface document.

Samples, DRAM and stream
========================

Samples. One sample (smp_valid with smp_i and smp_q) at most every 8 clk_dsp cycles, 3.8 ns of the
period outside the block. The port has no ready.

DRAM. The block needs a region of NUM_SLOTS x SLOT_STRIDE bytes at DRAM_BASE, both aligned to 128
bytes, with a stride of at least 365,440 bytes. Automatic decoding at full rate needs DIV_DELAY + 2
slots, so the diversity delay of 3 frames needs 5 slots, 1,827,200 bytes at the smallest stride. The
interconnect must accept:

- Single-beat writes of one byte (AWSIZE 0, one-hot WSTRB) with ID 0, up to 240 outstanding.
- INCR read bursts of up to 16 beats of 8 bytes with ID 1, which never cross a 128-byte boundary and
  are issued while the block's staging buffer has room.
- 4.3 ns of each clk_fec cycle outside the block, in and out.

The block never reads a frame before the write responses of all its writes have returned, so the
interconnect need not order reads behind writes. A BRESP or RRESP other than OKAY is counted in
AXI_ERRORS, and the read data of such a beat is taken as erasures. The throughput figure assumes a read
latency of 40 clk_fec cycles from the AR handshake to the first R beat.

Stream. dec_valid, dec_data and dec_last with dec_ready, on clk_fec, 4.0 ns of the period outside the
block. A P1 frame is 4,568 words. The decode time is counted with dec_ready held high, and a consumer
that holds dec_ready low stalls the decoder and then the storing of new frames.

Firmware duties
===============

The block runs no program of its own. Firmware on the SoC must do the following over the ring, and
through the SoC's reset control for rst_dsp_n.

Start-up, and after every rst_ring_n:

1. Read ID until it is answered.
2. Write NCO_FREQ, SYM_OFFSET, SOFT, FEC_MODE, DRAM_BASE, SLOT_STRIDE (at least 0x00059380, bits 6:0
   are taken as 0) and SLOTS, with NUM_SLOTS at least DIV_DELAY + 2 for automatic decoding at full rate.
3. Write CTRL last. Writes take effect in the order written at the specified clocks.
4. Read STATUS until DSP_OPEN and FEC_OPEN are both set.

Estimator reference polarity. The estimator takes the polarity of each reference subcarrier from the
first symbol it sees after rst_dsp_n. If any reference of that symbol carries a flip of the control
sequence, the soft bits of the partitions next to it are wrong, and if all carry one, every soft bit is
inverted. This lasts until the next rst_dsp_n. The sync of the control sequence that would resolve it
is not built, so firmware must reset the DSP domain and open it so that the first symbol framed has
every reference unflipped. Clearing CTRL.DSP_ENABLE keeps the estimates, and so does a ring reset. Only
rst_dsp_n starts them afresh, so the SoC must give firmware control of that pin.

While running:

- Steer the NCO with NCO_FREQ, which the framer takes at sample 0 of every symbol.
- Set the symbol's row with FRAME_ALIGN once the frame position is known. Every write restarts the row
  count at the next symbol.
- Keep the DRAM region of the slots for the block alone. Slots at or above NUM_SLOTS are never written
  by the receiver and can hold frames for replay through DEC_CMD.
- Read the counters as differences. Each saturates at 0xFFFF and is cleared only by its own domain's
  reset.
- After rst_fec_n, expect the pairing of copies to start afresh from the next frame start.

Test
====

test_mode, scan_en, test_occ_sel, scan_clk, scan_in[11:0] and scan_out[11:0] come from the SoC's test
controller. There are at most 12 chains of at most 700 flops, each within one clock domain. The
controllers' own flops are not on the chains.

================  ==========  =======  ================================================
mode              test_mode   scan_en  clocks
================  ==========  =======  ================================================
functional        0           x        PLL clocks, clk_ring
shift             1           1        scan_clk through every tree
capture           1           0        two PLL pulses in the domain that test_occ_sel
                                       selects (0 clk_dsp, 1 clk_fec), none in the other
================  ==========  =======  ================================================

The controller switches between scan_clk and the gated PLL clock with scan_en itself. The switch is
glitch-free only because both inputs of its mux are low when scan_en changes, so the tester must keep
to these rules:

- scan_en changes only while scan_clk is low.
- scan_clk stays low from the fall of scan_en until scan_en rises again.
- scan_en stays low for at least 70 ns, eight cycles of the slower PLL clock.

Since release 1.1, scan_en is also the test enable of every functional clock gate, so all gates are
open during shift. Inside the block it reaches the last scan flop or gate 6.86 ns after the pin at the
slow corner on route-9 (own scan_en check), well within the three PLL periods before the first capture
pulse.
- test_mode and test_occ_sel do not change during a pattern.

The two capture pulses come on the fourth and fifth PLL edges after scan_en falls, or one edge later
when the controller's synchronizer resolves late. No PLL pulse passes during shift. Paths between
clk_dsp and clk_fec are never captured at speed, because no pattern pulses both.

Memory self-test program
------------------------

Since release 1.5 the nine SRAMs are tested by the block's own controllers at the functional clocks,
over the register ring and with no test pin (interface and specification, Memory self-test). The
test runs in functional mode: test_mode low, the PLL clocks running at rate and clk_ring running. The
tester or firmware runs this sequence on the ring:

1. Write CTRL to 0 and read STATUS until DEC_BUSY is 0 with no decode command outstanding.
2. Write MBIST_START (0x0C) with 0x3 to start both domains, or 0x1 (clk_dsp) or 0x2 (clk_fec) for one.
3. Read MBIST_DSP (0x0D) and MBIST_FEC (0x0E) until each started domain reads BUSY (bit 0) as 0.
4. Judge each started domain by its register.
5. Write the settings and CTRL as at start-up (Firmware duties). No reset is needed.

===========================  ==================  ==========================================
register value               meaning             action
===========================  ==================  ==========================================
0x00000002                   pass                none
DONE 1, FAIL (bits 14:8 or   fail                log FAIL, FIRST_ELEMENT, FIRST_PORT and
11:8) not 0                                      FIRST_ADDRESS, reject the part
REFUSED 1, DONE 0            not run             clear CTRL (step 1) and start again
DONE 0, REFUSED 0, BUSY 0    reset during test   start again
===========================  ==================  ==========================================

Each domain's test takes 12,294 cycles of its clock once it runs.

=======  ==========  =======  ==========
domain   clock       cycles   time
=======  ==========  =======  ==========
dsp      119.07 MHz  12,294   103.25 us
fec      115 MHz     12,294   106.90 us
=======  ==========  =======  ==========

Both domains take turns on the soft-bit FIFO macros, so a start of both takes about 210 us, plus the
time that the DSP chain needs to drain when symbols were in it (at most a few symbol periods) and a
few ring rounds for the start and the last status. A tester that polls at once reads BUSY 1 until the
domain has answered. The memories hold a checkerboard afterwards, the FIFO is empty, and no counter,
slot or mark changes. The estimator starts its reference estimates afresh from the next symbol, as
after rst_dsp_n, so the reference polarity rule of Firmware duties applies to the first symbol after
the test as well.

A FEC test waits without limit while CTRL.DSP_ENABLE is set or clk_dsp is stopped, so both PLL clocks
must run for the test even when only the FEC domain is started. The wait ends when clk_dsp runs again
with DSP_ENABLE clear, and the test then runs, or by rst_fec_n with both clocks running.

Pins
====

The pin order is frozen with the RTL. The north edge holds the samples, the AXI4 port and the stream,
326 pins in the fabric tile's order. The west edge holds the other 52. A change to either list means a
new layout of the block.

North edge. The fabric tile's interface list, ``doc/fabric_interface.csv``, has one row a column of the
tile from west to east, 72 in all: 64 bit slices with a control group after every eight. Slice s holds
m_axi_rdata[s] and m_axi_wdata[s], even slices add dec_data[s/2], and every fourth slice adds
smp_i[s/4] and smp_q[s/4]. The control groups hold, in order from west to east:

1. smp_valid
2. m_axi_wstrb[0:7], m_axi_wlast, m_axi_wvalid, m_axi_wready
3. the AW channel, m_axi_awid[0:3] to m_axi_awready
4. the B channel
5. the AR channel, m_axi_arid[0:3] to m_axi_arready
6. m_axi_rid[0:3], m_axi_rresp[0:1], m_axi_rlast, m_axi_rvalid, m_axi_rready
7. dec_valid, dec_ready, dec_last
8. none (the east end)

The list interleaves both fast domains' ports along the whole edge. ``scripts/pin_order.py`` expands it
into ``flow/pin_order.txt`` (``make pin-order``), one pin a line from west to east, with a first line
that names the generator. The script refuses a list whose columns are out of sequence, that names a
pin twice or that does not give exactly 326 pins. The generated file is committed, and make writes it
again whenever the list or the script changes. The floorplan spreads the north pins on Metal2 over the
core's width in that order, at (die width - 70 um) / 326, which the layout figures give.

West edge. ``west_pins`` in ``flow/settings.tcl`` lists the 52 pins from top to bottom. They are on
Metal3, 12 um apart and centred on the die's mid-height, so each pin's height is fixed against the
middle of the edge:

=========================================================  ===================================
pins, top to bottom                                        height above mid-height (um)
=========================================================  ===================================
ring_out_valid, ring_out_data[7] to ring_out_data[0]       +306 to +210
ring_in_valid, ring_in_data[7] to ring_in_data[0]          +198 to +102
rst_ring_n, clk_ring, scan_clk, test_mode                  +90, +78, +66, +54
clk_dsp, rst_dsp_n, clk_fec, rst_fec_n                     +42, +30, +18, +6
scan_en, test_occ_sel                                      -6, -18
scan_in[0], scan_out[0], ... scan_in[11], scan_out[11]     -30 to -306, in pairs
=========================================================  ===================================

The LEF gives every pin's layer and position. The clock pins' heights on route-9 are in the layout
figures.

Floorplan check. ``scripts/check_floorplan.py`` holds the placed design to these lists
(``make check-floorplan``, in CI on every landing). Among its items:

- pin_lists: every port is on one of the two lists, and every listed pin is a port;
- pin_sides: each north pin lies within 5 um of the die's top edge, each west pin within 5 um of its
  west edge;
- pin_order: the north pins stand from west to east and the west pins from top to bottom, each in the
  order of its list;
- pin_layers: north pins on Metal2, west pins on Metal3;
- supply_pins: VDD and VSS only, on TopMetal2 only.

The check reads the placed DEF of CI's flow, not the final DEF, and it holds the order of the pins, not
their pitch. The routed layout keeps the pins of the floorplan, because no later stage moves them.

The SDC drives each input from sg13g2_buf_2 and loads each output with 10 fF, the tile's flop and a
short wire. A stronger load or a weaker driver on the SoC side needs the budgets above to be agreed
again.

Power
=====

The block has one supply, VDD, and its ground VSS. ``flow/power.tcl`` builds the grid with the sizes of
``flow/settings.tcl``:

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - part
     - layers
     - size
   * - core ring
     - TopMetal1, TopMetal2
     - 10 um wide, 5 um apart, 4 um outside the core, in the 35 um margin between core and die
   * - straps
     - TopMetal1 (vertical), TopMetal2 (horizontal)
     - 3 um wide, 60 um pitch, VDD and VSS alternating 30 um apart over the whole core, joined to the
       ring
   * - rails
     - Metal1
     - 0.44 um, on every row, joined to the TopMetal1 straps by via stacks
   * - SRAM grid
     - Metal5
     - 2 um stripes at 20 um pitch inside each macro's outline, crossing its Metal4 supply pins and
       taking the TopMetal1 straps

The supply pins are every TopMetal2 shape of the grid: the north and south sides of the core ring and
the horizontal straps that cross the whole block. The SoC's grid can land on any of them. The SRAMs'
VDD!, VDDARRAY! and VSS! are joined to VDD and VSS inside the block, so there is no separate array
supply. Signals use Metal1 to Metal5, so nothing of the block stands above Metal5 but the grid.

The block is held to a static IR drop of 3% per rail (36 mV of 1.2 V) from its own supply pins, at the
typical corner with the activity of its workload. Its figures are in the layout figures. Drops of the
levels add, so the SoC's grid must deliver the block's pins within the SoC's own share of the chip's
budget, and the block's 3% comes on top of that share.

Fill and density
================

The block is filled to the kit's density rules on its own, so the chip's fill should leave its outline
alone. Metal fill is part of the final database: ``flow/fill.tcl`` adds it in the final stage, after the
ECO, with the router's density fill on Metal1 to Metal5, TopMetal1 and TopMetal2. The ECO draws the same
fill (``flow/fill_shapes.tcl``) before its extraction, so that its last repair sees the wires' load with
fill, and takes it out before it places and routes its own cells. The final DEF, the sign-off and the
views therefore all hold the fill, and ``scripts/merge_gds.py`` moves it into the GDS's top cell on the
kit's filler datatype (22). Activ fill is drawn by the same script in the GDS alone, also in the top
cell. GatPoly needs no fill, because the rows' fill cells carry poly of their own.

The fill rules are the project's own (``flow/fill_rules.json``). The platform's rules, with the SRAMs
kept clear, left Metal1, Metal2, Metal3 and Metal5 under the kit's global minimum of 35%. Every value
below lies within the kit's filler rules.

.. list-table::
   :header-rows: 1
   :widths: 26 34 18 22

   * - layer
     - fill shapes (um), largest first
     - space between fills (um)
     - space to other shapes (um)
   * - Metal1
     - 5 x 2, 3 x 1.2
     - 0.6
     - 0.6
   * - Metal2 to Metal5
     - 5 x 5, 5 x 2, 3 x 1.2
     - 0.6
     - 1.0
   * - TopMetal1, TopMetal2
     - 10 x 10, 10 x 5
     - 3.0
     - 3.0
   * - Activ
     - 5 x 5, 5 x 2, 2 x 5, 2 x 2, 1 x 1
     - 0.6
     - 1.1 to every cell outline

Metal1 keeps 0.6 um from other shapes so that a 2 um bar fits between the rails over the fill cells,
where most of its fill lies. On the square derivative Metal2 also keeps 0.6 um from other shapes
(``flow/fill_rules_square.json``), because with 1.0 um its densest logic window held 24.4% of Metal2
against the kit's 25%.

Fill is kept out of these places:

- The SRAMs. No fill lies on any layer within 1 um of an SRAM outline. The SRAMs' abstracts block
  Metal1 and Metal3 whole but give Metal2 and Metal4 shape by shape, and nothing above Metal4, so fill
  there would land between the memory's own wires and over its array, which its timing views do not
  allow for.
- The cells. Activ fill stays 1.1 um outside every cell outline, the widest of the kit's Activ filler
  spacings, so it covers no cell and meets none of a cell's layers. It lies in the SRAMs' halos and in
  the margin of the power ring.
- The clock wires. No metal fill lies within 2 um of a clock wire on its own layer, or within 0.5 um
  of it on the layers above and below. The clock trees are balanced before the fill exists, and fill
  there added about 0.05 ns to the insertion of clk_dsp.
- The die edge, by 1 um for Activ and Metal1 to Metal5 and by 3 um for the top metals.

The kit's density deck holds the GDS to these limits (the layout figures give the densities after fill):

============================  =============  ==========================
layer                         global         any 800 x 800 um window
============================  =============  ==========================
Activ                         35% to 55%     25% to 65%
GatPoly                       at least 15%   none
Metal1 to Metal5              35% to 60%     25% to 75%
TopMetal1, TopMetal2          25% to 70%     none
============================  =============  ==========================

Timing with fill. Sign-off's extraction does not see the fill. Its SPEF of route-9's filled DEF is the
same, byte for byte apart from the date, as that of the unfilled one, so sign-off's slack is the slack
without fill. The router's extraction, which the ECO's last repair, the flow's route reports and the
SPEF and Liberty views use, does see it: on route-9 it adds 5.9% to the total wire capacitance, and
3.8% to 8.4% on the five nets of most capacitance. With fill, the route reports keep positive setup and
hold slack in every mode at both corners. The layout figures give their worst slack.

Hand-off views
==============

The Makefile builds every view from a clean checkout into ``build/bbrx/views/``: ``make views`` builds
them all, and each file can be made on its own by its path. ``make signoff`` builds them before it runs
the sign-off. Nothing built is committed.

.. list-table::
   :header-rows: 1
   :widths: 17 9 20 54

   * - file
     - corner
     - built by
     - contents
   * - ``bbrx.gds``
     - none
     - ``make gds``, then copied by ``make views``
     - the final DEF with its metal fill, merged with the kit's cell and SRAM layouts, and Activ fill
       added in the top cell (``scripts/merge_gds.py``). Pin shapes are on the pin datatype and also
       drawn on the metal.
   * - ``bbrx.lef``
     - none
     - ``flow/abstract.tcl``
     - the abstract: outline, pins, supply pins and obstructions, each used layer blocked whole
   * - ``bbrx_slow.lib``, ``bbrx_fast.lib``
     - slow, fast
     - ``flow/views.tcl``, a session for each corner
     - timing model of the ports, under the functional constraints without their input drivers, on
       that corner's extracted wires
   * - ``bbrx.v``
     - none
     - copied from the final stage
     - the routed netlist with scan chains, clock trees, repair buffers and fill
   * - ``bbrx_slow.spef``, ``bbrx_fast.spef``
     - slow, fast
     - ``flow/views.tcl`` with ``flow/extract.tcl``
     - the routed wires extracted once with the kit's rules, with 12% more capacitance at the slow
       corner and 12% less at the fast one
   * - ``bbrx_func.sdc``, ``bbrx_shift.sdc``, ``bbrx_capture.sdc``
     - slow
     - ``flow/abstract.tcl``
     - the constraints of each mode as the timer holds them after the clock tree

No view is built at the typical corner. The source constraints are in ``constraints/``, and their
exceptions are listed under Timing exceptions.

What was checked on each view, on route-9 (release 1.1) as on route-4. Only the GDS and two of the views are read again by a check.
The sign-off command takes the synthesized netlist, the final DEF and the GDS, and it writes its own
final netlist and extracts its own parasitics from that DEF.

.. list-table::
   :header-rows: 1
   :widths: 17 41 42

   * - view
     - checked
     - not checked
   * - ``bbrx.gds``
     - It is a copy of the GDS that sign-off reads. DRC with the kit's main rules (3 of 3) and LVS
       (13 of 13) passed on it in the whole runs of each release, with the density rules too on
       the filled GDS of releases 1.2 and 1.3. The kit's extra rules, with the density rules, passed
       (3 of 3, 862 rules) on route-16's GDS, the build of make signoff at 7a9527d, in a run of
       sign-off's drc alone.
     - The inside of the SRAMs, which DRC and LVS take as black boxes. Nothing compares the copy with
       its source.
   * - ``bbrx.lef``
     - Nothing reads it.
     - Its pins and obstructions against the GDS or the DEF. The floorplan check holds the pins of the
       placed DEF, not of the LEF.
   * - ``bbrx_slow.lib``, ``bbrx_fast.lib``
     - Nothing reads them.
     - Their arcs against sign-off's timing of the block. They model functional mode only, because
       they are written under the functional constraints. No typical model is built.
   * - ``bbrx.v``
     - It is a copy of the final netlist on which the own checks ran and passed: the controllers'
       simulation, the four-state reset and the scan shift through all 12 chains.
     - Equivalence of this file with the RTL. Sign-off's equivalence, RTL and netlist simulation checks
       passed on the netlist that it writes itself from the same DEF, and CI's equivalence check runs
       on the placed netlist.
   * - ``bbrx_slow.spef``, ``bbrx_fast.spef``
     - The own clock insertion and skew check reads them and passed at both corners.
     - Their agreement with sign-off's own extraction. Only capacitance is scaled between the corners,
       so the resistance is that of the one extraction at both.
   * - ``bbrx_*.sdc``
     - Nothing reads them. Sign-off reads the source constraints.
     - That they time the block as the sources do. They are written with the slow libraries and no
       parasitics, so the register against which each port budget is set can differ from the one that
       sign-off picks on extracted wires.

Square derivative
=================

The block is also built on a square die, for floorplan slots that the 2:1 die does not fit. It has the
same RTL, netlist, constraints, ports, pin order and supplies as the 2:1 block. Only the outline, the
macro placement and what follows from them differ. ``make OUTLINE=square views`` builds its views, the
same files as the table above, into ``build/bbrx-square/views/``, and sign-off judges it as
``bbrx-square``. The 2:1 block stays the release. ``runs/derivative_square.rst`` gives the
derivative's runs and figures up to release 1.4, and ``runs/release_1.5.rst``, ``runs/release_1.6.rst`` and ``runs/release_1.7.rst`` those of releases 1.5 to 1.7.

Outline and pins. The die is 2,059.68 um a side (from release 1.5; 2,036.16 um up to release 1.4) with the same 35 um margin. The 326 north pins keep the
fabric tile's order on Metal2, spread over the die's width less the margins, and the 52 west pins keep
their order, layer and 12 um pitch about the die's mid-height, so only their absolute positions change.

Power. The grid is built by the same script over the square core: the same ring, straps and SRAM grid.
The supply pins are again every TopMetal2 shape, the ring's north and south sides and the horizontal
straps.

.. list-table::
   :header-rows: 1
   :widths: 36 10 22 32

   * - figure
     - corner
     - value
     - run (record, section)
   * - die, width x height
     - none
     - 2,059.68 x 2,059.68 um (4,242,282 um2, core 3,948,361 um2)
     - square-12, record run at dc7bee1 (placement)
   * - north pin pitch
     - none
     - 6.24 um median (5.76 to 6.24), on the 0.48 um grid
     - square-12, the final DEF's pins
   * - clock pin heights above the die's south edge
     - none
     - clk_ring 1,108.0, scan_clk 1,095.8, clk_dsp 1,071.8, clk_fec 1,047.9 um
     - square-12, the final DEF's pins (die height 2,059.68 um)
   * - clk_dsp insertion, latest pin / skew
     - slow / fast
     - 2.144 / 0.888 ns; 0.220 / 0.109 ns
     - square-12, own clock tree check on the hand-off SPEF with fill
   * - clk_fec insertion, latest pin / skew
     - slow / fast
     - 1.888 / 0.787 ns; 0.188 / 0.092 ns
     - square-12, own clock tree check on the hand-off SPEF with fill
   * - worst setup / hold slack, sign-off, without fill
     - slow / fast
     - +0.778 ns (func and capture) / +0.091 ns (shift)
     - square-12, record run (slack)
   * - worst setup / hold slack on the router's extraction, with fill
     - slow / fast
     - +0.488 ns (func and capture, clk_dsp) / +0.100 ns (capture, func and shift)
     - square-12, the flow's route reports at dc7bee1
   * - static IR drop, VDD / VSS
     - typical
     - 0.052% / 0.050%, fed over the 35 TopMetal2 pin shapes of each rail
     - square-12, record run (ir)
   * - power, workload activity
     - typical
     - 42.87 mW
     - square-12, record run (power)
   * - layer density after fill
     - none
     - Activ 35.77%, GatPoly 22.87%, Metal1 43.71%, Metal2 41.25%, Metal3 41.08%, Metal4 44.88%,
       Metal5 38.68%, TopMetal1 31.69%, TopMetal2 36.75%
     - square-12, record run (drc, density deck)

The square's Metal2 fill stands 0.6 um from the wires, against 1.0 um on the 2:1 block, so that its
densest logic windows reach the kit's 25% (``runs/release_1.5.rst``). Square-1's figures, for release
1.4, are in ``runs/derivative_square.rst``.

Timing exceptions
=================

Sign-off reads ``constraints/func.sdc``, ``shift.sdc`` and ``capture.sdc``. Each sources the shared Tcl
files of the same folder, and the sign-off's own ``sdc.tcl``, which only works out the reference
register of the port delays and holds no exception. The table gives every exception that these files
set, with the file and line of the command. The six crossing rows of a mode come from one loop in
``crossings.tcl`` over that mode's pairs of clocks, and shift has no pairs. We read each mode into the
timer with the synthesized netlist and wrote its constraints out again: they held exactly the commands
of this table, with commands of equal value and kind merged (9 max delays and 6 hold false paths in
func and in capture, 1 of each in shift). Release 1.1 adds the hold false path to the scan flops' data
pins in shift mode, which is the one exception inside one clock; the cell's next-state function is its
proof.

The constraints set no min delay, no multicycle path, no full false path, no clock groups and no
disabled timing arc. Every max delay ignores clock latency and has a hold false path on the same
paths beside it.

.. csv-table::
   :header: mode, kind, from, to, value, source, reason
   :widths: 8, 11, 14, 12, 8, 12, 35

   func, case analysis, test_mode, all, 0, func.sdc 7, Functional mode. Each controller passes its PLL clock and the ring mux selects clk_ring.
   func, case analysis, scan_en, all, 0, func.sdc 8, Functional mode. The scan muxes take functional data and the controllers pass no test clock.
   func, max delay, clk_dsp, clk_fec, 8.398 ns, crossings.tcl 8, The soft-bit FIFO's write pointer crosses in Gray code into a two-flop synchronizer. The faster period keeps its bits within one cycle of each other.
   func, hold false path, clk_dsp, clk_fec, , crossings.tcl 9, Asynchronous clocks. The path ends in a synchronizer or in a held register that a synchronized toggle qualifies.
   func, max delay, clk_fec, clk_dsp, 8.398 ns, crossings.tcl 8, The soft-bit FIFO's read pointer crosses in Gray code into a two-flop synchronizer. The faster period keeps its bits within one cycle of each other.
   func, hold false path, clk_fec, clk_dsp, , crossings.tcl 9, Asynchronous clocks. The path ends in a synchronizer or in a held register that a synchronized toggle qualifies.
   func, max delay, clk_ring, clk_dsp, 8.398 ns, crossings.tcl 8, The settings link. Its toggle request ends in a synchronizer and its held word is captured only after the request.
   func, hold false path, clk_ring, clk_dsp, , crossings.tcl 9, Asynchronous clocks. The path ends in a synchronizer or in a held register that a synchronized toggle qualifies.
   func, max delay, clk_dsp, clk_ring, 8.398 ns, crossings.tcl 8, The link's acknowledge and states end in synchronizers. The held status snapshot is copied only after the acknowledge.
   func, hold false path, clk_dsp, clk_ring, , crossings.tcl 9, Asynchronous clocks. The path ends in a synchronizer or in a held register that a synchronized toggle qualifies.
   func, max delay, clk_ring, clk_fec, 8.695 ns, crossings.tcl 8, The settings link. Its toggle request ends in a synchronizer and its held word is captured only after the request.
   func, hold false path, clk_ring, clk_fec, , crossings.tcl 9, Asynchronous clocks. The path ends in a synchronizer or in a held register that a synchronized toggle qualifies.
   func, max delay, clk_fec, clk_ring, 8.695 ns, crossings.tcl 8, The link's acknowledge and states end in synchronizers. The held status snapshot is copied only after the acknowledge.
   func, hold false path, clk_fec, clk_ring, , crossings.tcl 9, Asynchronous clocks. The path ends in a synchronizer or in a held register that a synchronized toggle qualifies.
   func, max delay, scan_in[*], all, 40.0 ns, test.tcl 13, "scan_en is 0, so no register samples scan_in. Its paths are bounded by one scan_clk period like a crossing."
   func, hold false path, scan_in[*], all, , test.tcl 14, "scan_en is 0, so no register samples scan_in. Its paths are bounded by one scan_clk period like a crossing."
   func, max delay, all, scan_out[*], 8.398 ns, test.tcl 15, The chain ends carry functional data and are bounded like asynchronous outputs.
   func, hold false path, all, scan_out[*], , test.tcl 16, The chain ends carry functional data and are bounded like asynchronous outputs.
   func, max delay, test_occ_sel, all, 8.398 ns, test.tcl 24, "test_mode holds the selection constant, so the bound times nothing. It is kept so that every input has a bound in every mode."
   func, hold false path, test_occ_sel, all, , test.tcl 25, "test_mode holds the selection constant, so no hold path exists."
   func, max delay, rst_dsp_n rst_fec_n rst_ring_n, all, 8.398 ns, test.tcl 32, The reset ports are asynchronous to every clock and enter through their domains' synchronizers. The bound is one clk_dsp period across the die.
   func, hold false path, rst_dsp_n rst_fec_n rst_ring_n, all, , test.tcl 33, The reset ports are asynchronous to every clock and enter through their domains' synchronizers.
   shift, case analysis, test_mode, all, 1, shift.sdc 8, Shift mode. Both controllers and the ring mux pass scan_clk to every functional flop.
   shift, case analysis, scan_en, all, 1, shift.sdc 9, Shift mode. Both controllers and the ring mux pass scan_clk to every functional flop.
   shift, max delay, test_occ_sel, all, 8.398 ns, test.tcl 24, test_occ_sel is set before scan_en falls and held through the capture. The controller reads it only behind its own scan_en synchronizer.
   shift, hold false path, test_occ_sel, all, , test.tcl 25, test_occ_sel is set before scan_en falls and held through the capture. The controller reads it only behind its own scan_en synchronizer.
   shift, max delay, rst_dsp_n rst_fec_n rst_ring_n, all, 8.398 ns, test.tcl 32, "The synchronizers are bypassed, so the pin reaches every flop of its domain. The bound is one clk_dsp period across the die."
   shift, hold false path, rst_dsp_n rst_fec_n rst_ring_n, all, , test.tcl 33, The tester holds the resets inactive through shift and capture.
   shift, hold false path, every register, scan flops' D pins, , shift.sdc 26, "scan_en holds every scan flop's SCE at 1, and its next state is (SCE & SCD) | (!SCE & D), so the D pin is not sampled. The scan input keeps its check, and so do the ports."
   capture, case analysis, test_mode, all, 1, capture.sdc 8, Capture mode. The selected controller passes two PLL pulses and the ring mux passes scan_clk.
   capture, case analysis, scan_en, all, 0, capture.sdc 9, Capture mode. The selected controller passes two PLL pulses and the ring mux passes scan_clk.
   capture, max delay, clk_dsp, clk_fec, 8.398 ns, crossings.tcl 8, "No capture pulses both fast domains, so the FIFO pointer keeps the functional bound and is not timed at speed."
   capture, hold false path, clk_dsp, clk_fec, , crossings.tcl 9, Asynchronous clocks. The path ends in a synchronizer or in a held register that a synchronized toggle qualifies.
   capture, max delay, clk_fec, clk_dsp, 8.398 ns, crossings.tcl 8, "No capture pulses both fast domains, so the FIFO pointer keeps the functional bound and is not timed at speed."
   capture, hold false path, clk_fec, clk_dsp, , crossings.tcl 9, Asynchronous clocks. The path ends in a synchronizer or in a held register that a synchronized toggle qualifies.
   capture, max delay, scan_clk, clk_dsp, 8.398 ns, crossings.tcl 8, "The ring runs on scan_clk and meets the fast domain through its settings link, as in func."
   capture, hold false path, scan_clk, clk_dsp, , crossings.tcl 9, Asynchronous clocks. The path ends in a synchronizer or in a held register that a synchronized toggle qualifies.
   capture, max delay, clk_dsp, scan_clk, 8.398 ns, crossings.tcl 8, "The link's acknowledge, states and status snapshot cross into the ring on scan_clk, as in func."
   capture, hold false path, clk_dsp, scan_clk, , crossings.tcl 9, Asynchronous clocks. The path ends in a synchronizer or in a held register that a synchronized toggle qualifies.
   capture, max delay, scan_clk, clk_fec, 8.695 ns, crossings.tcl 8, "The ring runs on scan_clk and meets the fast domain through its settings link, as in func."
   capture, hold false path, scan_clk, clk_fec, , crossings.tcl 9, Asynchronous clocks. The path ends in a synchronizer or in a held register that a synchronized toggle qualifies.
   capture, max delay, clk_fec, scan_clk, 8.695 ns, crossings.tcl 8, "The link's acknowledge, states and status snapshot cross into the ring on scan_clk, as in func."
   capture, hold false path, clk_fec, scan_clk, , crossings.tcl 9, Asynchronous clocks. The path ends in a synchronizer or in a held register that a synchronized toggle qualifies.
   capture, max delay, scan_in[*], all, 40.0 ns, test.tcl 13, "scan_en is 0, so no register samples scan_in. Its paths are bounded by one scan_clk period like a crossing."
   capture, hold false path, scan_in[*], all, , test.tcl 14, "scan_en is 0, so no register samples scan_in. Its paths are bounded by one scan_clk period like a crossing."
   capture, max delay, all, scan_out[*], 8.398 ns, test.tcl 15, The chain ends carry functional data and are bounded like asynchronous outputs.
   capture, hold false path, all, scan_out[*], , test.tcl 16, The chain ends carry functional data and are bounded like asynchronous outputs.
   capture, max delay, test_occ_sel, all, 8.398 ns, test.tcl 24, test_occ_sel is set before scan_en falls and held through the capture. The controller reads it only behind its own scan_en synchronizer.
   capture, hold false path, test_occ_sel, all, , test.tcl 25, test_occ_sel is set before scan_en falls and held through the capture. The controller reads it only behind its own scan_en synchronizer.
   capture, max delay, rst_dsp_n rst_fec_n rst_ring_n, all, 8.398 ns, test.tcl 32, "The synchronizers are bypassed, so the pin reaches every flop of its domain. The bound is one clk_dsp period across the die."
   capture, hold false path, rst_dsp_n rst_fec_n rst_ring_n, all, , test.tcl 33, The tester holds the resets inactive through shift and capture.

In shift mode the controllers' pulse logic alone runs on the PLL clocks, and it meets the chains' logic
at no register, so shift has no crossing pairs. Its scan ports have the tester's budgets (14 ns on
scan_in and scan_out against scan_clk) instead of bounds.
