# CLOCK TRUNKS
# Each fast clock's controller sits beside its clock pin on the west edge. A root buffer after the
# controller drives a trunk of strong repeaters on Metal4 and Metal5 to a few taps, one for each cluster
# of registers and SRAM clock pins. The trunk branches where the wire from the root to every tap comes out
# equally long, and repeaters stand at the same distances from the root on every branch, so that every tap
# sees the same number of stages and the same wire. The leaf trees under the taps are built afterwards.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc pin_point {bterm} {
    global dbu
    set box [[lindex [$bterm getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc sink_point {iterm} {
    global dbu
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

proc place_at {inst point} {
    global dbu
    lassign $point x y
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
}

# A buffer's output net takes its name with _out, since a netlist cannot give a cell and a wire one name.
proc new_buffer {name master point} {
    global block db
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    place_at $inst $point
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    return $inst
}

# CONTROLLERS BESIDE THEIR PINS
# The placer pulls a controller toward its thousands of sinks; it goes back beside its clock pin, where
# the plan puts it, and the legalizer finds its cells a place there. A fast clock's pin feeds the
# controller's flops, gate and mux through one buffer, so that the port meets a buffer and nothing else.
foreach {prefix pin} {u_occ_dsp clk_dsp u_occ_fec clk_fec u_ring_clock_mux clk_ring} {
    lassign [pin_point [$block findBTerm $pin]] pin_x pin_y
    set place [list [expr {$core_left + $controller_inset}] $pin_y]
    foreach inst [$block getInsts] {
        if {[string match $prefix.* [$inst getName]]} {
            place_at $inst $place
        }
    }
    if {$pin in {clk_dsp clk_fec}} {
        set port_buffer [insert_buffer -net $pin -buffer_cell $port_buffer_cell -buffer_name ${pin}_port \
            -net_name ${pin}_port -location $place]
        set_dont_touch $port_buffer
    }
}

# scan_clk feeds the three clock muxes, which stand beside the clock pins, through one buffer of its own.
lassign [pin_point [$block findBTerm scan_clk]] pin_x pin_y
set port_buffer [insert_buffer -net scan_clk -buffer_cell $port_buffer_cell -buffer_name scan_clk_port \
    -net_name scan_clk_port -location [list [expr {$core_left + $controller_inset}] $pin_y]]
set_dont_touch $port_buffer

# CLUSTERS
# Farthest-point seeds and a few rounds of k-means by Manhattan distance. A cluster over the size that
# three levels of fanout 8 serve is cut in two across its longer side.
proc clusters {points count rounds limit root} {
    set seeds [list [lindex [lsort -real -decreasing -index 0 [lmap p $points { list [distance $p $root] $p }]] 0 1]]
    while {[llength $seeds] < $count} {
        set far [lindex [lsort -real -decreasing -index 0 [lmap p $points {
            list [tcl::mathfunc::min {*}[lmap s $seeds { distance $p $s }]] $p
        }]] 0 1]
        lappend seeds $far
    }
    for {set round 0} {$round < $rounds} {incr round} {
        set members [lrepeat [llength $seeds] {}]
        foreach p $points index [lsearch -all $points *] {
            set best 0
            set best_distance 1e12
            foreach s $seeds k [lsearch -all $seeds *] {
                set d [distance $p $s]
                if {$d < $best_distance} { set best_distance $d; set best $k }
            }
            lset members $best [concat [lindex $members $best] $index]
        }
        set seeds [lmap group $members {
            if {![llength $group]} continue
            set sx 0.0; set sy 0.0
            foreach index $group { lassign [lindex $points $index] x y; set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}] }
            list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
        }]
    }
    set members [lmap group $members { if {[llength $group]} { set group } else continue }]
    set result {}
    while {[llength $members]} {
        set group [lindex $members 0]
        set members [lrange $members 1 end]
        if {[llength $group] <= $limit} {
            lappend result $group
            continue
        }
        set xs [lmap index $group { lindex $points $index 0 }]
        set ys [lmap index $group { lindex $points $index 1 }]
        set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
        set sorted [lsort -real -index 0 [lmap index $group { list [lindex $points $index $axis] $index }]]
        set half [expr {[llength $sorted] / 2}]
        lappend members [lmap pair [lrange $sorted 0 [expr {$half - 1}]] { lindex $pair 1 }]
        lappend members [lmap pair [lrange $sorted $half end] { lindex $pair 1 }]
    }
    return $result
}

# MERGING
# Taps are joined pairwise, first the pair whose joined branch needs the least wire down to its taps. The
# branch point lies on an L-shaped path between the two, where the wire down to every tap below it is
# equally long. Where no such point exists the shorter side stays short, and the difference is printed.
# Joining the nearest pair first instead made the clk_dsp trunk a fifth longer than its farthest tap.
proc l_path {from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    list $from [list $x1 $y0] $to
}

proc along {path length} {
    set walked 0.0
    set result [list [lindex $path 0]]
    foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
        set step [distance $a $b]
        if {$walked + $step >= $length} {
            set t [expr {$step > 0 ? ($length - $walked) / $step : 0.0}]
            set point [list [expr {[lindex $a 0] + $t * ([lindex $b 0] - [lindex $a 0])}] [expr {[lindex $a 1] + $t * ([lindex $b 1] - [lindex $a 1])}]]
            lappend result $point
            return [list $point $result]
        }
        set walked [expr {$walked + $step}]
        lappend result $b
    }
    return [list [lindex $path end] $result]
}

proc merge_taps {taps} {
    # A node: point, wire length below it, and children as {path node} pairs.
    set nodes [lmap tap $taps { dict create point [dict get $tap point] below 0.0 children {} tap $tap }]
    while {[llength $nodes] > 1} {
        set best {}
        set best_cost 1e12
        foreach a $nodes i [lsearch -all $nodes *] {
            foreach b [lrange $nodes [expr {$i + 1}] end] j [lrange [lsearch -all $nodes *] [expr {$i + 1}] end] {
                set span [distance [dict get $a point] [dict get $b point]]
                set cost [expr {max([dict get $a below], [dict get $b below], ($span + [dict get $a below] + [dict get $b below]) / 2.0)}]
                if {$cost < $best_cost} { set best_cost $cost; set best [list $i $j] }
            }
        }
        lassign $best i j
        set a [lindex $nodes $i]
        set b [lindex $nodes $j]
        set path [l_path [dict get $a point] [dict get $b point]]
        set span [distance [dict get $a point] [dict get $b point]]
        set reach [expr {($span + [dict get $b below] - [dict get $a below]) / 2.0}]
        if {$reach < 0.0 || $reach > $span} {
            puts [format "clock trunk: branches differ by %.0f um" [expr {$reach < 0 ? -$reach : $reach - $span}]]
            set reach [expr {min(max($reach, 0.0), $span)}]
        }
        lassign [along $path $reach] point to_a
        set to_b [lreverse [lindex [along [lreverse $path] [expr {$span - $reach}]] 1]]
        set node [dict create point $point below [expr {max([dict get $a below] + $reach, [dict get $b below] + $span - $reach)}] \
            children [list [list [lreverse $to_a] $a] [list $to_b $b]]]
        set nodes [lreplace $nodes $j $j]
        set nodes [lreplace $nodes $i $i $node]
    }
    lindex $nodes 0
}

# REPEATERS
# Walking down from the root, a repeater is dropped at each multiple of the spacing. Every net of the
# trunk so ends at repeaters or taps, and branches only where the trunk does.
proc walk {domain node path covered driver} {
    global repeater_spacing trunk_buffer tap_buffer trunk_nets trunk_insts tap_nets
    foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
        set step [distance $a $b]
        set next [expr {(floor($covered / $repeater_spacing) + 1) * $repeater_spacing}]
        while {$next < $covered + $step - 1e-6} {
            set t [expr {($next - $covered) / $step}]
            set point [list [expr {[lindex $a 0] + $t * ([lindex $b 0] - [lindex $a 0])}] [expr {[lindex $a 1] + $t * ([lindex $b 1] - [lindex $a 1])}]]
            set inst [new_buffer "clock_trunk_${domain}_[llength $trunk_insts]" $trunk_buffer $point]
            [$inst findITerm A] connect $driver
            set driver [[$inst findITerm X] getNet]
            lappend trunk_insts $inst
            lappend trunk_nets $driver
            set next [expr {$next + $repeater_spacing}]
        }
        set covered [expr {$covered + $step}]
    }
    if {[dict exists $node tap]} {
        set tap [dict get $node tap]
        set inst [new_buffer "clock_tap_${domain}_[llength $tap_nets]" $tap_buffer [dict get $node point]]
        [$inst findITerm A] connect $driver
        set net [[$inst findITerm X] getNet]
        foreach iterm [dict get $tap sinks] {
            $iterm disconnect
            $iterm connect $net
        }
        lappend trunk_insts $inst
        lappend tap_nets $net
        puts [format "clock trunk: %s tap %-22s %4d sinks at (%6.0f, %6.0f), %5.0f um from the root" \
            $domain [$net getName] [llength [dict get $tap sinks]] {*}[dict get $node point] $covered]
        return
    }
    foreach child [dict get $node children] {
        lassign $child child_path child_node
        walk $domain $child_node $child_path $covered $driver
    }
}

