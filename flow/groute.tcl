set both_corners 1
source flow/common.tcl
read_db $build/3_cts.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal $signal_layers -clock $trunk_layers

# CAPACITY
# The global router books 5% of every routing layer for the detailed router, as the platform does. Our
# heavier cuts (0.65 on Metal2 and 0.5 on Metal3, then 0.3 and 0.2) each left one to 150 gcell edges over
# their booked capacity, all of them with free tracks, while the detailed router closed every route with
# under a fifth of the tracks in use.
set_global_routing_layer_adjustment Metal2-Metal5 0.05
global_route -congestion_iterations 100 -congestion_report_file $build/4_groute.congestion.rpt -verbose

# REPAIR ON ROUTED WIRES
# Antenna diodes first, then setup and hold on the global routes' parasitics, in one incremental session.
# Setup is repaired to 0.9 ns of margin. The routed wires of the symbol buffers' read data registers,
# which stand at the SRAM pins 600 to 800 um from the butterfly, read up to 0.8 ns worse than their
# global routes, and the last repair after routing only resizes.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_antennas sg13g2_antennanp -ratio_margin 30
repair_design

# Hold is repaired before setup too. Setup repair takes its whole work back when it leaves hold worse,
# and with the self-test's BIST data pins still short of hold it did so at -1.7 ns.
repair_timing -hold -hold_margin 0.1
repair_timing -setup -setup_margin 0.9
repair_timing -hold -hold_margin 0.1
source flow/shift_repair.tcl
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
