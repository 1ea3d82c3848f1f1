# SCAN PORTS
# The tester drives and strobes the chains on scan_clk.
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 14.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
if {$mode eq "shift"} {
    set_output_delay {*}$outside -max 14.0 [get_ports {scan_out[*]}]
    set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
} else {
    # Outside shift mode every scan mux holds functional data. Nothing from scan_in is sampled, so its
    # paths into the functional clocks are bounded by one scan_clk period like a crossing, and the
    # chain ends, which carry functional data, are bounded like asynchronous outputs.
    set_max_delay 40.0 -ignore_clock_latency -from [get_ports {scan_in[*]}]
    set_false_path -hold -from [get_ports {scan_in[*]}]
    set_max_delay 8.398 -ignore_clock_latency -to [get_ports {scan_out[*]}]
    set_false_path -hold -to [get_ports {scan_out[*]}]
}

# CONTROLLER SELECT
# test_occ_sel is set before scan_en falls and held through the capture, and the controller reads it only
# behind its own scan_en synchronizer, so it is bounded like a crossing and has no hold check. In
# functional mode test_mode holds the selection constant and the bound times nothing, but the port keeps
# it so that every input has a bound in every mode.
set_max_delay 8.398 -ignore_clock_latency -from [get_ports test_occ_sel]
set_false_path -hold -from [get_ports test_occ_sel]

# RESETS
# The reset ports are asynchronous to every clock and enter through their domains' synchronizers. The
# test modes bypass the synchronizers, and the tester then holds the resets inactive through shift and
# capture. The ports' paths are bounded to one clk_dsp period across the die and have no hold check.
set resets [get_ports {rst_dsp_n rst_fec_n rst_ring_n}]
set_max_delay 8.398 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
