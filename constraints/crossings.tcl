# CROSSINGS
# Every path between two asynchronous clocks of this mode ends in a synchronizer, a Gray-coded FIFO pointer
# or a held register that a synchronized toggle qualifies. Each is bounded by the faster period, without clock
# latency, so that pointer bits stay within one cycle of each other, and has no hold check. No false path
# or clock group is used, because either would remove the bound.
foreach {from to} $asynchronous_pairs {
    set bound [expr {min([get_property [get_clocks $from] period], [get_property [get_clocks $to] period])}]
    set_max_delay $bound -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}
