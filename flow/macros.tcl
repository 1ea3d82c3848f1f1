# SRAMS BY ROLE
# The macros are found by master and by the unit that holds their wrapper. Of the 512x64 macros, the four
# in one unit are the symbol buffers and the other is the staging buffer.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

set by_master {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict lappend by_master [[$inst getMaster] getName] [$inst getName]
    }
}
set owners {}
foreach name [dict get $by_master RM_IHPSG13_1P_512x64_c2_bm_bist] {
    dict lappend owners [lindex [split $name .] 0] $name
}
set groups [lsort -command {apply {{a b} { expr {[llength $a] - [llength $b]} }}} [dict values $owners]]
set symbol_buffers [lsort [lindex $groups end]]
set staging [lindex $groups 0]
set chest [dict get $by_master RM_IHPSG13_1P_64x64_c2_bm_bist]
set fifos [lsort [dict get $by_master RM_IHPSG13_2P_512x32_c2_bm_bist]]
set traceback [dict get $by_master RM_IHPSG13_1P_256x64_c2_bm_bist]
if {[llength $symbol_buffers] != 4 || [llength $staging] != 1 || [llength $chest] != 1 || [llength $fifos] != 2 || [llength $traceback] != 1} {
    error "macros: expected 4 symbol buffers, staging, estimator, 2 FIFOs and traceback; found $by_master"
}

proc size_of {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    set dbu [[ord::get_db_block] getDefUnits]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Positions count from the core's lower left corner and are snapped to the site and row grid. Every SRAM
# has its pins on its lower edge, so R0 faces them down and MX faces them up.
proc place {name x y orientation} {
    global core_x core_y
    set x [expr {$core_x + floor($x / 0.48) * 0.48}]
    set y [expr {$core_y + floor($y / 3.78) * 3.78}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# SOUTH-WEST: SYMBOL BUFFERS
# Two rows face the FFT channel, the lower row MX and the upper row R0. The two banks of each ping-pong
# buffer sit across the channel from each other. The gap between the two columns carries the channel's
# nets up to the framer and the estimator; at 20 um its Metal2 ran over capacity at the upper row's corner.
lassign [size_of [lindex $symbol_buffers 0]] buffer_width buffer_height
set upper_row [expr {$buffer_height + $fft_channel}]
foreach name $symbol_buffers column {0 0 1 1} row {0 1 0 1} {
    set x [expr {$column * ($buffer_width + $bank_gap)}]
    place $name $x [expr {$row * $upper_row}] [expr {$row ? "R0" : "MX"}]
}
set buffers_top [expr {$upper_row + $buffer_height}]

# The gap between the columns beside each row is kept free of cells, so that all of it is routing room.
foreach bottom [list 0.0 $upper_row] {
    set left [expr {$core_x + floor($buffer_width / 0.48) * 0.48}]
    set right [expr {$core_x + floor(($buffer_width + $bank_gap) / 0.48) * 0.48}]
    set y0 [expr {$core_y + $bottom}]
    set y1 [expr {$y0 + $buffer_height}]
    odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($right * $dbu)}] [expr {round($y1 * $dbu)}]
}

# EAST COLUMN: SOFT-BIT FIFO, TRACEBACK AND STAGING
# From the foot up: the FIFO pair, the traceback macro, the Viterbi region and the staging macro, each a
# gap from the east edge. On the wide outline the column stands on the core's south edge beside the
# symbol buffers. Where it cannot (east_column north), it is hung from the north: the staging macro's top
# edge stands north_clearance below the core's top, and the column must then clear the symbol buffers.
lassign [size_of [lindex $fifos 0]] fifo_width fifo_height
lassign [size_of $traceback] traceback_width traceback_height
lassign [size_of $staging] staging_width staging_height
if {$east_column eq "south"} {
    set fifo_y 0.0
} elseif {$east_column eq "north"} {
    set column_height [expr {2 * $fifo_height + $fifo_channel + $macro_gap + $traceback_height + $viterbi_height + $staging_height}]
    set fifo_y [expr {$core_height - $north_clearance - $column_height}]
    if {$fifo_y < $buffers_top + $macro_gap} {
        error [format "macros: the east column needs %.1f um above the symbol buffers and has %.1f" \
            [expr {$column_height + $macro_gap}] [expr {$core_height - $north_clearance - $buffers_top}]]
    }
} else {
    error "macros: east_column is south or north, not $east_column"
}

# The two-port macros face each other across one channel, which holds the writer and reader flops under
# their pins.
set fifo_x [expr {$core_width - $macro_gap - $fifo_width}]
place [lindex $fifos 0] $fifo_x $fifo_y MX
place [lindex $fifos 1] $fifo_x [expr {$fifo_y + $fifo_height + $fifo_channel}] R0
set fifo_top [expr {$fifo_y + 2 * $fifo_height + $fifo_channel}]

# The Viterbi region lies between the traceback macro (pins up) and the staging macro (pins down).
set traceback_y [expr {$fifo_top + $macro_gap}]
place $traceback [expr {$core_width - $macro_gap - $traceback_width}] $traceback_y MX
place $staging [expr {$core_width - $macro_gap - $staging_width}] [expr {$traceback_y + $traceback_height + $viterbi_height}] R0

# MIDDLE: ESTIMATOR
# Its pins face down to the estimator's logic, between it and the symbol buffers. chest_x is a distance
# from the core's west edge, or centred: midway between that edge and the FIFO pair.
if {$chest_x eq "centred"} {
    lassign [size_of $chest] chest_width chest_height
    set chest_x [expr {($fifo_x - $macro_gap - $chest_width) / 2.0}]
}
place $chest $chest_x [expr {$buffers_top + $chest_channel}] R0

foreach name [concat $symbol_buffers $staging $chest $fifos $traceback] {
    set box [[$block findInst $name] getBBox]
    puts [format "macro %-40s %-4s %9.2f %9.2f %9.2f %9.2f" $name [[$block findInst $name] getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
