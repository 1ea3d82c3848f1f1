proc fail {reason} {
    puts "utilization: FAIL: $reason"
    exit 1
}

set max_density [expr {[info exists ::env(MAX_REGION_DENSITY)] ? $::env(MAX_REGION_DENSITY) : 0.60}]
set target_utilization [expr {[info exists ::env(TARGET_UTILIZATION)] ? $::env(TARGET_UTILIZATION) : 52.0}]
set utilization_band 0.5            ;# points either side; repair and tree buffers move the routed cell area
set north_band 120.0                ;# port registers and slices under the north pins
set viterbi_reach 600.0             ;# Viterbi region west of the traceback and staging macros

# OUTLINE
# The die and the macro arrangement of the outline that the layout was built in (OUTLINE, default wide).
set outline [expr {[info exists ::env(OUTLINE)] && $::env(OUTLINE) ne "" ? $::env(OUTLINE) : "wide"}]
if {[catch { source flow/outline_$outline.tcl } error]} {
    fail "cannot read the $outline outline: $error"
}

# INPUTS
if {![info exists ::env(DEF)] || ![file readable $::env(DEF)]} {
    fail "no readable DEF (DEF=[expr {[info exists ::env(DEF)] ? $::env(DEF) : {}}])"
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set lefs [list $platform/sg13g2_tech.lef $platform/sg13g2_stdcell.lef]
foreach macro {1P_512x64 1P_64x64 1P_256x64 2P_512x32} {
    set lef $platform/RM_IHPSG13_${macro}_c2_bm_bist.lef
    lappend lefs [expr {[file exists $lef] ? $lef : "$kit/sg13g2_sram/lef/RM_IHPSG13_${macro}_c2_bm_bist.lef"}]
}
if {[catch {
    foreach lef $lefs { read_lef $lef }
    read_def $::env(DEF)
} error]} {
    fail "cannot read the layout: $error"
}

set block [ord::get_db_block]
if {$block eq "NULL"} { fail "no block in $::env(DEF)" }
set dbu [expr {double([$block getDefUnits])}]
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / $dbu}] [expr {[$core yMin] / $dbu}] [expr {[$core xMax] / $dbu}] [expr {[$core yMax] / $dbu}]]
lassign $core_box core_left core_bottom core_right core_top

# The regions below hold only for the outline's own die, so a layout of another outline is refused.
set die [$block getDieArea]
set die_x [expr {[$die dx] / $dbu}]
set die_y [expr {[$die dy] / $dbu}]
if {abs($die_x - $die_width) >= 0.01 || abs($die_y - $die_height) >= 0.01} {
    fail [format "the die is %.2f x %.2f um, the %s outline's is %.2f x %.2f um" $die_x $die_y $outline $die_width $die_height]
}

proc box_of {inst} {
    global dbu
    set box [$inst getBBox]
    list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]
}

proc area {box} {
    lassign $box x0 y0 x1 y1
    expr {max(0.0, $x1 - $x0) * max(0.0, $y1 - $y0)}
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {max(0.0, min($ax1, $bx1) - max($ax0, $bx0)) * max(0.0, min($ay1, $by1) - max($ay0, $by0))}
}

proc bounds {boxes} {
    set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
    foreach box $boxes {
        lassign $box a b c d
        set x0 [expr {min($x0, $a)}]; set y0 [expr {min($y0, $b)}]
        set x1 [expr {max($x1, $c)}]; set y1 [expr {max($y1, $d)}]
    }
    list $x0 $y0 $x1 $y1
}

# CELLS
# Fill, decap and tap cells are not counted as cell area.
set cells {}
set cell_area 0.0
set macro_area 0.0
set unplaced 0
set by_master {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area [box_of $inst]]}]
        dict lappend by_master $name $inst
        continue
    }
    if {[$master isFiller] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} || [string match *decap* $name] || [string match *fill* $name]} {
        continue
    }
    set box [box_of $inst]
    lappend cells $box
    set cell_area [expr {$cell_area + [area $box]}]
}
if {$unplaced} { fail "$unplaced instances are not placed" }
if {![llength $cells]} { fail "no placed standard cells" }

