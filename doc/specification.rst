###############################
Belturbet-BBRX specification
###############################

Belturbet-BBRX (block and top module ``bbrx``) is the layer-1 receive baseband of the FM in-band
on-channel radio in the car-radio SoC. It takes 16-bit I/Q samples from the digital front end, recovers
one OFDM symbol at a time, equalizes it into 4-bit soft bits and passes these to a decoder domain. The
decoder domain writes each received frame to SoC DRAM in decode order, reads the main and the
diversity-delayed copy back, combines and depunctures them and decodes them with a 64-state
tail-biting Viterbi decoder. Decoded frames leave on a 32-bit valid/ready stream. Firmware reaches the
block over the SoC's register ring.

The block is implemented flat, in IHP SG13G2, with nine SRAMs. The plan estimated about 31,000 cells,
and the measured counts are given under Units and pipeline. Both fast clock trees must reach the whole
north edge anyway, so a partition boundary would add views, budgets and a second sign-off and gain
nothing.

What is seen at the ports and registers, and the outcome wherever requests meet, is specified in the
interface document. The integration notes give what the SoC must provide.

Main figures
============

The waveform figures follow "Structure and Generation of Robust Waveforms for FM IBOC" (sections
Frequency partitions, Spectral mapping and Logical channels). Service mode MP1 is the one built.

.. list-table::
   :header-rows: 1
   :widths: 36 40 24

   * - quantity
     - value
     - source
   * - sample rate
     - 744,187.5 S/s
     - requirement
   * - clk_dsp
     - 119.07 MHz, 160 cycles a sample, period 8.398 ns
     - requirement
   * - clk_fec
     - 115 MHz, period 8.695 ns
     - requirement
   * - clk_ring, scan_clk
     - 25 MHz, period 40 ns
     - requirement
   * - FFT size, subcarrier spacing
     - 2,048 points, 363.373 Hz
     - reference paper, Frequency partitions
   * - symbol with cyclic prefix
     - 2,160 samples (2,048 + 112), 2.9025 ms, 345,600 clk_dsp cycles
     - layer-1 symbol timing
   * - frame
     - 512 symbols, 1.486 s
     - layer-1 frame timing
   * - reference subcarriers
     - 61, numbered 0 to 60
     - reference paper, Frequency partitions
   * - MP1 data subcarriers
     - 20 partitions of 18, 360 in all, 720 soft bits a symbol
     - reference paper, Spectral mapping
   * - P1 transfer frame
     - 146,176 bits, tail-biting K = 7 code of rate 1/3 punctured to 2/5, 365,440 coded bits
     - FM IBOC channel coding
   * - diversity delay
     - D frames between the two copies of P1, D = 0 to 3 set by firmware
     - reference paper, Logical channels
   * - decode limit
     - 4 ms, at most 459,999 clk_fec cycles
     - requirement

We accept samples at up to one every 8 clk_dsp cycles, 20 times the nominal rate, so that the testbench
can stream symbols quickly. At that rate a symbol lasts 2,160 x 8 = 17,280 clk_dsp cycles, and the FFT,
the estimator and the soft-bit output must finish a symbol within that time.

P1 interleaver
--------------

Coded bit i (0 to 365,439) of a frame stands in the 512 x 720 frame matrix at

- partition p = V[i mod 20], block b = (i div 20 + 7p) mod 16, with k = i div 320,
- row 32b + (11k mod 32), column 36p + ((11k + k div 288) mod 36),

with V = (10, 2, 18, 6, 14, 8, 16, 0, 12, 4, 11, 3, 19, 7, 15, 9, 17, 1, 13, 5). A symbol is one row.
Of the 368,640 positions of the matrix, 3,200 carry no P1 bit. The deinterleaver inverts this map
without a search (decoder front end notes below), and ``model/deint.py`` holds both directions.

Units and pipeline
==================

.. list-table::
   :header-rows: 1
   :widths: 22 8 16 14 12 28

   * - unit (module)
     - domain
     - memories
     - plan (cells)
     - flops counted
     - role
   * - ``framer``
     - dsp
     - none
     - 2,500
     - 317
     - NCO, derotator, symbol timing, prefix removal
   * - ``fft``
     - dsp
     - 4 x 512x64
     - 6,000
     - 1,182
     - radix-2 in-place transform, ping-pong buffers
   * - ``chest``
     - dsp
     - 64x64
     - 6,000
     - 966
     - reference smoothing, interpolation, equalizer, soft bits
   * - ``xfifo``
     - dsp and fec
     - 2 x 2P 512x32
     - 600
     - 227
     - soft-bit FIFO with Gray pointers
   * - ``fec_front`` (``deint``, ``frame_slots``, ``axi_master``, ``combine``)
     - fec
     - 512x64 staging
     - 5,000
     - 1,135
     - decode-order writes, frame slots, read-back, combining, depuncturing
   * - ``viterbi``
     - fec
     - 256x64 traceback
     - 9,000
     - 1,041
     - 64-state tail-biting decoder
   * - ``outstream``
     - fec
     - none
     - 400
     - 82
     - descrambler and 32-bit packer
   * - ``ring_top`` (``ring_node``, ``regs``, links)
     - ring, dsp, fec
     - none
     - 1,200
     - 846
     - packets, register map, settings and status links
   * - ``mbist_controller`` (two), ``mbist_lock``, ``mbist_compare`` (eleven)
     - dsp and fec
     - every SRAM port (BIST pins)
     - 1,900
     - 375 (plan)
     - memory self-test, release 1.5 (Memory self-test below)
   * - ``occ``, resets, port registers and slices
     - each
     - none
     - 300
     - 636
     - clock roots, reset synchronizers, AXI and stream slices

The flop column was counted on the elaborated RTL at commit c00fbec (flop bits plus small register
arrays that are not SRAMs) before synthesis, as an estimate for the scan plan. The 6,432 flops include
the controllers' 10, which stay off the chains. The unit notes give
each unit's own synthesis figures.

``ACS_UNITS`` is 32. The first synthesis of the whole block gave 41,425 cells (33,727 of them logic
cells) at 32 units and 44,913 (37,397) at 64, so 32 came nearer the planned 31,000 and was chosen
(``runs/first_synthesis.rst``). The cell counts of the block are measurements of these runs:

.. list-table::
   :header-rows: 1

   * - stage (run)
     - cells
     - flops
     - area with SRAMs (mm2)
   * - first synthesis at 32 units (synth-acs32)
     - 41,425
     - 6,364
     - 1.828
   * - synthesis of later RTL (place-3, ``runs/clock_trees.rst``)
     - 42,822
     - 6,474
     -
   * - placed with scan flops and repair (place-3)
     - 52,344
     - 6,474
     - 2.006
   * - routed, without fill (route-1, ``runs/first_route.rst``)
     - 55,403
     - 6,474
     - 2.058
   * - routed, without fill (route-3, ``runs/signoff_1.rst``)
     - 55,638
     - 6,474
     - 2.060
   * - routed, without fill, on the 52% outline (route-4, ``runs/closure.rst``)
     - 55,834
     - 6,472
     - 2.059

Every count includes the nine SRAMs.

The data flow runs west to east:

1. Port registers take the samples under their pins. The framer derotates each sample, skips the
   symbol start offset and the 112-sample prefix, and writes the 2,048 points of a symbol.
2. The FFT fills one of two buffers, transforms it in place in 11,342 cycles and holds the bins until
   the estimator releases them.
3. The estimator reads 421 bins (61 references, then 360 data subcarriers) and writes 48 FIFO words of
   15 soft bits and a 4-bit tag in 905 cycles.
4. The FIFO carries the words into clk_fec. The deinterleaver writes each soft bit as one byte at its
   coded-bit index in a DRAM slot.
5. Once both copies of a pair are stored (or known to be missing), the read-back streams them through
   staging, the combiner adds and depunctures them, and the decoder sends decoded bits to the packer and
   the stream slice.

At the 20 times rate the FFT and the estimator take 11,342 + 905 = 12,247 of the 17,280 cycles of a
symbol (71%). The FFT alone must finish within 17,280 - 1,500 = 15,780 cycles of a symbol's last
point.

Every SRAM's read data is registered at once, with no logic between the macro's output and a flop, and
every complex multiply is split over at least two pipeline stages.

Decoder, stream and ring
------------------------

