set mode func
set here [file dirname [info script]]
source $here/clocks.tcl

# MODE
# Functional mode: each controller passes its PLL clock and the ring mux selects clk_ring.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source $here/environment.tcl
source /opt/signoff/sdc.tcl
source $here/samples.tcl
source $here/axi.tcl
source $here/stream.tcl
source $here/ring.tcl
source $here/test.tcl

# The settings and status handshakes link the ring to both fast domains, and the soft-bit FIFO's pointers
# link clk_dsp and clk_fec.
set asynchronous_pairs {
    clk_dsp clk_fec
    clk_fec clk_dsp
    clk_ring clk_dsp
    clk_dsp clk_ring
    clk_ring clk_fec
    clk_fec clk_ring
}
source $here/crossings.tcl
