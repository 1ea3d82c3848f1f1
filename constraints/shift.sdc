set mode shift
set here [file dirname [info script]]
source $here/clocks.tcl

# MODE
# Shift mode: both controllers and the ring mux pass scan_clk to every functional flop. The PLL clocks
# still reach the controllers' own pulse logic, which stays off the chains.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source $here/environment.tcl
source /opt/signoff/sdc.tcl
source $here/samples.tcl
source $here/axi.tcl
source $here/stream.tcl
source $here/ring.tcl
source $here/test.tcl

# Only the controllers' pulse logic runs on the PLL clocks here, and it meets the chains' logic at no register.
set asynchronous_pairs {}
source $here/crossings.tcl