The decoder runs the 64-state add-compare-select recursion for the K = 7, rate 1/3 mother code
(generators 133, 171 and 165 octal) in one cycle a step with ``ACS_UNITS`` = 64, or two with 32, on
9-bit path metrics that wrap. The frame is tail-biting, so the combiner sends the last 64 steps, the
146,176 steps of the frame and the first 64 again. Traceback starts from state 0, converges over 64
steps and decodes blocks of 96 bits from the 256x64 decision memory. ``outstream`` descrambles the bits
and packs them 32 to a word, first bit in bit 31. The ring node answers six-byte packets for node 0x01,
keeps a shadow of every setting and copies it into its fast domain over a link of its own. The
decoder's and the ring's notes below give the arithmetic, the metric bound and the link states, and the
interface document the packets and registers.

Decode schedule
---------------

The traceback memory's single port sets the decode time. Every step costs one write, and a block of
96 bits costs 64 + 96 = 160 reads.

=======================================  ===================================
item                                     clk_fec cycles
=======================================  ===================================
decision writes (146,176 + 2 x 64)       146,304
blocks, 146,176 / 96 rounded up          1,523
traceback reads, 1,523 x 64 + 146,176    243,648
memory port in all                       389,952 (3.39 ms)
limit                                    459,999 (4 ms)
left for fill, DRAM latency, output      70,047 (15%)
=======================================  ===================================

With ``ACS_UNITS`` = 32 the array needs 2 x 146,304 = 292,608 cycles, which the port's 389,952 already
cover, because the second cycle of each step carries a read. Both sizes therefore give the same bound.
The combiner delivers 16 sums for every 4-cycle staging fetch, 6.4 steps, so it never holds the decoder
back.

The decoder's unit testbench (``tests/unit/viterbi_tb.sv``), with a step offered every cycle and
dec_ready high, measured 390,056 cycles at ``ACS_UNITS`` = 64 and 390,281 at 32, from the first step to
the last stream word. The figure that counts is the workload run's ``frame_decode_cycles``, with the
combiner and the DRAM read-back in front. The workload run measured 390,338 cycles (3.39 ms) with the
DRAM model of the interface document, which leaves 15% of the limit (verification notes).

In synthesis of the decoder alone at the slow corner the 64 units gave 10,664 cells and +1.68 ns of
slack, and 32 units 8,970 cells and -0.93 ns on a path through the phase select. In the whole block at
32 units that path met the period after placement (``runs/clock_trees.rst``).

DRAM traffic
============

The write side stores each soft bit as one byte with a one-byte strobe at its decode-order address.
The read-back is then sequential bursts.

- Writes. A symbol carries 720 soft bits, of which 713.75 on average belong to P1 (365,440 of 368,640).
  At the 20 times rate a symbol lasts 17,280 / 119.07 MHz = 145.1 us, or 16,689 clk_fec cycles, so the
  720 single-beat writes use 4.3% of the AW and W channels. At the nominal rate (2.9025 ms, 333,787
  cycles) they use 0.22%.
- Read-back. A copy is read as 365,440 + 2 x 160 bytes (the wrap steps at both ends), 45,720 beats of 8
  bytes, and a pair as 91,440 beats. Spread over the 389,952 cycles of a decode that is 23% of the R
  channel. At most 8 bursts of up to 16 beats are in flight in the DRAM model, with 40 cycles of
  latency, which covers 128 beats for every 56 cycles, far above one beat a cycle.
- Slots. A frame copy needs 365,440 bytes, a multiple of 128, so the smallest stride is 365,440. With
  automatic decoding at full rate a pair needs D + 2 slots: D copies A waiting for their partner, the
  pair being read, and the frame being written (the decode, 3.4 ms, ends well within a frame of
  74.3 ms at the 20 times rate). At D = 3 that is 5 of the 7 slots that NUM_SLOTS can give, which
  leaves 2 for decodes that wait on the stream. Seven slots at the smallest stride take 2,558,080
  bytes.

AXI gives no order between reads and writes. A pair is read only after the write responses of all its
writes have returned (its complete flag), and a slot is freed only after the last read beat of its
decode, so reads never pass the writes of their own frame and no new frame is written into a slot that
is being read.

Failed writes. A write answered with SLVERR or DECERR may not have been stored, and the slot then holds
an older frame at that byte, which the combiner cannot tell from good soft bits. Release 1.3 therefore
marks the slot of every write whose response is not OKAY, and every decode reads a copy from a marked
slot as erasures (the interface document gives the rule and where it meets other events). The marks
need an owner for every response. All writes use one ID, so responses return in write order, and a
frame, whole or cut short, holds the next frame start until its last response has returned. Every
response then belongs to the slot that was given out last, and one register of seven marks is enough.
Waiting after a cut frame costs at most the 240 outstanding writes, as at the end of every whole frame.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 22 34 18 26

   * - instance
     - macro
     - clock
     - use
   * - ``u_fft`` buffers 0 to 3
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - clk_dsp
     - two buffers of two banks, two points a word
   * - ``u_chest`` estimates
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - clk_dsp
     - one word for each of the 61 references
   * - ``u_xfifo.u_ram_low``, ``u_ram_high``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - A on clk_dsp (write), B on clk_fec (read)
     - one 64-bit FIFO word over the pair
   * - ``u_fec_front.u_staging``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - clk_fec
     - read-back, copy A in words 0 to 255, copy B in 256 to 511
   * - ``u_viterbi`` decisions
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - clk_fec
     - traceback decisions

Each macro sits behind a wrapper (instance ``u_macro``) that ties A_DLY and B_DLY high. Up to release
1.4 the wrappers tied every BIST input low. From release 1.5 they take the self-test's BIST signals,
and each BIST clock pin is the net of its port's clock pin (Memory self-test below).

Access time against the period. The macros' slow-corner Liberty (1.08 V, 125 C) gives the data output
delay over its whole table of input slew and output load. With the 5% late derate on that delay, the
time left for wire, setup and the clock paths is:

=============  ========  =================  ============  ====================
macro          clock     output delay (ns)  derated (ns)  left of period (ns)
=============  ========  =================  ============  ====================
1P 512x64      clk_dsp   6.31 to 6.73       7.06          1.09
1P 512x64      clk_fec   6.31 to 6.73       7.06          1.33
2P 512x32 (B)  clk_fec   6.45 to 6.86       7.21          1.19
1P 64x64       clk_dsp   5.04 to 5.46       5.74          2.41
1P 256x64      clk_fec   5.04 to 5.46       5.73          2.66
=============  ========  =================  ============  ====================

The left column is the period less the setup uncertainty and the derated worst delay. The upper delays
belong to the table's largest load, far above one flop under the pin, but even so the margin of the
512-word macros is about 1 ns. The flops that take the read data therefore sit at the macro's pin edge,
each under its own pin.

Clocks and modes
================

Each fast clock enters on the west edge and passes its own clock controller (``u_occ_dsp``,
``u_occ_fec``), which is the root of its tree. The ring's flops run on clk_ring in functional mode and
on scan_clk in both test modes, through one clock mux (``u_ring_clock_mux``) selected by test_mode.

=======  =========  =======  ====================================================
mode     test_mode  scan_en  clocks timed
=======  =========  =======  ====================================================
func     0          0        clk_dsp, clk_fec, clk_ring
shift    1          1        scan_clk through all three trees
capture  1          0        clk_dsp and clk_fec at full rate, scan_clk on the ring
=======  =========  =======  ====================================================

In capture mode the controller that test_occ_sel selects passes exactly two PLL pulses after scan_en
falls and the other passes none. Neither passes a PLL pulse during shift. The controller synchronizes
the fall of scan_en with two flops of its PLL clock, so the two pulses come on the fourth and fifth PLL
edges after scan_en falls, or one edge later when the first stage resolves late. A pattern must
therefore not rely on which of the two. The infrastructure notes below give the controller's circuit
and the tester's rules.

Period budget. Both fast clocks are timed at the slow corner with 5% OCV. The contract of the units
reserves about 0.6 ns for clock skew and the scan mux, and the derate on an uncommon clock path of up to
2.7 ns costs at most 2 x 5% x 2.7 = 0.27 ns.

