# Unit synthesis of viterbi at the slow corner: gatesyn tools/viterbi_synth.tcl ACS_UNITS OUT_DIR
set units [lindex $argv 0]
set out [lindex $argv 1]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $out

# 0.9 ns of uncertainty stands for the setup uncertainty plus scan muxes and skew.
set sdc [open $out/viterbi_unit.sdc w]
puts $sdc {create_clock -name clk_fec -period 8.695 [get_ports clk]}
puts $sdc {set_clock_uncertainty 0.9 [get_clocks clk_fec]}
puts $sdc {set_input_delay 2.5 -clock clk_fec [delete_from_list [all_inputs] [get_ports clk]]}
puts $sdc {set_output_delay 2.5 -clock clk_fec [all_outputs]}
close $sdc

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set_thread_count 4
set_design_rules -same_polarity
read_rtl -top viterbi -parameter ACS_UNITS=$units \
  rtl/viterbi.sv rtl/viterbi_acs.sv rtl/viterbi_branch_metric.sv rtl/viterbi_pm_array.sv \
  rtl/viterbi_traceback.sv rtl/viterbi_reorder.sv rtl/sram_sp_256x64.sv rtl/clock_gate.sv rtl/mbist_compare.sv
read_sdc $out/viterbi_unit.sdc
synthesize
report_results
report_checks -path_count 1
write_netlist $out/viterbi_$units.v
