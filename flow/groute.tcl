set both_corners 1
source flow/common.tcl
read_db $build/3_cts.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal $signal_layers -clock $trunk_layers

# CAPACITY
# Metal3 carries much of the pin access, so the global router books it a little lighter than the upper
# layers. Heavier cuts (0.65 on Metal2, 0.5 on Metal3) left about 150 gcell edges over their booked
# capacity, and 0.3 on Metal2 still left one or four, on Metal2 in the routing gap between the symbol
# buffer columns.
set_global_routing_layer_adjustment Metal2 0.15
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4-Metal5 0.1
global_route -congestion_iterations 100 -congestion_report_file $build/4_groute.congestion.rpt -verbose

# REPAIR ON ROUTED WIRES
# Antenna diodes first, then setup and hold on the global routes' parasitics, in one incremental session.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_antennas sg13g2_antennanp -ratio_margin 30
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 0.1
source flow/shift_hold.tcl
detailed_placement
global_route -end_incremental
global_connect
check_placement -verbose

# The incremental update routes only the nets that repair touched. A full route after it gives every
# net its guide with the whole search for a route without overflow.
global_route -congestion_iterations 100 -congestion_report_file $build/4_groute.congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -min
save_stage 4_groute
