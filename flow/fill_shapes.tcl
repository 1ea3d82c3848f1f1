# METAL FILL
proc remove_fill {} {
    foreach fill [[ord::get_db_block] getFills] {
        odb::dbFill_destroy $fill
    }
}

proc fill_overlaps {rect box} {
    lassign $box x0 y0 x1 y1
    expr {[$rect xMin] < $x1 && [$rect xMax] > $x0 && [$rect yMin] < $y1 && [$rect yMax] > $y0}
}

# RULES BY OUTLINE
# The 800 um density window at the square's top centre holds dense logic beside the staging and
# traceback macros. With the 2:1 block's rules its Metal2 came to 24.4% against the kit's 25%
# (M2Fil.h), so Metal2 fill on the square stands 0.6 um from the wires instead of 1.0 um.
set fill_rules [dict get {wide flow/fill_rules.json square flow/fill_rules_square.json} $outline]

# Any fill already in the database is taken out before the new fill.
proc add_fill {} {
    global fill_rules
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set die [$block getDieArea]
    remove_fill
    density_fill -rules $fill_rules \
        -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

    # SRAM KEEP-OUT
    # No fill on any layer within 1 um of an SRAM outline. The SRAMs' abstracts block Metal1 and Metal3
    # whole but give Metal2 and Metal4 shape by shape, and nothing above Metal4, so the fill would
    # otherwise land between the memory's own wires and over its array, which its timing views do not
    # allow for.
    set keep_out [expr {round(1.0 * $dbu)}]
    set outlines {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend outlines [list [expr {[$box xMin] - $keep_out}] [expr {[$box yMin] - $keep_out}] \
                                  [expr {[$box xMax] + $keep_out}] [expr {[$box yMax] + $keep_out}]]
        }
    }
    set removed 0
    foreach fill [$block getFills] {
        set rect [$fill getRect]
        foreach outline $outlines {
            if {[fill_overlaps $rect $outline]} {
                odb::dbFill_destroy $fill
                incr removed
                break
            }
        }
    }
    puts "fill: $removed shapes removed over [llength $outlines] SRAMs"

    # CLOCK KEEP-OUT
    # No fill within 2 um of a clock wire on the wire's own layer, or within 0.5 um of it on the layers
    # above and below. Fill there added about 0.05 ns to the insertion of clk_dsp, whose trees are
    # balanced before the fill exists. The wires are sorted into 20 um buckets by layer, so each fill
    # shape is held only to the wires near it.
    set margins [list [expr {round(0.5 * $dbu)}] [expr {round(2.0 * $dbu)}] [expr {round(0.5 * $dbu)}]]
    set bucket [expr {20 * $dbu}]
    set zones [dict create]
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
        $iterator begin [$net getWire]
        while {[$iterator next $shape]} {
            if {[$shape isVia]} continue
            set level [[$shape getTechLayer] getRoutingLevel]
            foreach near [list [expr {$level - 1}] $level [expr {$level + 1}]] margin $margins {
                set box [list [expr {[$shape xMin] - $margin}] [expr {[$shape yMin] - $margin}] \
                              [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $margin}]]
                lassign $box x0 y0 x1 y1
                for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
                    for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
                        dict lappend zones $near,$bx,$by $box
                    }
                }
            }
        }
    }
    set removed 0
    foreach fill [$block getFills] {
        set rect [$fill getRect]
        set level [[$fill getTechLayer] getRoutingLevel]
        set keys [lsort -unique [list \
            $level,[expr {[$rect xMin] / $bucket}],[expr {[$rect yMin] / $bucket}] \
            $level,[expr {[$rect xMax] / $bucket}],[expr {[$rect yMin] / $bucket}] \
            $level,[expr {[$rect xMin] / $bucket}],[expr {[$rect yMax] / $bucket}] \
            $level,[expr {[$rect xMax] / $bucket}],[expr {[$rect yMax] / $bucket}]]]
        set hit 0
        foreach key $keys {
            if {![dict exists $zones $key]} continue
            foreach box [dict get $zones $key] {
                if {[fill_overlaps $rect $box]} {
                    set hit 1
                    break
                }
            }
            if {$hit} break
        }
        if {$hit} {
            odb::dbFill_destroy $fill
            incr removed
        }
    }
    puts "fill: $removed shapes removed near clock wires"
}
