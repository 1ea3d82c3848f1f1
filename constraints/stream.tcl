# DECODED STREAM
set stream_clock [expr {$mode eq "shift" ? "scan_clk" : "clk_fec"}]
set outside [at_mean_arrival $stream_clock]
set_input_delay {*}$outside -max 4.0 [get_ports dec_ready]
set_input_delay {*}$outside -min 0.0 [get_ports dec_ready]
set_output_delay {*}$outside -max 4.0 [get_ports {dec_valid dec_data[*] dec_last}]
set_output_delay {*}$outside -min 0.0 [get_ports {dec_valid dec_data[*] dec_last}]