==========================================  ========  ========
item (ns)                                   clk_dsp   clk_fec
==========================================  ========  ========
period                                      8.398     8.695
setup uncertainty                           0.25      0.30
skew and scan mux                           0.6       0.6
derate on the clock paths, at most          0.27      0.27
left for the data path                      7.28      7.53
left after the 5% late derate               6.93      7.17
==========================================  ========  ========

The units were synthesized against 6.5 ns at the slow corner, which keeps about 0.4 ns of the data
path for the flop's clock to output and setup. The add-compare-select loop, the FFT butterfly and the
equalizer's multiply are the paths that set this limit.

Port budgets. The SDC drives each input from sg13g2_buf_2 and loads each output with 10 fF. The
external budgets are 3.8 ns on the samples, 4.3 ns in and out on AXI4, 4.0 ns on the stream and 14 ns
on the ring. A ready input has 8.695 - 4.3 - 0.3 = 4.1 ns from its pin to the slice register of its
own channel, which must be reached through buffers alone.

Crossings
=========

================================  ============================================================
from, to                          scheme
================================  ============================================================
dsp to fec soft bits              two-port FIFO, Gray pointers through two-flop synchronizers,
                                  symbol and frame tags in band
ring to dsp and fec settings      held word and index, toggle request and acknowledge, capture
                                  qualified by register, reload after each reset
dsp and fec status to ring        held snapshot taken at each capture, copied at each round trip
resets                            one synchronizer per domain, edge-synchronized resets on
                                  crossing state and ports
self-test FIFO lock, fec to dsp   four-phase request and grant, each through a two-flop
                                  synchronizer
================================  ============================================================

Every path between two asynchronous clocks ends in one of these schemes. Each is constrained with
set_max_delay of the faster period, ignoring clock latency, and a hold false path, in functional and
in capture mode. In capture mode no capture pulses both fast domains, so the paths between clk_dsp and
clk_fec are not timed at speed there, and they keep the functional bound. A full false path or clock
group would remove the bound.

Resets
======

Each domain has its own reset pin, asserted asynchronously and released after two edges of its clock.
Three kinds of reset are derived from each pin, as the infrastructure notes below describe: the unit
reset, the port reset of the sample port that asserts and releases on clock edges, and the crossing
reset of the FIFO. The ring's node, shadows and link ends are cleared by resets whose assertion is
synchronized too.

While a domain is in reset its ports accept no transfer and offer none. The AXI and stream outputs
fall as rst_fec_n falls (AXI4 allows an asynchronous assertion), and the ring outputs on a clk_ring
edge. Both fast clocks must run during either fast reset and for 10 cycles after it, because the
FIFO's flush takes edges of both sides. On
leaving reset a fast domain opens its ports only after every setting has been copied in again. The
outcome of each reset alone, as seen at the ports and registers, is given in the interface document.
Within the block it is:

- rst_dsp_n. The DSP chain restarts, settings are reloaded, the FIFO is flushed on both sides, and the
  decoder domain drops words until the next frame start, cutting the frame it was storing.
- rst_fec_n. The decoder chain restarts with every slot free and every flag clear, the FIFO is flushed
  and settings are reloaded. The AXI interconnect and the stream consumer take the same reset.
- rst_ring_n. The shadows return to their reset values and are copied into both fast domains, so the
  settings in effect always equal those read. The fast domains close their ports during the copy. The
  node takes no packet until the copy is complete and its input has been idle for one cycle.

In test mode every synchronizer is bypassed, so that scan controls each reset from its pin.

Floorplan and clocking
======================

Outline. The macros take 5 x 0.1501 + 0.0505 + 0.0932 + 2 x 0.1507 = 1.1955 mm2 (from their LEF
sizes: 784.48 x 191.34, 784.48 x 64.36, 784.48 x 118.78 and 685.49 x 219.77 um). Scan flops, the clock
tree and timing repair add about a third to an estimated 0.65 mm2 of synthesized cells, giving
0.867 mm2. At 52% utilization the core is (1.1955 + 0.867) / 0.52 = 3.966 mm2. A 2:1 die with a 35 um
margin for the power ring on each side then solves (2H - 70)(H - 70) = 3.966 mm2 for H = 1,461 um.
We take a die of 2,920 x 1,460 um with a core of 2,850 x 1,390 um (3.962 mm2), at which the estimate
gives 52.1%. Utilization is measured on the routed design, standard cells without fill and decap plus
macros over the core, and the outline is fixed at RTL freeze from the first full pass.

The first pass was built on a die of 2,920 by 1,460 um, whose core, snapped to the site and row grid,
was 2,849.8 by 1,383.5 um (3.943 mm2). Its routed design route-3 measured 52.24% utilization. RTL
freeze fixed the outline from that figure (``runs/rtl_freeze.rst``). At 52% the same cells and SRAMs need
a core of 3.962 mm2, which a die of 2,926.56 by 1,463.28 um (4.282 mm2) gives with the same ring and
margins. The die-area goal of 4,283,000 um2 holds that outline.

Release 1.1 took out the hold multiplexers behind the new clock gates and shared the tie cells, so the
same outline gave 50.62% on route-5 (810,384 um2 of cells and 1,195,482 um2 of SRAMs over a 3,962,680
um2 core). At 52% these need a core of 3,857,435 um2, which the same ring and margins give on a die of
2,889.60 by 1,444.80 um (4.175 mm2). The macro order, the pin order and the regions are kept, and the
staging macro's top edge stays 122.4 um below the core's top row edge (measured on route-16), so the
north band keeps its place for the port registers (``runs/release_1.1.rst``). Release 1.5's self-test
grows the die to 2,916.48 by 1,458.24 um (4.253 mm2, Memory self-test, Size).

The routed utilization must lie within 0.5 points of 52%. The band is needed because the routed cell
area is not fixed by the outline. Clock tree and repair buffers change from one layout run to the next
(route-1 and route-3 differed by 0.03 points), and an ECO adds hold and slew buffers. Half a point is
about 20,000 um2 of cells, or 2% of the standard-cell area. ``scripts/utilization.tcl`` fails a routed
design outside the band.

Macros are placed R0 or MX only, never turned by 90 degrees, with their pin edge facing the logic they
serve. Each region is sized for its logic at no more than 60% final density, with channels of at least
100 um between facing pin edges.

- South-west: the four symbol buffers in two rows facing one FFT channel of about 170 um (lower row MX,
  upper row R0), about 1,600 by 555 um. The FFT engine sits in that channel.
- South-east: the two FIFO macros facing each other across one channel. Their A and B pins alternate
  along the whole 685 um edge, so writer and reader flops sit under their own pins along the full edge
  and both clock trees reach the channel.
- Middle: the framer to the west and the estimator with its 64x64 macro in the centre, above the
  buffers.
- East, above the FIFO: the traceback macro (MX) below and the staging macro (R0) above, with the
  Viterbi region of about 1,400 by 360 um between them. The deinterleaver and AXI logic sit under the
  north band, west of staging.
- North band, about 120 um: port registers and slices of both domains under their pins.
- West edge: clock pins near mid-height with the controllers beside them, ring pins above, test pins
  below.

North pins. The 326 north pins are spread over the core's width in the fabric tile's order, at 2,850 /
326 = 8.74 um on release 1.0's outline and 2,819 / 326 = 8.65 um on release 1.1's, so both domains'
port flops lie along the whole edge.

Clock trees. Insertion delay counts from the clock port through the controller to every flop and SRAM
clock pin, and must stay within 2.7 ns with skew within 0.6 ns in each fast domain.

=====================================  ===============
part                                   budget (ns)
=====================================  ===============
controller                             0.6
trunk on Metal4 and Metal5             0.7 to 1.1
three levels of fanout 8               0.6
total                                  1.9 to 2.3
margin to 2.7                          0.4 to 0.8
=====================================  ===============

As built for route-1, each fast tree starts at its controller, which stands beside its clock pin at mid-height on
the west edge, with a sg13g2_buf_16 root buffer after the controller's output mux. The domain's clock
pins are grouped into taps of at most 480 pins (three levels of fanout 8), 9 taps for clk_dsp and 11
for clk_fec. A trunk on Metal4 and Metal5, at double width and spacing, joins the taps pairwise at
branch points where the wire from the root to every tap is equally long (2,885 um for clk_dsp, 3,095 um
for clk_fec), with sg13g2_buf_16 repeaters at the same distances from the root on every branch (every
577 and 619 um). Leaf trees of fanout 8 at most hang from the taps (``runs/clock_trees.rst``).

