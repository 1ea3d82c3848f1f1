source flow/common.tcl
read_db $build/1_floorplan.odb
read_sdc constraints/func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal $signal_layers

# FIRST PLACEMENT
global_placement -skip_io -density $place_density

# SCAN CHAINS
source flow/scan_stitch.tcl
global_connect

# GATE COPIES
# Each copy of a functional gate takes 8 clock pins that lie together, so that the timing-driven
# placement below keeps each copy's registers together and every enable net is buffered for its copies.
set clock_gate_cell sg13g2_slgcp_1
set gate_copy_limit 8
set gate_copy_span 1e6
source flow/gate_copies.tcl
global_connect

# PORT BUFFERS
# Every port that switches meets a buffer before any logic, so that the fabric tile sees one known load
# and one known driver. Clock inputs are left out here; the clock tree stage buffers them at their pins.
buffer_ports -inputs -outputs

# TIMING-DRIVEN PLACEMENT
global_placement -skip_io -incremental -timing_driven -density $place_density

# GATE COPIES AGAIN
# A copy whose pins the placement spread over more than 120 um (width plus height) is split again before
# any repair, and every gate then drives its pins through a buffer of its own.
set gate_copy_span 120.0
set gate_buffer_cell sg13g2_buf_2
source flow/gate_copies.tcl
global_connect

estimate_parasitics -placement
repair_design
source flow/tie_cells.tcl
estimate_parasitics -placement
repair_timing -setup
global_connect

# LEGAL PLACEMENT
detailed_placement
for {set round 0} {$round < 4 && [settle_tie_cells $tie_max_loads $tie_settled]} {incr round} {
    detailed_placement
}

# A tie that a round fixed beside its load may end past its row, and the last round only frees it.
detailed_placement
check_placement -verbose
check_tie_cells $tie_max_loads $tie_max_distance

# SUPPLIES
foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage 2_place