set trunk_nets {}
set trunk_insts {}
set tap_nets {}
foreach {domain prefix} {dsp u_occ_dsp fec u_occ_fec} {
    set controller [$block findInst $prefix.u_mode_mux.u_cell]
    set root_net [[$controller findITerm X] getNet]
    set sinks [lmap iterm [$root_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    set points [lmap iterm $sinks { sink_point $iterm }]
    set root [sink_point [$controller findITerm X]]
    set root [list [expr {[lindex $root 0] + $root_buffer_offset}] [lindex $root 1]]

    set groups [clusters $points $taps_per_domain 12 [dict get $tap_sink_limit $domain] $root]
    set taps {}
    foreach group $groups {
        set sx 0.0; set sy 0.0
        foreach index $group { lassign [lindex $points $index] x y; set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}] }
        lappend taps [dict create point [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]] \
            sinks [lmap index $group { lindex $sinks $index }]]
    }
    set top [merge_taps $taps]

    # The repeater spacing is evened out so that the last stage before the taps is as long as the others.
    set length [expr {[distance $root [dict get $top point]] + [dict get $top below]}]
    set repeater_spacing [expr {$length / ceil($length / $max_repeater_spacing)}]
    puts [format "clock trunk: %s %d sinks, %d taps, %.0f um from the root to every tap, repeaters every %.0f um" \
        $domain [llength $sinks] [llength $taps] $length $repeater_spacing]

    set root_buffer [new_buffer "clock_root_$domain" $trunk_buffer $root]
    [$root_buffer findITerm A] connect $root_net
    lappend trunk_insts $root_buffer
    set start [[$root_buffer findITerm X] getNet]
    lappend trunk_nets $start
    walk $domain $top [l_path $root [dict get $top point]] 0.0 $start
}