# MACROS BY ROLE
# Of the 512x64 macros, the four in one unit are the symbol buffers and the other is the staging buffer.
proc macros_of {master} {
    global by_master
    if {![dict exists $by_master $master]} { return {} }
    dict get $by_master $master
}
set owners {}
foreach inst [macros_of RM_IHPSG13_1P_512x64_c2_bm_bist] {
    dict lappend owners [lindex [split [$inst getName] .] 0] $inst
}
set symbol_buffers {}
set staging {}
dict for {owner insts} $owners {
    if {[llength $insts] == 4} { set symbol_buffers $insts } elseif {[llength $insts] == 1} { set staging $insts }
}
set fifos [macros_of RM_IHPSG13_2P_512x32_c2_bm_bist]
set traceback [macros_of RM_IHPSG13_1P_256x64_c2_bm_bist]
set estimator [macros_of RM_IHPSG13_1P_64x64_c2_bm_bist]
if {[llength $symbol_buffers] != 4 || [llength $staging] != 1 || [llength $fifos] != 2 || [llength $traceback] != 1 || [llength $estimator] != 1} {
    fail "expected four symbol buffers, staging, two FIFO macros, traceback and estimator macros"
}
set macro_boxes [lmap inst [concat $symbol_buffers $staging $fifos $traceback $estimator] { box_of $inst }]

# REGIONS
# Each rectangle follows from the macros that bound it, as the floorplan arranges them.
lassign [bounds [lmap inst $symbol_buffers { box_of $inst }]] buffers_left buffers_bottom buffers_right buffers_top
lassign [bounds [lmap inst $fifos { box_of $inst }]] fifo_left fifo_bottom fifo_right fifo_top
lassign [box_of $traceback] traceback_left traceback_bottom traceback_right traceback_top
lassign [box_of $staging] staging_left staging_bottom staging_right staging_top
set north_bottom [expr {$core_top - $north_band}]
set viterbi_left [expr {min($traceback_left, $staging_left) - $viterbi_reach}]

set regions [list \
    symbol_buffers [list $buffers_left $buffers_bottom $buffers_right $buffers_top] \
    fifo_channel   [list $fifo_left $fifo_bottom $fifo_right $fifo_top]]

# With the east column hung from the north, the Viterbi region and deint_axi lie above the middle
# instead of beside it, so the middle stops at the FIFO pair and the foot of the Viterbi region. The
# corner west of them gets a region of its own, and so does the strip east of the symbol buffers under
# the FIFO pair.
if {$east_column eq "south"} {
    lappend regions middle [list $core_left $buffers_top $viterbi_left $north_bottom]
} elseif {$east_column eq "north"} {
    lappend regions \
        east_strip [list $buffers_right $core_bottom $core_right $fifo_bottom] \
        middle     [list $core_left $buffers_top $fifo_left $traceback_top] \
        north_west [list $core_left $traceback_top $viterbi_left $north_bottom]
} else {
    fail "the $outline outline's east column is south or north, not $east_column"
}

lappend regions \
    viterbi    [list $viterbi_left $traceback_top $core_right $staging_bottom] \
    deint_axi  [list $viterbi_left $staging_bottom $staging_left $north_bottom] \
    north_band [list $core_left $north_bottom $core_right $core_top]

# UTILIZATION
set core_area [area $core_box]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set routed [expr {[llength [lmap net [$block getNets] { if {[$net getWire] ne "NULL"} { set net } else continue }]] > 0}]
puts [format "utilization: %.2f%% = (cells %.0f um2 + macros %.0f um2) / core %.0f um2, %d cells, %s" \
    $utilization $cell_area $macro_area $core_area [llength $cells] [expr {$routed ? "routed" : "not routed"}]]
if {$routed} {
    set excess [expr {$utilization - $target_utilization}]
    puts [format "utilization: %+.2f points from the %.1f%% target, band %.1f points" $excess $target_utilization $utilization_band]
    if {abs($excess) > $utilization_band} {
        fail [format "%.2f%% is outside %.1f%% +/- %.1f points" $utilization $target_utilization $utilization_band]
    }
} else {
    puts "utilization: the $target_utilization% target is judged on the routed design only"
}

# REGION DENSITY
set failed {}
puts [format "region %-16s %9s %9s %9s %9s %9s %8s" name x0 y0 x1 y1 free_um2 density]
foreach {name box} $regions {
    set free [expr {[area $box] - [tcl::mathop::+ 0.0 {*}[lmap macro $macro_boxes { overlap $box $macro }]]}]
    if {$free <= 0.0} {
        fail "region $name has no free area: $box"
    }
    set used [tcl::mathop::+ 0.0 {*}[lmap cell $cells { overlap $box $cell }]]
    set density [expr {$used / $free}]
    lassign $box x0 y0 x1 y1
    puts [format "region %-16s %9.1f %9.1f %9.1f %9.1f %9.0f %8.3f" $name $x0 $y0 $x1 $y1 $free $density]
    if {$density > $max_density} { lappend failed [format "%s %.3f" $name $density] }
}

if {[llength $failed]} {
    puts "utilization: FAIL: regions over $max_density: [join $failed {, }]"
    exit 1
}
puts [format "utilization: PASS: %.2f%%, every region at most %.2f" $utilization $max_density]
exit 0
