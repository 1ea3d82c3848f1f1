# SCAN CHAINS
# Chains are stitched by location, one clock domain each, after the first global placement. A flop whose
# output feeds only one other flop's data pin (a synchronizer stage, a plain delay) keeps that flop as its
# successor on the chain, so that no synchronizer stage feeds anything but its next stage.
set block [ord::get_db_block]
set scan_masters {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}
set clock_cells {sg13g2_buf_* sg13g2_inv_* sg13g2_slgcp_* sg13g2_lgcp_*}

# The domain of a clock pin is the instance at the head of its clock net, past buffers and clock gates.
proc clock_domain {iterm} {
    global clock_cells
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} {
            return [lindex [lmap bterm [$net getBTerms] { $bterm getName }] 0]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![llength [lmap pattern $clock_cells { if {[string match $pattern $master]} { set pattern } else continue }]]} {
            return [lindex [split [$inst getName] .] 0]
        }
        set iterm [$inst findITerm [expr {[string match *gcp* $master] ? "CLK" : "A"}]]
    }
    return ""
}

# FLOPS BY DOMAIN
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    dict set flops [$inst getName] [clock_domain [$inst findITerm CLK]]
}

# FIXED SUCCESSORS
set next {}
set has_previous {}
dict for {name domain} $flops {
    set net [[$block findInst $name] findITerm Q]
    set net [$net getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] != 1} continue
    set load [lindex $loads 0]
    set successor [[$load getInst] getName]
    if {[[$load getMTerm] getName] ne "D" || $successor eq $name} continue
    if {![dict exists $flops $successor] || [dict get $flops $successor] ne $domain} continue
    dict set next $name $successor
    dict set has_previous $successor 1
}

# UNITS
# A unit is a run of fixed successors, placed by its first flop.
set units {}
dict for {name domain} $flops {
    if {[dict exists $has_previous $name]} continue
    set run [list $name]
    while {[dict exists $next [lindex $run end]] && [llength $run] < 64} {
        lappend run [dict get $next [lindex $run end]]
    }
    lassign [[$block findInst $name] getLocation] x y
    dict lappend units $domain [list $x $y $run]
}

# CHAINS PER DOMAIN
set total [dict size $flops]
set share {}
dict for {domain members} $units {
    set count 0
    foreach unit $members { incr count [llength [lindex $unit 2]] }
    dict set share $domain [expr {max(1, int(ceil(double($count) * $scan_chains / $total - 0.5)))}]
    dict set counts $domain $count
}
while {[tcl::mathop::+ {*}[dict values $share]] > $scan_chains} {
    set domain [lindex [lsort -stride 2 -index 1 -integer -decreasing $share] 0]
    dict incr share $domain -1
}
while {[tcl::mathop::+ {*}[dict values $share]] < $scan_chains} {
    set longest [lindex [lsort -real -decreasing [lmap {domain chains} $share { expr {double([dict get $counts $domain]) / $chains} }]] 0]
    dict for {domain chains} $share {
        if {double([dict get $counts $domain]) / $chains == $longest} { dict incr share $domain; break }
    }
}

# ORDER BY LOCATION
# Each domain's units are cut into vertical stripes of equal length, and each stripe is walked in rows of
# 40 um, alternating direction.
set chains {}
foreach domain [lsort [dict keys $share]] {
    set members [lsort -integer -index 0 [dict get $units $domain]]
    set count [dict get $counts $domain]
    set parts [dict get $share $domain]
    set stripe {}
    set filled 0
    set part 0
    foreach unit $members {
        lappend stripe $unit
        incr filled [llength [lindex $unit 2]]
        if {$filled >= ($part + 1) * double($count) / $parts && $part < $parts - 1} {
            lappend chains [list $domain $stripe]
            set stripe {}
            incr part
        }
    }
    if {[llength $stripe]} { lappend chains [list $domain $stripe] }
}

set row_height [expr {40.0 * [$block getDefUnits]}]
set index 0
set report {}
foreach chain $chains {
    lassign $chain domain stripe
    set keyed [lmap unit $stripe {
        lassign $unit x y run
        set row [expr {int($y / $row_height)}]
        list $row [expr {$row % 2 ? -$x : $x}] $run
    }]
    set order {}
    foreach unit [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend order {*}[lindex $unit 2]
    }
    if {[llength $order] > $scan_chain_limit} {
        error "scan: chain $index of $domain holds [llength $order] flops, over $scan_chain_limit"
    }

    # STITCH
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set from [$scan_in getNet]
    if {$from eq "NULL"} {
        set from [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $from
    }
    foreach name $order {
        set inst [$block findInst $name]
        [$inst findITerm SCD] connect $from
        set q [$inst findITerm Q]
        set from [$q getNet]
        if {$from eq "NULL"} {
            set from [odb::dbNet_create $block "${name}_scan_q"]
            $q connect $from
        }
    }
    # The scan output keeps the buffer that drove its tie-off, now fed by the chain's last flop.
    set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
        }
    }
    set input [$buffer findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $from
    if {$tie_net ne "NULL" && ![llength [lmap iterm [$tie_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]]} {
        foreach iterm [$tie_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
        odb::dbNet_destroy $tie_net
    }

    lappend report "$index $domain [llength $order] [lindex $order 0] [lindex $order end]"
    incr index
}
puts "scan: [dict size $flops] flops in $index chains"
puts [join $report \n]
