# FLOORPLAN
# The die and the macro arrangement come from the outline, chosen by OUTLINE: wide, the block's 2:1
# release outline (the default), or square, its derivative. Each outline's values stand in
# flow/outline_NAME.tcl; every other setting is common to both. A 35 um margin for the power ring.
set outline [expr {[info exists ::env(OUTLINE)] && $::env(OUTLINE) ne "" ? $::env(OUTLINE) : "wide"}]
if {![file exists flow/outline_$outline.tcl]} {
    error "settings: no outline $outline (flow/outline_$outline.tcl)"
}
set core_margin 35.0
set site CoreSite
set max_utilization 52.0

# MACROS
set macro_halo 10.0                 ;# placement keep-out round each SRAM
set macro_gap 20.0                  ;# between macros that meet at edges without pins, and from the east edge
set fft_channel 170.0               ;# between the two rows of symbol buffers
set bank_gap 100.0                  ;# between the two columns of symbol buffers, a way out of the FFT channel
set fifo_channel 120.0              ;# between the two FIFO macros
set viterbi_height 360.0            ;# between the traceback and staging macros
set chest_channel 172.0             ;# estimator macro above the symbol buffers
set macro_orientations {R0 MX}

# PINS
set north_layer Metal2
set west_layer Metal3
set pin_length 2.0
set west_pins {
    ring_out_valid ring_out_data[7] ring_out_data[6] ring_out_data[5] ring_out_data[4]
    ring_out_data[3] ring_out_data[2] ring_out_data[1] ring_out_data[0]
    ring_in_valid ring_in_data[7] ring_in_data[6] ring_in_data[5] ring_in_data[4]
    ring_in_data[3] ring_in_data[2] ring_in_data[1] ring_in_data[0]
    rst_ring_n clk_ring scan_clk test_mode
    clk_dsp rst_dsp_n clk_fec rst_fec_n
    scan_en test_occ_sel
    scan_in[0] scan_out[0] scan_in[1] scan_out[1] scan_in[2] scan_out[2] scan_in[3] scan_out[3]
    scan_in[4] scan_out[4] scan_in[5] scan_out[5] scan_in[6] scan_out[6] scan_in[7] scan_out[7]
    scan_in[8] scan_out[8] scan_in[9] scan_out[9] scan_in[10] scan_out[10] scan_in[11] scan_out[11]
}
set west_pitch 12.0                 ;# top to bottom, centred on the die's mid-height

# POWER
set ring_width 10.0
set ring_spacing 5.0
set ring_offset 4.0
set rail_width 0.44
set strap_width 3.0
set strap_pitch 60.0
set macro_strap_width 2.0
set macro_strap_pitch 20.0

# ROUTING
set signal_layers Metal2-Metal5
set top_signal_layer Metal5
set trunk_layers Metal4-Metal5       ;# clock trunks and every clock net above the leaves

# SCAN
set scan_chains 12
set scan_chain_limit 700
set scan_skip {u_occ_dsp.* u_occ_fec.*}   ;# controller pulse logic runs on the PLL clock while the chains shift

# PLACEMENT
set place_density 0.58
set max_region_density 0.60

# OUTLINE: die size and the outline's own macro arrangement
source flow/outline_$outline.tcl
