set both_corners 1
source flow/common.tcl
read_db $build/4_groute.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal $signal_layers -clock $trunk_layers

# DETAILED ROUTING
# Signals on Metal2 to Metal5, with Metal1 for the ways into pins. TopMetal1 and TopMetal2 carry only the grid.
detailed_route -bottom_routing_layer Metal1 -top_routing_layer $top_signal_layer \
    -output_drc $build/5_route.drc.rpt -verbose 1

# ANTENNAS
set antennas [check_antennas -report_file $build/5_route.antenna.rpt]
puts "route: $antennas antenna violations"
if {$antennas > 0} {
    repair_antennas sg13g2_antennanp -ratio_margin 10
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer $top_signal_layer \
        -output_drc $build/5_route.drc.rpt -verbose 1
    puts "route: [check_antennas -report_file $build/5_route.antenna.rpt] antenna violations after repair"
}
check_wiring
save_stage 5_route
