# LAYOUT PICTURE
# OpenROAD draws it from the DEF, since the layout's own database is not readable there.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_lef $platform/lef/$macro.lef
}
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_def $::env(DEF)

# The grid's TopMetal layers are hidden, so that the cells and signal wires show.
set hidden {}
foreach control {Layers/TopMetal1 Layers/TopMetal2 Layers/TopVia1 Layers/TopVia2} {
    lappend hidden -display_option [list $control false]
}
save_image -width 640 {*}$hidden $::env(PICTURE)
