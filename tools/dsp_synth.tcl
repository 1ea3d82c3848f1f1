# Stand-alone synthesis of the framer or the FFT at the slow corner: gatesyn tools/dsp_synth.tcl TOP OUT_DIR
set top [lindex $argv 0]
set out_dir [lindex $argv 1]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set_thread_count 4
set_design_rules -same_polarity

if {$top eq "fft"} {
  read_rtl -top fft rtl/clock_gate.sv rtl/fft.sv rtl/fft_engine.sv rtl/fft_address.sv rtl/fft_twiddle.sv rtl/fft_butterfly.sv \
    rtl/gen/fft_twiddle_rom.sv rtl/sram_sp_512x64.sv rtl/mbist_compare.sv
} else {
  read_rtl -top framer rtl/framer.sv rtl/framer_nco.sv rtl/framer_derotator.sv rtl/gen/framer_sine_rom.sv rtl/clock_gate.sv
}
read_sdc $out_dir/dsp_unit.sdc
synthesize

report_cell_usage > $out_dir/${top}_cells.txt
report_estimate -path_count 4 > $out_dir/${top}_estimate.txt
report_checks -path_count 6 -group_path_count 6 > $out_dir/${top}_paths.txt
write_netlist $out_dir/${top}_synth.v
