set both_corners 1
source flow/common.tcl
read_db $build/5_route.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal $signal_layers -clock $trunk_layers
# PARASITICS WITH FILL
# The metal fill of the final stage is drawn here too, so that the last repair sees the wires' load with
# fill. It is taken out again before the repair's cells are placed and routed.
source flow/fill_shapes.tcl
add_fill
source flow/extract.tcl
extract_corners $build/5_route
report_worst_slack -max
report_worst_slack -min

# LAST VIOLATIONS
# Repair on the extracted parasitics, in one incremental session of the global router. Only the cells
# that the repair adds or resizes are legalized, and only the nets that reach them are routed again.
proc cell_masters {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}
set before [cell_masters]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.45
repair_timing -hold -hold_margin 0.05
source flow/shift_repair.tcl
# Hold buffers can land at the driver's end of a long wire into an SRAM pin, and a small one there
# leaves the pin's slew over its limit (square-8: A_DIN[17] of symbol buffer 1, 0.635 ns against
# 0.595 ns at slow in this stage's own extraction). Slew, capacitance and fanout are repaired once more
# after the hold repairs, and what is left over is written to the log.
repair_design
report_check_types -max_slew -max_capacitance -max_fanout -violators
remove_fill

set block [ord::get_db_block]
set changed {}
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    } else {
        lappend changed $inst
    }
}
puts "eco: [llength $changed] cells added or resized"
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }

# TIE CELLS
# A load that repair resized can be legalized beyond its tie's reach. Each load farther than the
# placement's bound from its tie gets a tie of its own beside it, since the centre of a tie's loads can
# lie in a macro's halo. The new ties are legalized with every other cell held.
source flow/tie_check.tcl
set dbu [$block getDefUnits]
set tie_settled [expr {$tie_max_distance - 6.0}]
set new_ties {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_tie* [$master getName]]} continue
    set output [lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
    set net [$output getNet]
    lassign [$output getAvgXY] found tie_x tie_y
    set far {}
    set longest 0.0
    foreach iterm [$net getITerms] {
        if {$iterm eq $output} continue
        lassign [$iterm getAvgXY] found x y
        set distance [expr {double(abs($x - $tie_x) + abs($y - $tie_y)) / $dbu}]
        set longest [expr {max($longest, $distance)}]
        if {$distance > $tie_settled} { lappend far [list $iterm $x $y] }
    }
    if {$longest <= $tie_max_distance} continue
    foreach load $far {
        lassign $load iterm x y
        set name [format "%s_near_%d" [$inst getName] [llength $new_ties]]
        set tie [odb::dbInst_create $block $master $name]
        $tie setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $tie setPlacementStatus PLACED
        set tie_net [odb::dbNet_create $block ${name}_out]
        foreach pin [$tie getITerms] {
            if {[$pin isOutputSignal]} { $pin connect $tie_net }
        }
        $net setDoNotTouch 0
        $iterm disconnect
        $net setDoNotTouch 1
        $iterm connect $tie_net
        $tie setDoNotTouch 1
        $tie_net setDoNotTouch 1
        lappend new_ties $tie
    }
    lappend changed $inst
}
if {[llength $new_ties]} {
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_ties} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    set changed [concat $changed $new_ties]
}
global_connect
puts "eco: [llength $new_ties] tie cells added beside far loads"

set touched {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental
if {[llength $changed]} {
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer $top_signal_layer \
        -output_drc $build/6_final.drc.rpt -verbose 1
    set antennas [check_antennas -report_file $build/6_final.antenna.rpt]
    if {$antennas > 0} {
        repair_antennas sg13g2_antennanp -ratio_margin 10
        detailed_route -bottom_routing_layer Metal1 -top_routing_layer $top_signal_layer \
            -output_drc $build/6_final.drc.rpt -verbose 1
    }
}

# FILL
# Plain fill cells only: the kit's decap cells break Metal1 spacing (M1.b).
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
foreach net {VDD VSS} {
    check_power_grid -net $net
}
detailed_route -check_only -bottom_routing_layer Metal1 -top_routing_layer $top_signal_layer
puts "eco: [check_antennas -report_file $build/6_final.antenna.rpt] antenna violations"
check_wiring
check_tie_cells $tie_max_loads $tie_max_distance
save_stage 6_final
