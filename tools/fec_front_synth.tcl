# Stand-alone synthesis of fec_front at the slow corner: gatesyn tools/fec_front_synth.tcl OUT_DIR
set out_dir [lindex $argv 0]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set_thread_count 4
set_dont_use {sg13g2_sdf* sg13g2_dly* sg13g2_dl?q* sg13g2_dll* sg13g2_dlh* sg13g2_lgcp_1 sg13g2_slgcp_1
              sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top fec_front rtl/fec_front.sv rtl/deint.sv rtl/frame_slots.sv rtl/axi_master.sv rtl/combine.sv \
  rtl/slot_address.sv rtl/gen/deint_tables.sv rtl/sram_sp_512x64.sv rtl/clock_gate.sv rtl/mbist_compare.sv
read_sdc $out_dir/fec_unit.sdc
synthesize

report_cell_usage > $out_dir/fec_front_cells.txt
report_estimate -path_count 4 > $out_dir/fec_front_estimate.txt
report_checks -path_count 6 -group_path_count 6 > $out_dir/fec_front_paths.txt
write_netlist $out_dir/fec_front_synth.v
