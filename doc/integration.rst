##################
Integration notes
##################

``bbrx`` is the FM IBOC layer-1 receive baseband, a flat hard block in IHP SG13G2 with nine SRAMs. It
takes samples from the digital front end on clk_dsp, uses SoC DRAM through a 64-bit AXI4 master on
clk_fec, sends decoded frames on a 32-bit stream on clk_fec and is controlled over the register ring on
clk_ring. These notes give what the chip team must provide around it. The interface document gives
every port, register and outcome, and the specification gives the design.

The block is not signed off. The views below are built by the Makefile from the routed database, and
the README lists what is still open.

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
test clock controller in front of these clocks. It delivers the PLL clock to the pin, balanced to the
pin only, because the block's insertion delay (at most 2.7 ns, controller included, with skew within
0.6 ns) is counted from its clock port. On the routed design route-3 it is 2.130 ns (clk_dsp) and
1.964 ns (clk_fec) at the slow corner and 0.899 and 0.830 ns at the fast corner, with skew of at most
0.189 ns (``runs/signoff_1.rst``). The PLLs must run in test mode too, because the capture pulses are
cut from them.

Each fast clock pin drives one port buffer, then the controller's muxes and a root buffer, and the
block's own trunk on Metal4 and Metal5 takes the clock from there across the die. From route-3 on,
scan_clk also has its own buffer at its pin, which the first whole sign-off run asked for.

No phase relation between the clocks is assumed. Every crossing inside the block is synchronized, and
the block's constraints bound each crossing path by the faster period.

Resets
======

The block has one active-low reset per domain: rst_dsp_n, rst_fec_n and rst_ring_n. Each may be
asserted asynchronously, alone or with the others, for any length, and a 1 ns pulse is caught. Release
is synchronized inside the block, so the pins need no synchronizer. The outcome of each reset alone is
given in the interface document.

rst_fec_n is also the reset of everything the block talks to on clk_fec:

- It is the ARESETn of the AXI4 master port. The interconnect port that the block drives must take
  the same reset. It must complete or abort every burst that the reset cuts, so that no response to a
  transaction issued before the reset reaches the block after it.
- It is the reset of the decoded stream. The stream's consumer must take the same reset, because a
  frame cut by it never gets its last word, and dec_valid falls on a clock edge.

rst_dsp_n needs nothing from the sample source, because samples are ignored while the DSP domain is
closed. rst_ring_n returns every setting to its reset value in both fast domains, including CTRL, so
firmware must program the block again after it.

In test mode every reset synchronizer is bypassed and each domain is reset straight from its pin.

Register ring
=============

The block is one node of the SoC's daisy-chained register ring, with node ID 0x01. It needs:

- ring_in from the previous node and ring_out to the next, on clk_ring, with 14 ns of each 40 ns
  cycle outside the block.
- Packets of six bytes separated by at least one idle cycle.
- Two clk_ring cycles of latency for its position in the ring.

After rst_ring_n the node passes nothing until every setting has reached both fast domains and its
input has then been idle for one cycle. A packet sent in that time is dropped whole and never returns.
The ring master should therefore read ID (0x0BB50001) after a ring reset until it is answered.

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
- test_mode and test_occ_sel do not change during a pattern.

The two capture pulses come on the fourth and fifth PLL edges after scan_en falls, or one edge later
when the controller's synchronizer resolves late. No PLL pulse passes during shift. Paths between
clk_dsp and clk_fec are never captured at speed, because no pattern pulses both.

Pins
====

The north edge holds the samples, the AXI4 port and the stream, 326 pins in the fabric tile's order,
which the interface document gives. The flow's generator writes that order from the tile's interface
list, one pin a line from west to east. The list interleaves both fast domains' ports along the whole
edge. The order is frozen with the RTL, so a
change to the tile's list means a new layout of the block.

The west edge holds 52 pins on Metal3, 12 um apart and centred on the die's mid-height (730 um): the
ring at the top, the clocks and resets near mid-height, the test pins below. The north pins are on
Metal2, 8.74 um apart over the core's width. The LEF gives every pin's layer and position. The clock
pins of the routed block stand at these heights above the die's south edge:

=========  ==========
pin        height (um)
=========  ==========
clk_ring   808
scan_clk   796
clk_dsp    772
clk_fec    748
=========  ==========

Pin order files:

- ``doc/fabric_interface.csv`` is the fabric tile's interface list, one row a column of the tile from
  west to east, each with its slice or control group and its signals.
- ``scripts/pin_order.py`` writes the north order from it into ``flow/pin_order.txt`` (``make
  pin-order``), one pin a line from west to east. The generated file says so in its first line. The
  script refuses a list that repeats a pin or does not give exactly 326.
- The floorplan places the north pins in that order, and ``scripts/check_floorplan.py`` holds the
  placed design to it in CI.

The SDC drives each input from sg13g2_buf_2 and loads each output with 10 fF, the tile's flop and a
short wire. A stronger load or a weaker driver on the SoC side needs the budgets above to be agreed
again.

Power
=====

The block has one supply, VDD, and its ground VSS. Their pins are on TopMetal2, 25 shapes for each
net in the LEF: the north and south sides of the core ring (10 um wide) and 23 horizontal straps
(3 um wide, 60 um pitch) that cross the whole block, VDD and VSS alternating 30 um apart. The SoC's
grid can land on any of them. The grid inside uses TopMetal1 and TopMetal2, and signals use Metal1 to
Metal5, so nothing of the block's own routing stands above Metal5 except the grid. The SRAMs' array
supply is tied to VDD inside the block.

The block is held to a static IR drop of 3% per rail from its own supply pins, at the typical corner
with the activity of its workload. Drops of the levels add, so the SoC's grid must deliver the block's
pins within the SoC's own share of the chip's budget.

Hand-off views
==============

The Makefile builds every view from a clean checkout into ``build/bbrx/views/``. ``make gds`` merges
the final DEF with the kit's cell and SRAM layouts (``scripts/merge_gds.py``) and ``make views``
builds the rest, the GDS included. ``make signoff`` builds both before it runs the sign-off.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``bbrx.gds``
     - the routed block merged with the kit's cells and SRAMs. Pin shapes are on the pin datatype and
       also drawn on the metal.
   * - ``bbrx.lef``
     - the abstract, with pins, obstructions and the supply pins
   * - ``bbrx_slow.lib``, ``bbrx_fast.lib``
     - timing of the ports at the slow (1.08 V, 125 C) and the fast (1.32 V, -40 C) corner, each
       written alone, without the constraints' input drivers
   * - ``bbrx.v``
     - the routed netlist, scan chains included
   * - ``bbrx_slow.spef``, ``bbrx_fast.spef``
     - the extracted parasitics of each corner
   * - ``bbrx_func.sdc``, ``bbrx_shift.sdc``, ``bbrx_capture.sdc``
     - the constraints of each mode as the timer holds them after the clock tree

The source constraints, each exception with its reason, are in ``constraints/`` (``func.sdc``,
``shift.sdc``, ``capture.sdc``). The register map is in the interface document.
