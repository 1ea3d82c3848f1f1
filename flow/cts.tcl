set both_corners 1
source flow/common.tcl
read_db $build/2_place.odb
read_sdc constraints/func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal $signal_layers -clock $trunk_layers

# TRUNKS
set controller_inset 12.0           ;# controller cells from the core's west edge
set port_buffer_cell sg13g2_buf_8
set root_buffer_offset 20.0         ;# root buffer east of the controller's output
set trunk_buffer sg13g2_buf_16
set tap_buffer sg13g2_buf_16
# A trunk stage of about 600 um took 0.155 ns at the slow corner, most of it the repeater's own delay, so
# four longer stages reach the taps sooner than five short ones.
set max_repeater_spacing 800.0
set taps_per_domain 8

# On the wide outline clk_dsp's taps take at most 40 pins, so that every leaf tree there needs two
# levels of fanout 8. With the self-test's registers under the FIFO's port A its trunk is 100 um longer,
# and a tap of 158 pins a level deeper took the insertion over release 1.1's. More taps would lengthen
# clk_fec's trunk instead. The square keeps 480 in both domains: its trunks are shorter, and with taps
# of 40 pins one of its branch repeaters drove 13 taps, over the fanout limit of 8.
set tap_sink_limit [dict get {wide {dsp 40 fec 480} square {dsp 480 fec 480}} $outline]
set clock_gate_cell sg13g2_slgcp_1
set balance_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_8}
set tap_trim_cells {sg13g2_buf_8 sg13g2_buf_4}
set balance_tolerance 0.03          ;# ns a tap's latest register may end before the domain's latest
set balance_limit 8                 ;# cells ahead of one tap at most
set gate_balance_tolerance 0.08     ;# ns a gate copy's or a leaf's latest register may end before the domain's
set free_balance_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
source flow/clock_trunk.tcl
detailed_placement

# LEAF TREES
# The leaf trees hang from the taps of both fast trunks, and the ring's tree from its clock mux. scan_clk
# reaches every flop through these same trees, behind the controllers' and the ring's muxes.
set ring_net [[[$block findInst u_ring_clock_mux.u_cell] findITerm X] getNet]
set leaf_nets [concat [lmap net $tap_nets { $net getName }] [$ring_net getName]]
# No tree is delayed to spare hold buffers: on one run the builder held back a clk_fec tap's tree by
# 450 ps for the shift-mode paths from the ring, which took the domain's skew to 0.67 ns. The builder
# looks at no data path either: timing its trees, it put two more levels under a clk_dsp tap and took
# the domain 0.3 ns over release 1.1's insertion, where setup and hold repair follow anyway.
clock_tree_synthesis -clk_nets $leaf_nets -root_buf sg13g2_buf_16 \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_size 8 -sink_clustering_max_diameter 60 -max_skew 0.15 -no_tree_balance -no_timing

# BIST CLOCK PINS
# The tree builder takes a macro's BIST clock pin as a sink of its own and can hang it on another leaf
# than the port's clock pin. Each goes back onto its port's leaf net, so that both see one edge.
set moved_bist_clocks 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach port {A B} {
        set clock_pin [$inst findITerm ${port}_CLK]
        set bist_pin [$inst findITerm ${port}_BIST_CLK]
        if {$clock_pin eq "NULL" || $bist_pin eq "NULL"} continue
        set leaf [$clock_pin getNet]
        if {[$bist_pin getNet] eq $leaf} continue
        $bist_pin disconnect
        $bist_pin connect $leaf
        incr moved_bist_clocks
    }
}
puts "bist clocks: $moved_bist_clocks moved onto their port's leaf net"
source flow/tap_balance.tcl
detailed_placement

# CONSTRAINTS WITH THE TREE
# Port budgets count from the mean clock arrival, which only a built tree gives.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement
report_clock_skew -setup
foreach corner {slow fast} {
    report_clock_latency -corner $corner
}
save_stage 3_cts_tree

# REPAIR
# Hold is padded by 0.1 ns, the margin that the SRAM inputs need at the fast corner.
repair_design
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 0.1
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 3 -digits 3
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3
report_worst_slack -max
report_worst_slack -min
source flow/shift_repair.tcl

detailed_placement
check_placement -verbose
global_connect
save_stage 3_cts
