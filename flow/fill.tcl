source flow/common.tcl
read_db $build/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]

source flow/fill_shapes.tcl
add_fill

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
