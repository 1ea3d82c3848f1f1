# NORTH PINS
# The fabric tile's order, spread evenly over the whole north edge.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($dbu)}]
set north_pins [lmap line [split [string trim [read [open flow/pin_order.txt]]] \n] {
    if {[string match #* $line]} continue
    set line
}]
set north_pitch [expr {($die_width - 2 * $core_margin) / [llength $north_pins]}]
foreach pin $north_pins index [lsearch -all $north_pins *] {
    set x [expr {$core_margin + ($index + 0.5) * $north_pitch}]
    place_pin -pin_name $pin -layer $north_layer -location [list $x $die_top] -pin_size [list 0.4 $pin_length] -force_to_die_boundary
}

# WEST PINS
# Clocks and resets near mid-height, the ring above them and the test pins below.
set west_top [expr {$die_height / 2 + ([llength $west_pins] - 1) * $west_pitch / 2}]
foreach pin $west_pins index [lsearch -all $west_pins *] {
    place_pin -pin_name $pin -layer $west_layer -location [list 0 [expr {$west_top - $index * $west_pitch}]] -pin_size [list $pin_length 0.4] -force_to_die_boundary
}

set unplaced [lmap bterm [$block getBTerms] { if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { $bterm getName } else continue }]
if {[llength $unplaced]} {
    error "pins: ports without a place: $unplaced"
}