The budget above against the routed trees of route-1, from the clock port to every flop and SRAM clock
pin, extracted, at the slow corner (``runs/first_route.rst``):

=====================================  ===============  =================  =================
part                                   budget (ns)      clk_dsp (ns)       clk_fec (ns)
=====================================  ===============  =================  =================
leaf trees under the taps              0.6              0.37 to 0.60       0.37 to 0.60
controller, root buffer and trunk      1.3 to 1.7       about 1.0 to 1.2   about 1.0 to 1.2
insertion, latest pin                  at most 2.7      1.571              1.595
skew                                   at most 0.6      0.303              0.322
=====================================  ===============  =================  =================

The leaf trees' share is that of ``runs/clock_trees.rst``, and the controller and trunk row is the
insertion less that share. At the fast corner the insertion is 0.670 and 0.675 ns and the skew 0.133
and 0.135 ns. The tree builder's own tree, rooted where the placer had pulled the controllers, reached
3.12 and 3.57 ns on estimated wires, so the designed trunk is what keeps the budget.

Route-2 missed the skew limit on clk_fec (0.665 ns), because the tree builder held one tap's leaf tree
back for hold. Route-3 stops that and puts buffers ahead of each tap whose leaf tree ends early. It
measures 2.130 ns (clk_dsp) and 1.964 ns (clk_fec) of insertion and 0.160 and 0.189 ns of skew at the
slow corner, and 0.899 and 0.830 ns with 0.090 and 0.095 ns at the fast corner
(``runs/signoff_1.rst``). The balancing buffers spend insertion to buy skew, and both stay within
their limits.

Clock gating
------------

Release 1.0 had no functional clock gate, so every flop was clocked on every edge. Release 1.1 gates
every register group that loads only on some cycles. The kit's integrated clock gate with a test
enable, sg13g2_slgcp_1, comes in one strength only, so the gates sit at the leaves of the trees.

RTL. Each register group that loads on a common condition has one ``clock_gate`` wrapper. Its enable
is that condition and its test enable is the block's scan_en port. The group's registers load on every
edge of the gated clock, and the RTL has no hold branch for them, so the enable must be the OR of every
condition under which a register of the group may change: loads, clears by a register write,
restarts, flushes and the reload after a reset of one domain alone. A group keeps its asynchronous
reset, which needs no clock edge. The enable comes from registers and ports of the same domain through
a few gates at most, and never from SRAM read data or an arithmetic result, because the gate's latch
closes at the gate's own clock pin, about 0.35 ns ahead of its registers. Every enable is known while
its domain's reset is asserted, so no gated clock is unknown after reset.

Reset. Every gate also opens while its domain's reset is asserted (the ``reset_n`` input of
``clock_gate``). Release 1.1 added this for a testbench that held the resets low from time 0: a
two-state simulator starts every flop at zero and never sees such a reset fall, so a gated register
took its reset only at a clock edge through an open gate. Without the term the descrambler of the
decoder front end kept its zero start, and four of the eight bench runs failed. The bench of release
1.2 asserts every reset with a falling edge after time 0 (verification notes, Inputs and resets), and
an RTL copy without the term passed all eight runs in both simulators and the four-state reset check
(``runs/bench_races.rst``). The term is no longer needed by any run of the project. We keep it, because
it changes nothing once the reset is released and keeps gated registers reset in any simulation that
holds a reset from time 0, which a chip-level bench may do. Taking it out is an RTL change that this
release does not otherwise need, and would call for the synthesis, equivalence and netlist runs again.

The following stay ungated: the two-flop synchronizers, the reset synchronizers and edge-synchronized
resets, the controllers' pulse logic, the 33 sample port registers at the top, and registers that
load on nearly every cycle of a unit that works nearly all the time. The unit notes list every gated
group with its enable, and every ungated register with its reason.

==========================  ==============================================================
unit                        groups and enables
==========================  ==============================================================
framer                      NCO, counters and derotator pipeline on an accepted sample and
                            the pipeline's step bits
FFT                         SRAM read-data, write-data and address registers on the
                            engine's requests, butterfly and twiddle pipeline on its valid
                            bits, fill and output registers on their transfers
estimator                   bin buffer on a write, multiplier, smoother, interpolator and
                            packer on their stage valid bits
FIFO                        write and read words on a transfer, pointers on an increment
decoder front end           slices on a handshake, AXI master on its requests,
                            deinterleaver on a soft word, combiner and frame slots on their
                            steps, the decode cycle count while a frame decodes, the
                            failed-write marks on a frame start or a failed response
Viterbi                     path metrics, decisions and branch metrics on a trellis step,
                            reorder buffer on a fill, traceback on its reads
ring                        node on a ring byte, settings on a write, status counts on an
                            event or clear, snapshots on a capture, transfers on a request
==========================  ==============================================================

At least 70% of the functional flops (every scan flop, taken from the routed netlist) must sit behind a
functional gate, in each unit. ``scripts/gated_share.py`` counts them by unit and fails below that.
On route-16, release 1.3's layout, it counts:

==========================  =======  =======  ======  ==================
unit                        flops    gated    share   gates and copies
==========================  =======  =======  ======  ==================
framer                      317      313      98.7%   60
FFT                         1,181    1,164    98.6%   229
estimator                   946      944      99.8%   177
FIFO                        225      172      76.4%   36
decoder front end           1,726    1,702    98.6%   341
Viterbi                     1,201    1,192    99.3%   225
ring                        846      784      92.7%   132
top level                   46       0        0%      0
all                         6,488    6,271    96.7%   1,200
==========================  =======  =======  ======  ==================

The FIFO is lowest because its 40 synchronizer flops and 6 reset flops stay free. The top level holds
the 33 sample port registers, the 12 flops of the reset synchronizers and one stream flag.

Leaf structure. A gate of the RTL may clock hundreds of registers, but Liberty gives the gate a
fanout limit of 8. After the first global placement, the placement stage copies each functional gate
until no copy drives more than 8 clock pins (``flow/gate_copies.tcl``). The pins are split in halves
across the longer side of their spread, each copy is placed at the centre of its pins, and every copy
shares the gate's clock, enable and test enable. After the timing-driven placement a copy whose pins
spread over more than 120 um (width plus height) is split again, and every gate then drives its pins
through one sg13g2_buf_2 beside it. Driven by the gate alone, 8 clock pins saw 165 ps of slew at the
typical corner against the 150 ps that sign-off allows at a clock pin (route-6), and the gate has no
stronger twin. The repair that follows buffers the enable and scan_en nets for all the copies. The
copies are sinks of the leaf trees, which the tree builder balances against the free registers with
the gate's and the buffer's delay counted.

SRAMs. Each macro's read and write enables are asserted only in a cycle with a read or a write, and its
memory enable only with one of them. The macro clocks are not gated. Without a read or write the
macros' Liberty gives 0 to 0.55 pJ a clock edge, against 36 to 91 pJ for an access at the typical
corner, so a gate would save little and would move the macro's clock arrival.

Insertion and skew. The gate copy and its buffer take the place of the last buffer level under a tap.
The gate alone would cost 0.33 to 0.37 ns into 40 fF at the slow corner. With the buffer the gate
drives one pin, and the pair costs about as much as the gate alone:

=====================================  ===============
part                                   budget (ns)
=====================================  ===============
controller                             0.6
trunk on Metal4 and Metal5             0.7 to 1.1
two levels under the tap               0.4
gate copy and buffer to 8 clock pins   0.35
total                                  2.05 to 2.45
margin to 2.7                          0.25 to 0.65
=====================================  ===============

A free register is still reached through three buffer levels. The tree builder balances the gated
registers against the free ones inside each tap's leaf tree. The routed figures are in the integration
notes (Layout figures).

Balance across the tree. In release 1.1 the taps were balanced by the latest gate clock pin or free
register under each, which left the gate and its buffer out. A tap whose registers were all gated then
ended up to 0.3 ns later than a tap with free registers, and clk_fec reached 0.511 ns of skew at the slow
corner (route-9). Release 1.2 balances by the register and SRAM clock pins at the ends of each tree,
through the gates and their buffers (``flow/tap_balance.tcl``), at the clock tree stage:

