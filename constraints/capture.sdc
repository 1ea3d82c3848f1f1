set mode capture
set here [file dirname [info script]]
source $here/clocks.tcl

# MODE
# Capture mode: the controller that test_occ_sel picks passes two PLL pulses at full rate and the other none.
# Both fast domains are timed at full rate, and the ring mux passes scan_clk.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source $here/environment.tcl
source /opt/signoff/sdc.tcl
source $here/samples.tcl
source $here/axi.tcl
source $here/stream.tcl
source $here/ring.tcl
source $here/test.tcl

# No capture pulses both fast domains, so no path between clk_dsp and clk_fec is timed at speed here. Those
# paths are the functional crossings, and they keep the functional mode's bound. The ring, now on scan_clk,
# meets both fast domains through its own handshakes.
set asynchronous_pairs {
    clk_dsp clk_fec
    clk_fec clk_dsp
    scan_clk clk_dsp
    clk_dsp scan_clk
    scan_clk clk_fec
    clk_fec scan_clk
}
source $here/crossings.tcl
