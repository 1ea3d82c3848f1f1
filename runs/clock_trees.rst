Clock trees
===========

The synthesis at ACS_UNITS = 32 gave 42,822 cells (6,474 registers). Placed with ideal clocks, the worst
functional paths were the path-metric array at clk_fec and the derotator at clk_dsp::

  clk_fec  +0.476  u_viterbi.u_array.g_half.phase_copy[3] -> u_viterbi.u_array.metric[19][8]
  clk_fec  +0.501  u_fec_front.u_deint.u_slot_address.step[1] -> u_fec_front.u_deint.u_slot_address.address[30]
  clk_dsp  +0.612  u_framer.u_derotator.product[1] -> u_framer.u_derotator.accumulator[31]

The path-metric path spends 2.0 ns in a chain of seven fanout buffers behind ``phase_copy``, which
selects the half of the array in each step, and 5.1 ns in the add-compare-select logic. It meets the
period, so the RTL stays as it is.

Trial with the stock tree
-------------------------

The tree builder's own tree, rooted at the controllers wherever the placer had pulled them (about
660 um in from the west edge), gave 3.12 ns (clk_dsp) and 3.57 ns (clk_fec) of insertion and 0.78 and
0.87 ns of skew at the slow corner, on estimated wires. The port's buffer then drove 660 um of wire to
the controller, and the tree was priced on Metal2 wire.

Designed trunk
--------------

``flow/cts.tcl`` with ``flow/clock_trunk.tcl`` now builds each fast tree in three parts.

- The controller's cells go back beside their clock pin at mid-height on the west edge, and a
  sg13g2_buf_16 root buffer follows the controller's output mux.
- The domain's register and SRAM clock pins are grouped by k-means into taps of at most 480 pins (three
  levels of fanout 8). clk_dsp gets 9 taps and clk_fec 11.
- The taps are joined pairwise, nearest first, at branch points where the wire from the root to every
  tap is equally long (2,885 um for clk_dsp, 3,095 um for clk_fec). Repeaters (sg13g2_buf_16) stand at
  the same distance from the root on every branch, every 577 and 619 um, so each tap sees the same
  stages and the same wire. The trunk nets are routed on Metal4 and Metal5 at double width and spacing,
  and repair leaves them alone.

The tree builder then builds the leaf trees under the 20 taps and the ring's tree under its clock mux,
with fanout 8 at most and a skew bound of 0.15 ns a tree. The trunks hold 36 cells, the leaf trees
1,382. scan_clk reaches every flop through the same trees, behind the controllers' and the ring's muxes.
The constraints are read again once the tree is built, and setup and hold are repaired at both corners
(hold with 0.1 ns of margin, for the SRAM inputs).

Shift-mode hold
---------------

The first route met every functional check but failed hold in shift mode at the fast corner (95
endpoints, worst -0.166 ns). In shift mode scan_clk reaches the ring's flops through the ring's tree,
0.52 ns, and the fast domains' flops through the controllers' trees, 0.93 ns, so the ring's paths into
the settings receivers became short::

  -0.166  u_ring.u_tx_dsp.xfer_cmd -> u_ring.u_rx_dsp.cfg_frame_align_stb  (scan_clk, fast)
  -0.166  u_ring.u_tx_dsp.up -> u_ring.u_rx_dsp.u_link.u_enable_sync.stage1

The functional constraints bound those crossings without a hold check, so functional repair never saw
them. Each repairing stage now ends with hold repair under the shift constraints
(``flow/shift_repair.tcl``).

Results
-------

Figures of ``scripts/check_clock_tree.py`` from the clock port through the controller to every flop and
SRAM clock pin, apart from the controllers' own flops.

.. list-table::
   :header-rows: 1

   * - Tree, parasitics
     - Corner
     - clk_dsp insertion (ns)
     - clk_dsp skew (ns)
     - clk_fec insertion (ns)
     - clk_fec skew (ns)
   * - stock tree, estimated
     - slow
     - 3.122
     - 0.777
     - 3.565
     - 0.867
   * - designed trunk, estimated at the tree stage
     - slow
     - 2.486
     - 0.492
     - 2.529
     - 0.428
   * - designed trunk, routed and extracted (route-1)
     - slow
     - 1.577
     - 0.308
     - 1.598
     - 0.322
   * - designed trunk, routed and extracted (route-1)
     - fast
     - 0.671
     - 0.134
     - 0.676
     - 0.136

The estimate at the tree stage prices the trunk as Metal2 wire, so it reads about 0.9 ns above the
extracted figure. The earliest pins at both corners are the FIFO macros' clock pins in the south-east,
the latest are flops in the middle of each domain. Leaf trees take 0.37 to 0.60 ns, depending on how
many levels their tap needs, and that is most of the remaining skew.

Timing after the tree and repair, on estimated wires: setup +0.68 ns and hold +0.10 ns over both corners
in functional mode, hold +0.05 ns in shift mode. Utilization rose from 51.3% to 52.4%.