- The tap whose latest register ends last sets the domain's insertion and gets nothing.
- Every other tap gets buffers ahead of it (sg13g2_buf_1, _2 or _8, whichever brings its latest
  register closest to the domain's without passing it), and then a weaker tap cell (sg13g2_buf_8 or
  _4) for the rest of a step, until its latest register is within 0.03 ns of the domain's.
- A gate copy whose registers still end more than 0.08 ns before the domain's latest gets one or two
  buffers between the gate and its own buffer, so the gate still drives a single pin.

Nothing is added ahead of the latest tap, so the insertion is that tap's own, which is lower than in
release 1.1, where the old balance had overshot. Skew at the slow corner must be at most 0.35 ns in each
fast domain, with insertion no higher than release 1.1's at either corner (2.411 and 2.451 ns slow, 0.993
and 1.010 ns fast), and ``scripts/check_clock_tree.py`` holds both. The earliest pins are now free
registers, which the tree builder places ahead of the gated ones inside a tap.

Release 1.5 changes the tree stage in three ways. The self-test's read data registers under the FIFO's
port A moved clk_dsp's farthest tap 110 um east, and its trunk grew from 2,865 to 2,969 um. Its taps
now take at most 40 pins, so that every leaf tree under them needs two levels of fanout 8, and clk_fec
keeps the limit of 480, since more taps lengthen its trunk instead. The tree builder looks at no data
path, because timing its trees it had put two more levels under one clk_dsp tap. Each macro's BIST
clock pin is then moved onto its port's leaf net, where the builder had put some on a neighbouring leaf.

Release 1.7 changes the trunks in three ways. The taps are joined first where the joined branch needs
the least wire below it, since joining the nearest pair first had made clk_dsp's trunk 3,559 um long
for a farthest tap 2,974 um from the root. Repeaters may stand 800 um apart, so each trunk has four
stages instead of five, because a stage of about 600 um cost 0.155 ns at the slow corner, most of it
the repeater's own delay. A repeater that would drive more than 8 loads before the next stage gets
copies beside it, each with a share of the loads. Together they took clk_dsp's routed insertion from
2.550 to 2.243 ns at the slow corner and from 1.071 to 0.934 ns at the fast one (integration notes,
Layout figures).

Enable timing. In functional and capture modes each enable must reach its gate's GATE pin before the
gate's clock edge less the latch's setup, a clock-gating check that the timer takes from the cell's
Liberty. The budget is about 8.398 - 0.25 - 0.35 - 0.3 = 7.5 ns in clk_dsp and 7.75 ns in clk_fec.
Capture mode times it exactly as functional mode, since the selected controller passes two pulses at
the functional period. Hold of the enable has margin, because the launching registers are clocked after
the gate's clock pin.

Derivative in a square outline
==============================

The block is also built in a square outline for floorplan slots that the 2:1 die does not fit. The
derivative has the RTL, synthesized netlist, constraints of all three modes, scan limits, routing
layers, grid layers, clock plan and flow settings of release 1.3. Only the outline, the macro
arrangement and what follows from them (pin pitch, trunk lengths, chains, ties and fill) change. The
2:1 layout stays the block's release. ``make OUTLINE=square`` builds the derivative in its own build
folder from the 2:1 build's synthesized netlist, and sign-off judges it as ``bbrx-square`` against the
same limits. Every stage script is shared. ``flow/outline_square.tcl`` gives the die and the two choices
below where the arrangement differs, and every macro position is derived from the core and the macro
sizes.

Outline. Release 1.3's routed design (route-16) has 815,524 um2 of cells and 1,195,482 um2 of SRAMs over
a core of 3,858,118 um2, at 52.12%. A square core of the same area is 1,964.2 um a side. The die side
must be a multiple of 3.36 um so that both track pitches (0.48 um across, 0.42 um up) start on the die
edge. With the same 35 um margin, since the ring is as wide as on the 2:1 die, a die of 2,036.16 um a side
gives a core of 1,966.08 by 1,961.82 um on the site and row grid (4,096 sites by 519 rows, 3,857,095
um2). Route-16's cells and SRAMs would stand at 52.14% on it. The die area is 4,145,948 um2, under the goal of 4,283,000 um2.
From release 1.5 the square die is 2,059.68 um a side (Memory self-test, Size).

Macros. Only two 784 um columns fit across a 1,966 um core, so the east column of the 2:1 layout (FIFO
pair, traceback and staging) cannot stand beside the symbol buffers, whose two columns take 1,669 um.

- South: the four symbol buffers in two rows facing the FFT channel, with the 100 um gap between the
  columns kept free of cells, exactly as on the 2:1 die (1,669 by 551 um).
- East column, above the buffers' east column: from the foot, the FIFO pair facing each other across
  their channel, the traceback macro (MX), the Viterbi region and the staging macro (R0), each 20 um
  from the east edge. The column is hung from the north: the staging macro's top edge stands 122.4 um
  below the core's top, as on the 2:1 die, so the north band keeps its depth for the port registers.
  The FIFO pair then sits just above the buffers, at the boundary between the DSP logic to the west and
  south and the FEC logic above it. Staging lies under the east 40% of the north edge.
- Decoder side: the Viterbi region between traceback and staging is 784 by 361 um, about half of the
  2:1 die's 1,400 by 360 um, and the decoder front end, which has the most flops of any unit, has no
  room beside staging. Both therefore extend west of the east column, from the FIFO pair's top to the
  north band, over about 600 um (x 597 to 1,197 um), as the Viterbi region did on the 2:1 die. The
  ring's logic shares part of that ground, and the own utilization check holds it to 60% density.
- Middle: the estimator macro (R0), centred between the core's west edge and the FIFO pair's 20 um gap,
  171.5 um above the buffers as on the 2:1 die, with its logic between them. The framer, the ring and
  the sample front end fill the west half above it, beside the west pins.

=========================  ======  ==============================  ===========================
macro                      orient  lower left corners (um)         faces
=========================  ======  ==============================  ===========================
symbol buffers 0 and 2     MX      (35.5, 37.8), (919.6, 37.8)     FFT channel above
symbol buffers 1 and 3     R0      (35.5, 396.9), (919.6, 396.9)   FFT channel below
soft-bit FIFO, high        MX      (1295.6, 627.5)                 FIFO channel above
soft-bit FIFO, low         R0      (1295.6, 963.9)                 FIFO channel below
traceback                  MX      (1197.1, 1205.8)                Viterbi region above
staging                    R0      (1197.1, 1685.9)                Viterbi region below
estimator                  R0      (263.5, 759.8)                  estimator logic below
=========================  ======  ==============================  ===========================

Channels and gaps (um), from the macros' placed outlines on the core of x 35.04 to 2,001.12 um and y
37.8 to 1,999.62 um:

=========================================  =======  ===================================================
channel                                    size     notes
=========================================  =======  ===================================================
FFT channel between the buffer rows        167.76   1,669 um long, both rows' pins
gap between the buffer columns             99.68    no cells, routing from the FFT channel to the north
strip east of the buffers                  297.02   free for logic, 550 um tall
buffers' upper row to the FIFO pair        39.24    no pins on either edge
FIFO channel                               116.65   both macros' pins, open to the west only
FIFO pair to traceback                     22.15    no pins on either edge
Viterbi region                             361.28   784 um wide, open to the west
staging to the core's top (north band)     122.40   port registers under the north pins
under the estimator                        171.54   its pins, above the buffers
west and east of the estimator             228.42   and 247.66 to the FIFO pair
=========================================  =======  ===================================================

Pins. The 326 north pins keep the fabric tile's order and are spread over the die's width less the two
margins at 1,966.16 / 326 = 6.03 um, so on the 0.48 um Metal2 tracks they stand 12 or 13 tracks apart
(18 on the 2:1 die). The 54 west pins keep their 12 um pitch (28 or 29 Metal3 tracks), centred on the
die's mid-height (1,018.1 um). The supply pins are the ring's TopMetal2 shapes, as
on the 2:1 die.

Clock trunks. The controllers stand beside their clock pins near mid-height on the west edge, as on the
2:1 die. The farthest sinks now lie about 1,950 um east and 950 um south or north of them (about 2,950
um Manhattan), where on the 2:1 die they lay about 2,780 um east and 690 um north or south (about 3,490
um), so the trunks come out shorter. A first placement of the square (square-1) gave
trunks of 2,446 um (clk_dsp) and 2,341 um (clk_fec) from the root to every tap, against 2,870 and 2,913 um
on route-16, whose slow insertion was 2.285 and 2.192 ns.

