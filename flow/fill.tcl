source flow/common.tcl
read_db $build/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]

# METAL FILL
# The stage writes over its own input, so fill from an earlier run is taken out before the new fill.
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
}
density_fill -rules flow/fill_rules.json \
    -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# SRAM KEEP-OUT
# No fill on any layer within 1 um of an SRAM outline. The SRAMs' abstracts block Metal1 and Metal3
# whole but give Metal2 and Metal4 shape by shape, and nothing above Metal4, so the fill would otherwise
# land between the memory's own wires and over its array, which its timing views do not allow for.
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
        lassign $outline x0 y0 x1 y1
        if {[$rect xMin] < $x1 && [$rect xMax] > $x0 && [$rect yMin] < $y1 && [$rect yMax] > $y0} {
            odb::dbFill_destroy $fill
            incr removed
            break
        }
    }
}
puts "fill: $removed shapes removed over [llength $outlines] SRAMs"

# FILL BY LAYER
set die_area [expr {double([$die dx]) * [$die dy]}]
set shapes {}
set area {}
foreach fill [$block getFills] {
    set layer [[$fill getTechLayer] getName]
    set rect [$fill getRect]
    dict incr shapes $layer
    dict incr area $layer [expr {wide([$rect dx]) * [$rect dy]}]
}
foreach layer [dict keys $shapes] {
    puts [format "fill: %-9s %7d shapes, %5.2f%% of the die" $layer [dict get $shapes $layer] \
        [expr {100.0 * [dict get $area $layer] / $die_area}]]
}

save_stage 6_final
