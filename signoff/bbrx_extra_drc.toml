# The kit's extra DRC rules on the release layout, run on their own with --only drc, since on this die
# they take far longer than the main rules. Everything else is judged by signoff/bbrx.toml.
include = "signoff/bbrx.limits.toml"
name = "bbrx$variant"
design = "design.json"
patience = 8

[vars]
variant = ""                        # -D variant=-square for the square derivative

[files]
synth = "build/bbrx/synth/bbrx.v"
def = "build/bbrx$variant/6_final.def"
gds = "build/bbrx$variant/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[decks]
density = true
extra_rules = true
