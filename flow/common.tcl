source flow/settings.tcl
set build $::env(FLOW_BUILD)

# LIBRARIES
# Views as the sign-off reads them: the flow platform's LEFs where it has them, the kit's otherwise.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner slow_1p08V_125C
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
            RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    set lef $platform/lef/$macro.lef
    read_lef [expr {[file exists $lef] ? $lef : "$kit/sg13g2_sram/lef/$macro.lef"}]
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$corner.lib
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
