# gatesyn script: gatesyn tools/synth.tcl OUT_DIR SDC ACS_UNITS THREADS RTL_FILES...
lassign $argv out_dir sdc acs_units threads
set rtl_files [lrange $argv 4 end]
file mkdir $out_dir

set_thread_count $threads

# LIBRARIES
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner slow_1p08V_125C
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
            RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$corner.lib
}
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# CELLS
# Scan flops are swapped in after the floorplan, and delay cells are left to hold repair.
set_dont_use {sg13g2_sdf* sg13g2_dly* sg13g2_dl?q* sg13g2_dll* sg13g2_dlh* sg13g2_lgcp_1 sg13g2_slgcp_1
              sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# REGISTERS
# Registers keep their names and none is joined or dropped for being constant from reset, so that the
# sign-off's register-by-register checks and the scan chains see the RTL's registers.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops

# DESIGN
read_rtl -top bbrx -parameter ACS_UNITS=$acs_units $rtl_files
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist $out_dir/bbrx.v
