include = "signoff/bbrx.limits.toml"
design = "design.json"

[files]
synth = "build/bbrx/synth/bbrx.v"
def = "build/bbrx/final.def"
gds = "build/bbrx/final.gds"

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
