include = "signoff/bbrx.limits.toml"
design = "design.json"

# OUTLINES
# The block's release is the wide 2:1 outline, judged as bbrx from build/bbrx. Its derivative in a square
# outline is judged as bbrx-square from its own build folder with -D variant=-square (make OUTLINE=square),
# against the same limits, with the same synthesized netlist, constraints and settings.
name = "bbrx$variant"

# The failed_writes run takes about 1,040 s of CPU time on the final netlist against the 20-minute time-out
# of a gate-level run, so two of its seeds ran out of time on a loaded machine. Every time-out is doubled.
patience = 2

[vars]
variant = ""

[files]
synth = "build/bbrx/synth/bbrx.v"
def = "build/bbrx$variant/6_final.def"
gds = "build/bbrx$variant/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# PORTS
# The tester's budget on scan_in holds in every mode. In shift mode every port is timed against
# scan_clk with the functional budgets.
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 14.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 10

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first placement"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["m_axi_bid", "m_axi_rid"]
reason = "the master uses one write ID and one read ID, so AXI4 returns write responses and read beats in order and the response IDs carry nothing it needs"

[[allow]]
what = "unread_input"
names = ["m_axi_rdata[4]", "m_axi_rdata[5]", "m_axi_rdata[6]", "m_axi_rdata[7]",
         "m_axi_rdata[12]", "m_axi_rdata[13]", "m_axi_rdata[14]", "m_axi_rdata[15]",
         "m_axi_rdata[20]", "m_axi_rdata[21]", "m_axi_rdata[22]", "m_axi_rdata[23]",
         "m_axi_rdata[28]", "m_axi_rdata[29]", "m_axi_rdata[30]", "m_axi_rdata[31]",
         "m_axi_rdata[36]", "m_axi_rdata[37]", "m_axi_rdata[38]", "m_axi_rdata[39]",
         "m_axi_rdata[44]", "m_axi_rdata[45]", "m_axi_rdata[46]", "m_axi_rdata[47]",
         "m_axi_rdata[52]", "m_axi_rdata[53]", "m_axi_rdata[54]", "m_axi_rdata[55]",
         "m_axi_rdata[60]", "m_axi_rdata[61]", "m_axi_rdata[62]", "m_axi_rdata[63]"]
reason = "each DRAM byte holds one 4-bit soft bit in its low half, so the high half of every read byte is not used"

# CROSSINGS
# Test modes first: there the reset synchronizers are bypassed and the tester holds every reset.
[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["rst_dsp_n", "rst_fec_n", "rst_ring_n"]
reason = "test mode bypasses the reset synchronizers, and the tester holds the resets inactive through shift and capture"

[[crossing]]
scheme = "static"
modes = ["capture"]
from = ["test_occ_sel"]
reason = "the controller select is set before scan_en falls and held through the capture"

[[crossing]]
scheme = "synchroniser"
from = ["u_xfifo.wptr_gray", "u_xfifo.rptr_gray",
        "u_ring.u_rx_dsp.u_link.rx_enable", "u_ring.u_rx_dsp.u_link.rx_ready", "u_ring.u_rx_dsp.u_link.xfer_ack",
        "u_ring.u_rx_fec.u_link.rx_enable", "u_ring.u_rx_fec.u_link.rx_ready", "u_ring.u_rx_fec.u_link.xfer_ack",
        "u_ring.u_tx_dsp.up", "u_ring.u_tx_dsp.xfer_req", "u_ring.u_tx_fec.up", "u_ring.u_tx_fec.xfer_req",
        "u_mbist_lock.request", "u_mbist_lock.grant"]
reason = "Gray-coded FIFO pointers, the ring's handshake toggles and the self-test's FIFO lock request and grant, each bit through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_dsp_n", "rst_fec_n", "rst_ring_n"]
reason = "each reset asserts asynchronously and is released through the synchronizer of every domain it clears"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_tx_dsp.xfer_data", "u_ring.u_tx_dsp.xfer_index", "u_ring.u_tx_dsp.xfer_cmd",
        "u_ring.u_tx_fec.xfer_data", "u_ring.u_tx_fec.xfer_index", "u_ring.u_tx_fec.xfer_cmd"]
reason = "a setting is held in the ring's transfer register and captured in the fast domain only after the synchronized request toggles"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_rx_dsp.u_status.snapshot", "u_ring.u_rx_dsp.held", "u_ring.u_rx_fec.u_status.snapshot",
        "u_ring.u_rx_fec.held"]
reason = "status is held in its snapshot and captured by the ring only after the synchronized toggle"

# DECKS
# The kit's extra rules are left out, as at a release of a block over 10,000 cells, because on this
# 4.3 mm2 die they alone ran past an hour. The main rules and the density rules run in full on the
# filled GDS.
[decks]
density = true
extra_rules = false
