# GATE COPIES
# A functional clock gate of the RTL may clock hundreds of registers, but the kit's gate comes in one
# strength and Liberty allows it a fanout of 8. Each gate is copied until no copy drives more than
# $gate_copy_limit clock pins spread over more than $gate_copy_span um (width plus height): the pins are
# cut in halves across the longer side of their spread, and each copy stands at the centre of its pins. Every copy shares the gate's clock, enable and test enable.
# The controllers' pulse gates are left alone. A second call splits the copies of a first one further.
# A group whose pins' box overlaps an SRAM is cut as well, whatever its spread: its wire would have to
# go round the macro. On release 1.3's first route one copy with pins above and below the estimates
# SRAM, 126 um apart, reached 230 ps of slew at the typical corner.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set macro_boxes [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
         [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
}]

proc pin_location {iterm} {
    global dbu
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

proc crosses_macro {left bottom right top} {
    global macro_boxes
    foreach box $macro_boxes {
        lassign $box macro_left macro_bottom macro_right macro_top
        if {$left < $macro_right && $right > $macro_left && $bottom < $macro_top && $top > $macro_bottom} {
            return 1
        }
    }
    return 0
}

proc split_pins {pins limit span} {
    set done {}
    set open [list $pins]
    while {[llength $open]} {
        set group [lindex $open 0]
        set open [lrange $open 1 end]
        set xs [lmap pin $group { lindex $pin 1 0 }]
        set ys [lmap pin $group { lindex $pin 1 1 }]
        set left [tcl::mathfunc::min {*}$xs]
        set bottom [tcl::mathfunc::min {*}$ys]
        set width [expr {[tcl::mathfunc::max {*}$xs] - $left}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - $bottom}]
        if {[llength $group] == 1 || ([llength $group] <= $limit && $width + $height <= $span
                                      && ![crosses_macro $left $bottom [expr {$left + $width}] [expr {$bottom + $height}]])} {
            lappend done $group
            continue
        }
        set axis [expr {$width >= $height ? 0 : 1}]
        set sorted [lsort -real -index [list 1 $axis] $group]
        set half [expr {[llength $sorted] / 2}]
        lappend open [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
    }
    return $done
}

proc centre {group} {
    set sx 0.0
    set sy 0.0
    foreach pin $group {
        lassign [lindex $pin 1] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
}

proc move_to {inst point} {
    global dbu
    lassign $point x y
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
}

set gate_master [$db findMaster $clock_gate_cell]
set functional_gates [lmap inst [$block getInsts] {
    if {[$inst getMaster] ne $gate_master || [string match u_occ_* [$inst getName]]} continue
    set inst
}]

set copies 0
foreach gate $functional_gates {
    set output [[$gate findITerm GCLK] getNet]
    set pins [lmap iterm [$output getITerms] {
        if {[$iterm getInst] eq $gate} continue
        list $iterm [pin_location $iterm]
    }]
    set groups [split_pins $pins $gate_copy_limit $gate_copy_span]
    move_to $gate [centre [lindex $groups 0]]
    regsub {_copy[0-9]+$} [$gate getName] {} base
    regsub {_copy[0-9]+$} [$output getName] {} base_net
    set number 0
    foreach group [lrange $groups 1 end] {
        incr number
        while {[$block findInst ${base}_copy$number] ne "NULL"} {
            incr number
        }
        set name ${base}_copy$number
        set copy [odb::dbInst_create $block $gate_master $name]
        foreach pin {CLK GATE SCE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block ${base_net}_copy$number]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach pin $group {
            set iterm [lindex $pin 0]
            $iterm disconnect
            $iterm connect $net
        }
        move_to $copy [centre $group]
        incr copies
    }
}
puts [format "gate copies: %d functional gates, %d copies added, at most %d clock pins within %.0f um each" \
    [llength $functional_gates] $copies $gate_copy_limit $gate_copy_span]

# GATE BUFFERS
# A gate copy with 8 clock pins gave 165 ps of slew at the typical corner, over the 150 ps that the clock
# pins are held to, and the single-strength gate has no larger twin. Where $gate_buffer_cell is set,
# every gate drives its pins through one buffer beside it, so the gate sees one light load.
if {[info exists gate_buffer_cell] && $gate_buffer_cell ne ""} {
    set buffer_master [$db findMaster $gate_buffer_cell]
    set buffers 0
    foreach gate [$block getInsts] {
        if {[$gate getMaster] ne $gate_master || [string match u_occ_* [$gate getName]]} continue
        set output [[$gate findITerm GCLK] getNet]
        set buffer [odb::dbInst_create $block $buffer_master [$gate getName]_buffer]
        set gate_net [odb::dbNet_create $block [$output getName]_gate]
        $gate_net setSigType CLOCK
        [$gate findITerm GCLK] disconnect
        [$gate findITerm GCLK] connect $gate_net
        [$buffer findITerm A] connect $gate_net
        [$buffer findITerm X] connect $output
        lassign [$gate getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr buffers
    }
    puts "gate buffers: $buffers $gate_buffer_cell, one behind each functional gate"
}