=====================================  ===============
part                                   budget (ns)
=====================================  ===============
controller                             0.6
trunk on Metal4 and Metal5             0.6 to 0.95
two levels under the tap               0.4
gate copy and buffer to 8 clock pins   0.35
total                                  1.95 to 2.3
margin to 2.7                          0.4 to 0.75
=====================================  ===============

The derivative holds the 2:1 layout's clock targets: skew at most 0.35 ns at the slow corner and within
0.6 ns at the fast corner, and insertion within 2.7 ns, in both fast domains, controller and gates
included. The bar of release 1.1's insertion belongs to the 2:1 layout only.

Grid. The ring, the TopMetal1 and TopMetal2 straps (3 um every 60 um), the Metal1 rails and the SRAMs'
Metal5 grid follow the core, so they come out of the same script. The core's centre is 981 um from the
ring, against 684 um across the 2:1 core's short side. Fed from the ring alone, a square mesh of side a
drops about 0.074 J R a2 at its centre (J the current per unit area, R the mesh's sheet resistance),
and the 2:1 core, fed across its short side w, about J R w2 / 8. At the same current density the
square's drop comes out about 1.2 times the 2:1 layout's (0.081% at route-16), far within the 3% limit.

Scan, ties and fill. The chains are stitched by location after the first placement, so their order
follows the new placement, with the same limit of 12 chains of at most 700 flops of one domain each.
Ties are placed beside their loads and fill is drawn over the new outline by the same scripts. From
release 1.5 the square's Metal2 fill stands 0.6 um from the wires rather than 1.0 um, because the
800 um window over the dense logic west of the staging and traceback macros held 24.4% of Metal2
with the 2:1 block's rules, under the kit's 25% (``runs/release_1.5.rst``).

As built, square-1 (``runs/derivative_square.rst``) has trunks of 2,446 um (clk_dsp) and 2,341 um
(clk_fec), slow insertion of 2.274 and 2.040 ns with skew of 0.280 and 0.286 ns, 52.31% utilization with
the decoder side's regions at 0.541 and 0.482 density, and a static drop of 0.062% on VDD and 0.050% on
VSS. Sign-off feeds the grid from every TopMetal2 pin shape, not from the ring alone.

Power
=====

Metal1 carries the standard-cell rails. TopMetal1 (vertical) and TopMetal2 (horizontal) carry the grid
and the core ring, and the block's supply pins VDD and VSS are on TopMetal2. The SRAMs bring their
supplies up on Metal4 and are joined by a macro grid that reaches them with via stacks. Signals use
Metal1 to Metal5.

Static IR drop must stay within 3% on each rail, 36 mV of the 1.2 V typical supply, at the typical
corner with the activity of the workload run. The block is flat, so it takes the whole of the 3% that
the requirement gives it. Sign-off's power and IR checks passed in the first whole sign-off run
(route-2, ``runs/signoff_1.rst``), and its IR analysis gave a worst drop of 0.74 mV (0.06%) on VDD and 0.82 mV (0.07%) on VSS at 76.6 mW total
power.

Power figures. Power is judged twice. Sign-off's power_mw uses the workload run of the top-level
testbench, whose sample source plays one sample each 8 clk_dsp cycles, 20 times the real rate, so the
FFT and the estimator are far busier than in operation. The receive-only figure comes from an own run
(``make -f tools/checks.mk power-receive``). The routed netlist is simulated with one sample each 160
clk_dsp cycles and no frame complete, so the Viterbi decoder stays idle. The ping-pong symbol buffers
put each symbol's FFT, estimator and deinterleaver work into the next symbol's time, so the run plays at
least four symbols and measures over whole symbols from the end of the second. Its activity is read
with the routed parasitics at the typical corner. The same script and stimulus measure release 1.0.
Release 1.1 must take at most 63 mW at the workload (15% below release 1.0's 74.2 mW) and at most half
of release 1.0's receive-only power.

Test
====

Every functional flop becomes a scan flop, except the controllers' five flops each, which must run on
the PLL clock while the chains shift. Chains are stitched by location, one domain each, at most 12
chains of at most 700 flops, and no chain ends on a synchronizer's first stage. The clock gates' test
enable is scan_en.

Clock gates in test. scan_en drives the test enable of every gate copy, so every gate is open during
shift and every gated register shifts on each scan_clk edge that its controller passes. In capture,
scan_en is low and each gate follows its functional enable, so the two capture pulses test the enable
logic too. scan_en falls at least four PLL edges before the first capture pulse (the controller's
synchronizer and count), so it must reach every gate and scan flop within 3 x 8.398 ns, and it rises
before the next scan_clk edge, 40 ns after the last capture pulse. Every mode holds scan_en constant
by case analysis, so no mode times its distribution. ``scripts/scan_enable_delay.tcl`` times it on the
routed design at the slow corner, from the pin to every SE and SCE pin, against 3 x 8.398 ns less the
setup of the flop and the gate.

Chains. The flow shares the chains out by flop count within each domain. Its chain report for
route-9, release 1.1's layout, gives 6,465 flops in all 12 chains:

=======  =======  =========  ===============
domain   flops    chains     flops a chain
=======  =======  =========  ===============
dsp      2,731    0 to 4     546 to 547
fec      3,279    5 to 10    545 to 548
ring     455      11         455
=======  =======  =========  ===============

The longest chain is 152 flops below the limit of 700.

Capture. The controller synchronizes scan_en into its PLL clock and opens its clock gate for the next
two PLL edges, so the capture pulses come at the functional period and every path of the selected
domain is timed at speed through the scan muxes.

Memory self-test
================

Release 1.5 adds an at-speed self-test of the nine SRAMs that the tester or firmware runs over the
register ring, with no new port. The SoC's test plan asks it of every block with memories, because
scan treats the macros as black boxes and no functional pattern reaches every cell of every array.

Controllers and ports
---------------------

Each fast domain has one controller (``u_mbist_dsp``, ``u_mbist_fec``, both ``mbist_controller``) that
runs on the domain's root clock at the functional rate and tests every SRAM port of its domain through
the macro's own BIST pins. The functional pins keep their logic, so the 8.4 ns paths into and out of
the macros are unchanged. Each port has a number, which the status register uses.

.. list-table::
   :header-rows: 1
   :widths: 10 10 34 22 24

   * - domain
     - port
     - macro
     - words x bits
     - read data taken by
   * - dsp
     - 0 to 3
     - ``u_fft`` buffers 0 to 3, port A
     - 512 x 64
     - ``u_fft.bank_data``
   * - dsp
     - 4
     - ``u_chest`` estimates, port A
     - 64 x 64
     - ``u_chest.estimate`` and its upper bits
   * - dsp
     - 5, 6
     - ``u_xfifo.u_ram_low``, ``u_ram_high``, port A
     - 512 x 32
     - new registers in ``u_xfifo``
   * - fec
     - 0, 1
     - ``u_xfifo.u_ram_low``, ``u_ram_high``, port B
     - 512 x 32
     - ``u_xfifo.out_word``
   * - fec
     - 2
     - ``u_fec_front.u_staging``, port A
     - 512 x 64
     - ``u_combine.stage_q``
   * - fec
     - 3
     - ``u_viterbi`` decisions, port A
     - 256 x 64
     - ``u_traceback.held_word``

A controller drives one set of BIST signals to every macro of its domain: BIST_EN, MEN (one net for
each macro depth, high only for addresses below that depth), WEN, REN, the address, and the data and
mask words. Every data word that the test writes or expects is one value on the even bits and one on
the odd bits, so the data and mask words are two nets each, and the expected word is two bits. The
capture and compare signals are split by depth in the same way, so that a 64-word or 256-word macro
is neither captured nor compared above its depth.

Read data arrives too late for a compare in the cycle after the access (the 512-word macros leave
about 1.1 ns of the period, Memories above), so each port's read data is taken by the registers
that take it in functional use. Their clock gate also opens on the controller's capture signal, and
each such gate holds the read data register alone (the traceback's read word gets a gate of its own
for this), so no flag or state register loads during the test. Port A of the FIFO macros and the
estimator's upper 24 bits have no such register, so they get new ones (88 flops). The read data
registers and the compares have no reset, so that the crossing reset that a reset of the other
domain sends into the FIFO leaves a running test alone. A compare beside those registers
(``mbist_compare``) reduces each port's word to one fail bit in the next cycle, and the controller
registers it:

=====  =============================================================================
edge   event
=====  =============================================================================
E0     the controller's registers issue a read (address, REN, MEN)
E1     the macro takes the read
E2     the read data registers take the word (capture signal registered at E1)
E3     the controller takes the fail bits of the compare (expected bits registered at E2)
=====  =============================================================================

The controller keeps the address and element of each read for two edges, so that it can record the
read that failed. A fail bit is the OR of the port's mismatches, each group of bits compared with its
expected value as "all ones" or "any one", which takes about half the gates of a bitwise compare.

Algorithm
---------

The test is March C- on a solid and on a checkerboard background, with an element that checks the
write mask between them. Addresses run from 0 to 511 in every element for all macros at once; a
macro of 64 or 256 words takes only the operations below its depth, so each sees the elements in
order over its own words. Each operation takes one cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 14 46 30

   * - element
     - order
     - operations
     - background
   * - 0
     - up
     - w0
     - solid, 0 = all zeros
   * - 1
     - up
     - r0, w1
     - solid
   * - 2
     - up
     - r1, w0
     - solid
   * - 3
     - down
     - r0, w1
     - solid
   * - 4
     - down
     - r1, w0
     - solid
   * - 5
     - up
     - r0
     - solid
   * - 6
     - up
     - w1 under mask P, rP, w~P under mask ~P, r1
     - P = even bits (0x5555...)
   * - 7 to 12
     - as 0 to 5
     - as 0 to 5
     - checkerboard, 0 = C(a)

C(a) has bit i set where i + a is even, so even addresses hold 0x5555... and odd ones 0xAAAA....
"1" is the complement of "0" in each background. The checkerboard is logical, because the
datasheet gives no bit or row scrambling.

Element 6 starts from all zeros. Its first write sets exactly the even bits and its second sets the
odd bits while the even bits, already 1, are written with 0 under a masked bit. Each bit is thus
written once through an open mask and once under a closed one with data that differs from its
content, so the read fails when a masked bit is written or an open bit is not.

Per address the elements take 10 + 4 + 10 = 24 operations, so the test runs 24 x 512 = 12,288
operation cycles. With two cycles of BIST_EN before the first operation, two after the last read to
take its fail bits, and two with BIST_EN low before the end, a test takes 12,294 cycles from the
cycle it leaves its wait to DONE: 103.2 us at 119.07 MHz and 106.9 us at 115 MHz.

Faults detected
---------------

At the macro's pins and inside the array, for every word and bit of every port:

- stuck-at faults of a cell, its read path and its write path (elements 1 to 5);
- transition faults in both directions (elements 1 to 4);
- address-decoder faults: an address that reaches no word, a word reached by no address, an address
  that reaches two words and a word reached by two addresses (the up and down elements);
- coupling faults between words, inversion, idempotent and state, between any two words and so
  between neighbouring ones, as March C- detects them;
- coupling and stuck faults between neighbouring bits of one word that only an alternating pattern
  shows (the checkerboard elements);
- write-mask faults: a bit written while its mask bit is 0, or not written while it is 1 (element 6).

Not tested: data retention (no pause is taken), faults that need two operations on one port in one
cycle, the functional inputs and the macro's internal BIST multiplexer (the test drives the BIST
pins), and for the two-port macros every fault that needs both ports at once.

Two-port macros. Port A is tested by the DSP controller and port B by the FEC controller, each with
the whole algorithm, reads and writes. The two tests never overlap (FIFO lock below). A fault that
appears only when both ports access the array in one cycle, such as a read of one port disturbed by
a write of the other to the same column or word, is therefore not tested. Functional use writes only
on A and reads only on B, so the test also rejects a part whose port A reads or port B writes fail,
which functional use would not notice.

Sequencing
----------

A start is a command over the ring (interface document, Memory self-test). Each controller is in one
of these states:

=========  ====================================================================================
state      what it does
=========  ====================================================================================
IDLE       waits for a start. BIST_EN is low.
WAIT       after an accepted start. Holds the domain's functional work (below) and waits until
           its memories are quiet and it holds the FIFO lock.
ENTER      BIST_EN high for two cycles, no operation
RUN        the 12,288 operations
FLUSH      two cycles for the last fail bits, BIST_EN high
LEAVE      BIST_EN low for two cycles, then DONE and IDLE
=========  ====================================================================================

A start is refused when the domain's enable bit (CTRL.DSP_ENABLE or CTRL.FEC_ENABLE) is set, when
the domain's own test is not IDLE, or, for the FEC, when a decode runs or waits in the queue. A
refused start only sets REFUSED.

Holding functional work. From WAIT to the end of LEAVE:

- DSP: the sample port is closed, as when CTRL.DSP_ENABLE is clear, so every sample is ignored and
  the next accepted sample after the test is stream sample 0. The chain is quiet once no sample is in
  the derotator, no symbol buffer is full, being transformed or read, no buffer access is in flight,
  the estimator is idle, no soft-bit word is on its way into the FIFO and the FIFO is empty as seen
  from its write side, which means that the read side has taken every word. WAIT ends once the chain
  is quiet and no FIFO grant stands. A symbol that was being written into a buffer when the port
  closed is abandoned, as on any disable.
- FEC: no decode starts. Commands and automatic pairs are queued as usual and start after the test.
  From ENTER on, the FIFO's read side issues no read. WAIT ends once the FIFO is empty as seen from
  its read side, with no read in flight and its output register empty.

FIFO lock. Both controllers test the FIFO macros, so the tests take turns. The lock (``mbist_lock``)
is held in clk_dsp and works as a four-phase handshake. A FEC test in WAIT to LEAVE wants the lock,
and its request flop rises only once the synchronized grant of the last request has been seen low,
so a grant seen high always answers the request that stands. The request crosses through a two-flop
synchronizer, and the DSP side answers with a grant flop, which crosses back through another. The
DSP side grants only while its own test is IDLE, DSP_ENABLE is clear and its chain is quiet, keeps
the grant until the request falls, and closes the sample port while it stands. A DSP test leaves
WAIT only while no grant stands, and a FEC test leaves WAIT only once it sees the grant with its
request standing. So port A is never accessed, by functional writes or by its BIST pins, while a FEC
test runs, and port B is accessed by no FEC test while a DSP test runs. When both domains are
started, the order is free and both tests run in full, one after the other. The lock's flops are
not behind the controllers' gates, since the grant must move while the DSP test is IDLE.

A FEC test waits without a limit while DSP_ENABLE is set, rst_dsp_n is held or clk_dsp stops, and it
holds every decode start meanwhile. The test program clears both enables first, and WAITING shows the
wait. The wait ends when the DSP side grants the lock, or by rst_fec_n with both clocks running, since
the FIFO's flush takes edges of both.

After the test. The memories hold the checkerboard background of element 12. The FIFO was empty and
its pointers are untouched. No counter, flag, slot or mark changes. At the DSP test's end the
estimator forgets its reference estimates, as after rst_dsp_n, so that the next symbol loads its
references as they are. Staging and traceback words are written before they are read in every
decode, so the FEC needs nothing. Firmware then sets CTRL again and the block runs as before.

Clocks, gating, scan and reset
------------------------------

Every macro clock pin is on its domain's root clock tree with no clock gate, because the macros gate
themselves with MEN. The wrapper connects each BIST clock pin to the net of the same port's clock pin,
so the test runs on the functional clock at full rate and no clock changes when BIST_EN rises. The
trees gain 11 sinks, 7 in clk_dsp and 4 in clk_fec, which the clock-tree check counts.

The controllers' registers sit behind one clock gate each that opens on a start command and while the
test is not IDLE, and the new read data registers open only for the test's reads, so the gated share
of each unit stays above 70%. The lock's three flops and its synchronizers are not gated. The
controllers' flops are scan flops on their own domain's chains. Every BIST enable comes from a flop
cleared by its domain's reset, so it is low and known from reset, which the four-state reset check
shows at the macros' pins. In scan shift BIST_EN takes shifted values and the macros may then
write, which matters no more than the functional MEN during shift.

Timing. No timing exception covers a self-test path inside a domain. In func and capture they are
timed at full rate like every other path. The lock's request and grant are crossings between the two
fast clocks and take the bound of every such crossing (Crossings above). The BIST inputs need 0.38 to 1.05 ns of setup at the slow corner, the data and
mask pins the most. From a controller flop to the farthest macro of its domain is at most about 2.5 mm
Manhattan (clk_dsp from the estimator's region to the buffers' west end and the FIFO pair), which
buffers cross in under 2 ns, against 8.398 - 0.25 - 0.6 - 0.27 - 1.05 = 6.2 ns. Hold at those pins needs
up to 0.63 ns at the slow corner and is repaired like the functional pins. The capture signal joins
the enable of the read data registers' gates, and the compare adds one load to each of those
registers. Port A of the FIFO macros now drives read data registers in clk_dsp. With the macro's
worst delay of 6.86 ns (7.21 ns derated) that path leaves 8.398 - 0.25 - 7.21 = 0.94 ns, the
tightest of the macro read paths, so the 64 new flops must sit under the port A pins, and the path's
slack is reported with the layout.

Size
----

The estimate counts flops at 63.5 um2 (sg13g2_sdfrbpq_1) and other cells at about 9 um2:

==============================================  =======  =======  ============
item                                            flops    cells    area (um2)
==============================================  =======  =======  ============
two controllers with their pipelines and lock   185      700      18,000
eleven compares                                 0        500      4,500
new read data registers (FIFO port A, chest)    88       100      6,500
status snapshots and ring copies (51 bits x 2)  102      150      7,800
link entries and register decode                0        150      1,400
fan-out buffers for the BIST nets               0        300      2,700
total                                           375      1,900    40,900
==============================================  =======  =======  ============

Route-16 has 2,011,006 um2 of cells and SRAMs on a core of 3,858,118 um2 (52.12%). The self-test would
put it at 53.2%, outside the band, so the outline grows. The 2:1 die stays on the 3.36 um grid with
height 3.36 n and width 6.72 n, and each step of n adds about 18,700 um2 of core. The largest die within
the goal of 4,283,000 um2 is n = 435 (2,923.20 x 1,461.60 um, 4,272,530 um2), with a core of about
3,951,600 um2. The budget for the self-test's routed cell area is therefore 43,800 um2 at 52.0% and
63,600 um2 at 52.5% on that die (the snapped core comes to 3,958,040 um2, so these are conservative).
The estimate's 40,900 um2 would give 51.9% at n = 435 and 52.1% at n = 434. Cells grow between
placement and routing by the clock tree and hold repair (route-16 by about 24,000 um2), so the die is
derived from the synthesized area scaled by route-16's growth from synthesis to routing (1.38), as
the n whose routed utilization lands nearest 52%, and derived again from the first routed pass if
that leaves the band.

The square derivative takes the same rule. Its 2,018,000 um2 of square-1 plus the estimate need a core
of about 3,963,000 um2 at 52%, which a side of 614 steps (2,063.04 um, 4,256,134 um2) gives, and 615
steps is the largest square within the goal. Both dies stay within the goal.

Synthesis of the self-test's RTL gave 37,228 cells and 1,819,506.4 um2, of which 608,202 um2 are
standard cells, 33,245 um2 more than release 1.4's. Scaled by 1.38 the cells come to 839,319 um2, and
with the SRAMs the design to 2,050,623 um2. That is 52.07% of the 2:1 core at n = 434 (2,916.48 x
1,458.24 um, 4,252,929 um2, core 3,937,937 um2) and 51.81% at n = 435, so the die is n = 434. On the
square it is 51.94% at 613 steps (2,059.68 um, 4,242,282 um2, core 3,948,361 um2) against 51.76% at
614, so the square has 613 steps. The routed figures are in the release records (route-22: 52.25%,
square-7: 52.18%; release 1.6's route-23: 52.53%, square-11: 52.15%; release 1.7's route-24: 52.27%,
square-12: 52.11%). Route-23 lay 0.03 points over the band. Route-24 on the same die is within it,
with 48,791 routed cells against route-23's 49,811.

Power. During the test every SRAM port of a domain is accessed in every operation cycle, except the
64-word and 256-word macros above their depth. The figure is measured at the typical corner from the
self-test run's activity, with the SRAM accesses counted as for the workload figure, and the IR
margin at that power is derived from sign-off's drop in proportion to power (Power above).

Verification
============

The bit-exact Python model (``model/``) came before the RTL, one file a unit and ``model/bbrx_model.py``
for the chain. Each unit's notes list its own unit testbench and what it covers. The self-checking
top-level testbench was written from this specification and the interface document by another author
than the RTL's. ``design.json`` names its twelve runs (workload, dsp, reset_dsp, reset_fec, reset_ring,
stalls, overflow, ring, failed_writes, mark_clear, mbist, mbist_resets), and the verification notes describe them, with the throughput, the mutants
and what stays uncovered.

