# SAMPLES
set samples_clock [expr {$mode eq "shift" ? "scan_clk" : "clk_dsp"}]
set samples [get_ports {smp_valid smp_i[*] smp_q[*]}]
set outside [at_mean_arrival $samples_clock]
set_input_delay {*}$outside -max 3.8 $samples
set_input_delay {*}$outside -min 0.0 $samples