# FANOUT
# Liberty allows a fanout of 8. A repeater above a branch point can reach more taps than that before the
# next stage, so it gets copies beside it, each driving a share of its loads split along their wider
# spread. Every tap then still sees the same stages and nearly the same wire.
set trunk_fanout_limit 8
foreach net [lrange $trunk_nets 0 end] {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] <= $trunk_fanout_limit} continue
    set points [lmap iterm $loads { sink_point $iterm }]
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
    set order [lmap pair [lsort -real -index 0 [lmap iterm $loads point $points { list [lindex $point $axis] $iterm }]] { lindex $pair 1 }]
    set shares [expr {int(ceil([llength $order] / double($trunk_fanout_limit)))}]
    set size [expr {int(ceil([llength $order] / double($shares)))}]
    set location [list [expr {[lindex [$driver getLocation] 0] / double($dbu)}] [expr {[lindex [$driver getLocation] 1] / double($dbu)}]]
    set feed [[$driver findITerm A] getNet]
    for {set share 1} {$share < $shares} {incr share} {
        set copy [new_buffer "[$driver getName]_copy$share" [[$driver getMaster] getName] $location]
        [$copy findITerm A] connect $feed
        set copy_net [[$copy findITerm X] getNet]
        foreach iterm [lrange $order [expr {$share * $size}] [expr {($share + 1) * $size - 1}]] {
            $iterm disconnect
            $iterm connect $copy_net
        }
        lappend trunk_insts $copy
        lappend trunk_nets $copy_net
    }
    puts [format "clock trunk: %s drove %d loads, now %d copies of at most %d" [$driver getName] [llength $loads] $shares $size]
}
foreach net $trunk_nets {
    set count 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr count } }
    if {$count > $trunk_fanout_limit} { error "clock trunk: [$net getName] drives $count loads, over $trunk_fanout_limit" }
}

# UPPER METAL
# The trunk is routed on Metal4 and Metal5 at double width and spacing, and repair leaves it alone.
create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
set_net_routing -layers $trunk_layers [lmap net $trunk_nets { get_nets [$net getName] }]
foreach inst $trunk_insts { $inst setDoNotTouch 1 }
foreach net $trunk_nets { $net setDoNotTouch 1 }
