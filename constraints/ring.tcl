# REGISTER RING
# The ring's flops run on scan_clk in both test modes, behind the ring clock mux.
set ring_clock [expr {$mode eq "func" ? "clk_ring" : "scan_clk"}]
set outside [at_mean_arrival $ring_clock]
set_input_delay {*}$outside -max 14.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$outside -max 14.0 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {ring_out_valid ring_out_data[*]}]
