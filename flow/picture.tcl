# LAYOUT PICTURE
# OpenROAD draws it from the DEF, since the layout's own database is not readable there. Labels need the
# GUI, so this runs under openroad -gui on an offscreen display and exits at the end.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_lef $platform/lef/$macro.lef
}
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_def $::env(DEF)

# MACRO LABELS
# Each SRAM is labelled by its role, found as the floorplan finds it: by master, and the symbol buffers as
# the unit that holds four 512x64 macros.
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set by_master {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict lappend by_master [[$inst getMaster] getName] $inst
    }
}
set owners {}
foreach inst [dict get $by_master RM_IHPSG13_1P_512x64_c2_bm_bist] {
    dict lappend owners [lindex [split [$inst getName] .] 0] $inst
}
set roles {}
dict for {owner insts} $owners {
    set role [expr {[llength $insts] == 4 ? "symbol buffer" : "staging"}]
    foreach inst $insts { lappend roles $inst $role }
}
foreach inst [dict get $by_master RM_IHPSG13_2P_512x32_c2_bm_bist] { lappend roles $inst "soft-bit FIFO" }
foreach inst [dict get $by_master RM_IHPSG13_1P_256x64_c2_bm_bist] { lappend roles $inst "traceback" }
foreach inst [dict get $by_master RM_IHPSG13_1P_64x64_c2_bm_bist] { lappend roles $inst "estimator" }
foreach {inst role} $roles {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    add_label -position [list $x $y] -anchor center -color white -size 14 $role
}

# The grid's TopMetal layers and the instance names are hidden, so that the cells, wires and labels show.
set hidden {}
foreach control {Layers/TopMetal1 Layers/TopMetal2 Layers/TopVia1 Layers/TopVia2 Misc/Instances/Names} {
    lappend hidden -display_option [list $control false]
}
set die [$block getDieArea]
set margin 20.0
set area [list [expr {[$die xMin] / $dbu - $margin}] [expr {[$die yMin] / $dbu - $margin}] \
               [expr {[$die xMax] / $dbu + $margin}] [expr {[$die yMax] / $dbu + $margin}]]
save_image -area $area -width 640 {*}$hidden $::env(PICTURE)
exit
