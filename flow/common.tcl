source flow/settings.tcl
set build $::env(FLOW_BUILD)

# LIBRARIES
# Views as the sign-off reads them: the flow platform's LEFs where it has them, the kit's otherwise.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
            RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    set lef $platform/lef/$macro.lef
    read_lef [expr {[file exists $lef] ? $lef : "$kit/sg13g2_sram/lef/$macro.lef"}]
}

# Stages from the clock tree on time and repair hold at the fast corner too. A view of one corner is
# written in a session with that corner alone. The SRAMs' fast views are characterized at -55 C.
set corner_libraries {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
if {[info exists both_corners] && $both_corners} {
    set loaded_corners {slow fast}
    define_corners {*}$loaded_corners
} else {
    set loaded_corners [list [expr {[info exists view_corner] ? $view_corner : "slow"}]]
}
foreach name $loaded_corners {
    lassign [dict get $corner_libraries $name] cell_corner sram_corner
    set scope [expr {[llength $loaded_corners] > 1 ? [list -corner $name] : {}}]
    read_liberty {*}$scope $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
    foreach macro $macros {
        read_liberty {*}$scope $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib
    }
}

# Synthesis never uses these, and repair must not either: scan flops come from the scan swap alone.
set_dont_use {sg13g2_sdf* sg13g2_dl?q* sg13g2_dll* sg13g2_dlh* sg13g2_lgcp_1 sg13g2_slgcp_1
              sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

proc save_stage {name} {
    global build
    write_db $build/$name.odb
    write_def $build/$name.def
    write_verilog $build/$name.v
}