Outcomes left open by the plan
------------------------------

The verification notes list points that the plan did not settle. They are settled here.

- Capture pulses. They come on the fourth and fifth PLL edges after scan_en falls, or one edge later
  (Clocks and modes above).
- Samples closer than 8 cycles. The earlier sample is lost, as the interface document says. Whether
  the lost sample counts toward SYM_OFFSET and the symbol position is not specified, so a source that
  breaks the 8-cycle rule must take the symbol timing as lost until the port is opened again.
- Estimates while the DSP is disabled. Clearing CTRL.DSP_ENABLE stops the samples and idles the
  framer, but the estimator keeps its reference estimates in the 64x64 macro. When DSP_ENABLE is set
  again, the first symbol is smoothed against those estimates. A ring reset, which clears CTRL, keeps
  them as well. Only rst_dsp_n and the end of a DSP memory self-test start the estimates afresh.
- Writes of one FIFO word. The order in which the 15 soft bits of one word are written to DRAM is free.

Changes from the plan
=====================

Where the unit notes and the plan differ we follow the notes.

- Traceback blocks. The plan decoded blocks of 64 bits at 3 cycles a bit (438,528 cycles). The decoder
  uses a depth of 64 and blocks of 96, which costs 2.67 cycles a bit and 389,952 cycles a frame.
