# SHARED TIE CELLS
# A tie cell serves up to eight loads that lie within 35 um of it, instead of one load each. At that
# distance a tie net spans about three global routing cells and is routed on Metal1 to Metal3 inside one
# routing region, with no antenna or slew risk. Most loads are the reset pins of flops without reset, and
# a short net also gives a switching neighbour little wire to couple into them.
source flow/tie_check.tcl
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set tie_settled [expr {$tie_max_distance - 6.0}]  ;# at placement, since later stages move ties and loads too
set tie_reach [expr {$tie_settled - 6.0}]         ;# from a group's site, since the legalizer moves the tie
set controllers {u_occ_dsp u_occ_fec u_ring_clock_mux}

# LOADS BY LEVEL
# A tie under dont_touch keeps its loads.
set loads {sg13g2_tiehi {} sg13g2_tielo {}}
set before 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $loads $master] || [$inst isDoNotTouch]} continue
    incr before
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal]} continue
        set net [$output getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {$iterm eq $output} continue
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                set box [[$iterm getInst] getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            set load [$iterm getInst]
            set kind cell
            if {[[$load getMaster] isBlock]} {
                set kind macro
            } elseif {[lindex [split [$load getName] .] 0] in $controllers} {
                set kind controller
            }
            dict lappend loads $master [list [expr {$x / $dbu}] [expr {$y / $dbu}] $iterm $kind]
            $iterm disconnect
        }
        odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
}

# SITES OFF THE MACROS
# A group's centre on an SRAM's pin edge lies in the macro's keep-out, where no row is. It is moved
# straight out of the keep-out, so that the legalizer does not carry the tie further away.
set keep_outs {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set margin [expr {$macro_halo + 4.0}]
    lappend keep_outs [list [expr {[$box xMin] / $dbu - $margin}] [expr {[$box yMin] / $dbu - $margin}] \
                            [expr {[$box xMax] / $dbu + $margin}] [expr {[$box yMax] / $dbu + $margin}]]
}

