# Stand-alone synthesis of the channel estimator at the slow corner: gatesyn tools/chest_synth.tcl OUT_DIR
set out_dir [lindex $argv 0]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set_thread_count 4
set_design_rules -same_polarity

read_rtl -top chest rtl/chest.sv rtl/chest_reader.sv rtl/chest_bin_buffer.sv rtl/chest_interp.sv \
  rtl/chest_cmul.sv rtl/chest_smoother.sv rtl/chest_quant.sv rtl/chest_packer.sv \
  rtl/gen/chest_weight_rom.sv rtl/sram_sp_64x64.sv rtl/clock_gate.sv rtl/mbist_compare.sv
read_sdc $out_dir/chest_unit.sdc
synthesize

report_cell_usage > $out_dir/chest_cells.txt
report_estimate -path_count 4 > $out_dir/chest_estimate.txt
report_checks -path_count 6 -group_path_count 6 > $out_dir/chest_paths.txt
write_netlist $out_dir/chest_synth.v