- Copies in DRAM. The plan counted 1,440 writes a symbol for both copies. A received frame is one copy,
  so a symbol costs 720 writes, and the copies are frames D apart, paired by DIV_DELAY.
- Read-back. The plan counted 91,360 beats a frame. The wrap steps at both ends are read as well, so a
  pair costs 91,440.
- Frame slots. The plan gave no number of DRAM buffers. Frames go to slots that are freed only after
  their last read beat, and a frame that finds no free slot is dropped whole and counted.
- Complete flags. A copy that was not stored whole is read as erasures, so stale DRAM contents never
  enter the decode.
- Failed writes (release 1.3). A copy whose slot had a write response that was not OKAY is read as
  erasures as well, and FAILED_SLOTS shows the marked slots. A frame cut short now waits for its write
  responses before the next frame starts.
- Ring reset. The plan reloaded settings only when a fast domain left reset. A ring reset now restores
  the reset values in both domains before the node accepts a packet.
- Reset assertion. Resets that clear crossing state, the sample port or the ring in a running domain
  assert on a clock edge as well as release, and the ring's link ends stop capturing before their
  toggles are cleared. The AXI and stream slices clear as rst_fec_n falls, as AXI4 asks of ARESETn.
- FFT time. The transform takes 11,342 cycles, not the plan's 11,264, because each stage drains its
  pipeline.
- Cell counts. In synthesis the framer came to 3,019 cells (plan 2,500), the FFT to 9,321 with its four
  macros (plan 6,000) and the estimator to 7,085 with its macro (plan 6,000). The whole block came to
  41,425 cells at its first synthesis, against the plan's 31,000.
- Add-compare-select units. The plan gave 64 units. ``ACS_UNITS`` is 32, which came nearer the planned
  cell count and keeps the decode schedule (Decode schedule above).

.. include:: units/dsp_front.rst

.. include:: units/chest.rst

.. include:: units/fec_front.rst

.. include:: units/viterbi.rst

.. include:: units/ring.rst

.. include:: units/infrastructure.rst