proc tie_site {x y} {
    global keep_outs
    foreach box $keep_outs {
        lassign $box left bottom right top
        if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue
        set moves [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
                        [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
        lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
    list $x $y
}

# GROUPS
# Loads are taken from west to east. Each free load collects its nearest free neighbours up to a full
# tie, and the one farthest from the tie's site is given back until every load is within reach.
proc tie_groups {points max_loads reach} {
    set bins {}
    set free {}
    foreach point $points index [lsearch -all $points *] {
        lassign $point x y
        dict lappend bins [list [expr {int(floor($x / $reach))}] [expr {int(floor($y / $reach))}]] $index
        dict set free $index 1
    }
    set order [lmap pair [lsort -real -index 0 [lmap point $points index [lsearch -all $points *] {
        list [lindex $point 0] $index
    }]] { lindex $pair 1 }]
    set groups {}
    foreach seed $order {
        if {![dict exists $free $seed]} continue
        lassign [lindex $points $seed] seed_x seed_y
        set column [expr {int(floor($seed_x / $reach))}]
        set row [expr {int(floor($seed_y / $reach))}]
        set near {}
        for {set i -2} {$i <= 2} {incr i} {
            for {set j -2} {$j <= 2} {incr j} {
                set key [list [expr {$column + $i}] [expr {$row + $j}]]
                if {![dict exists $bins $key]} continue
                foreach index [dict get $bins $key] {
                    if {$index == $seed || ![dict exists $free $index]} continue
                    lassign [lindex $points $index] x y
                    set distance [expr {abs($x - $seed_x) + abs($y - $seed_y)}]
                    if {$distance <= 2.0 * $reach} { lappend near [list $distance $index] }
                }
            }
        }
        set members [concat $seed [lmap pair [lrange [lsort -real -index 0 $near] 0 [expr {$max_loads - 2}]] { lindex $pair 1 }]]
        while 1 {
            set sum_x 0.0
            set sum_y 0.0
            foreach index $members {
                lassign [lindex $points $index] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            lassign [tie_site [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]] site_x site_y
            set farthest -1
            set longest 0.0
            foreach index $members {
                lassign [lindex $points $index] x y
                set distance [expr {abs($x - $site_x) + abs($y - $site_y)}]
                if {$distance > $longest} { set longest $distance; set farthest $index }
            }
            if {$longest <= $reach || [llength $members] == 1} break
            if {$farthest == $seed} {
                set farthest [lindex $members end]
            }
            set members [lsearch -all -inline -not -exact $members $farthest]
        }
        foreach index $members { dict unset free $index }
        lappend groups [list $site_x $site_y $members]
    }
    return $groups
}

# NEW TIES
# Each tie is placed with its centre on its group's site, and the legalizer finds it a site in the rows.
# Repair would cut the tie nets up again by rules of its own, so ties and nets are kept as made here.
set tie_count 0
proc new_tie {master x y iterms {name ""}} {
    global block dbu tie_count
    set cell [[ord::get_db] findMaster $master]
    if {$name eq ""} {
        set name [format "%s_%d" $master $tie_count]
    }
    incr tie_count
    set inst [odb::dbInst_create $block $cell $name]
    $inst setLocation [expr {round($x * $dbu) - [$cell getWidth] / 2}] [expr {round($y * $dbu) - [$cell getHeight] / 2}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_out]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { $iterm connect $net }
    }
    foreach iterm $iterms { $iterm connect $net }
    $inst setDoNotTouch 1
    $net setDoNotTouch 1
}

# An SRAM's tied pins sit among its data and address pins, a micron or two apart, and a wire that joins
# two of them must climb over the neighbours' exits: with shared ties the router took four times the CPU
# time. Each macro pin therefore keeps a tie of its own in front of it. The clock tree stage moves the
# clock controllers' cells by name to their clock pins, so a load there keeps a tie of its own that is
# named after it and moves with it.
dict for {master points} $loads {
    set cells {}
    foreach point $points {
        lassign $point x y iterm kind
        switch $kind {
            macro { new_tie $master {*}[tie_site $x $y] [list $iterm] }
            controller { new_tie $master $x $y [list $iterm] [[$iterm getInst] getName]_tie }
            default { lappend cells $point }
        }
    }
    if {![llength $cells]} continue
    foreach group [tie_groups $cells $tie_max_loads $tie_reach] {
        lassign $group x y members
        new_tie $master $x $y [lmap index $members { lindex $cells $index 2 }]
    }
}
puts "tie cells: $before ties replaced by $tie_count"

# TIES AFTER LEGALIZATION
# Repair and the legalizer move loads and ties by a few microns. The loads of a tie that ends up too far
# from one of them are grouped again within half the reach, and the new ties wait for the legalizer. A tie
# of one load stays.
# A tie of one load that the legalizer pushed out of reach is put back on the row site nearest its load's
# tie site and held FIRM through the next legalization, which moves its neighbours instead. The ties held
# by the previous round are released first, since they are legal by then.
proc row_site {x y} {
    global block dbu
    set best {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set site_width [[$row getSite] getWidth]
        set height [expr {[$box yMax] - [$box yMin]}]
        set row_y [expr {[$box yMin] / $dbu + $height / $dbu / 2.0}]
        if {$x * $dbu < [$box xMin] || $x * $dbu > [$box xMax]} continue
        set distance [expr {abs($row_y - $y)}]
        if {[llength $best] && $distance >= [lindex $best 0]} continue
        set steps [expr {round(($x * $dbu - [$box xMin]) / $site_width)}]
        set best [list $distance [expr {[$box xMin] + $steps * $site_width}] [$box yMin]]
    }
    lrange $best 1 2
}

proc settle_tie_cells {max_loads max_distance} {
    global block dbu tie_reach
    set regrouped 0
    set start $::tie_count
    foreach inst [$block getInsts] {
        if {[string match sg13g2_tie* [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "FIRM"} {
            $inst setPlacementStatus PLACED
        }
    }
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_tie* $master]} continue
        set output [lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
        set net [$output getNet]
        lassign [$output getAvgXY] found tie_x tie_y
        set points {}
        set longest 0.0
        foreach iterm [$net getITerms] {
            if {$iterm eq $output} continue
            lassign [$iterm getAvgXY] found x y
            lappend points [list [expr {$x / $dbu}] [expr {$y / $dbu}] $iterm]
            set longest [expr {max($longest, (abs($x - $tie_x) + abs($y - $tie_y)) / $dbu)}]
        }
        if {$longest <= $max_distance} continue
        if {[llength $points] == 1} {
            lassign [lindex $points 0] x y
            lassign [row_site {*}[tie_site $x $y]] site_x site_y
            if {$site_x eq ""} continue
            $inst setLocation $site_x $site_y
            $inst setPlacementStatus FIRM
            incr regrouped
            continue
        }
        $net setDoNotTouch 0
        $inst setDoNotTouch 0
        foreach point $points { [lindex $point 2] disconnect }
        odb::dbNet_destroy $net
        odb::dbInst_destroy $inst
        foreach group [tie_groups $points $max_loads [expr {$tie_reach / 2.0}]] {
            lassign $group x y members
            new_tie $master $x $y [lmap index $members { lindex $points $index 2 }]
        }
        incr regrouped
    }
    puts "tie cells: $regrouped ties grouped again into [expr {$::tie_count - $start}]"
    return $regrouped
}
