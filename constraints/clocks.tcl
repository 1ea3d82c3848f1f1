# CLOCKS
create_clock -name clk_dsp -period 8.398 [get_ports clk_dsp]
create_clock -name clk_fec -period 8.695 [get_ports clk_fec]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

set_clock_uncertainty -setup 0.25 [get_clocks clk_dsp]
set_clock_uncertainty -setup 0.30 [get_clocks clk_fec]
set_clock_uncertainty -setup 1.0 [get_clocks {clk_ring scan_clk}]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DESIGN RULES
set_max_fanout 8 [current_design]
