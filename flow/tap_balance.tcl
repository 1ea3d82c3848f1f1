# TAP BALANCE
# The trunk brings every tap the clock within about 0.1 ns, but a tap's leaf tree takes 0.5 to 0.9 ns, by
# how many levels it needs, and most registers sit behind a clock gate and its buffer, which add another
# 0.25 to 0.35 ns. Each tap is therefore judged by the registers and SRAMs at the ends of its tree, gates
# and gate buffers included. The tap whose registers end last sets the domain's insertion; delay cells go
# in ahead of every other tap until its own latest register comes within the tolerance of that. A delay
# cell that would overshoot is swapped for a shorter one, so the domain's latest register stays where it
# was.
proc tree_sinks {net} {
    set front [list $net]
    set sinks {}
    while {[llength $front]} {
        set net [lindex $front 0]
        set front [lrange $front 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {$master eq $::clock_gate_cell} {
                lappend front [[$inst findITerm GCLK] getNet]
            } elseif {[string match {sg13g2_buf_*} $master] || [string match {sg13g2_dlygate*} $master]} {
                lappend front [[$inst findITerm X] getNet]
            } else {
                lappend sinks [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            }
        }
    }
    return $sinks
}

proc latest_arrival {pins} {
    tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin arrival_max_rise }]
}

# Inserts cells ahead of load_pins until the latest of the sinks comes within the tolerance of the target.
# Each new cell takes whichever of the balance cells brings the sinks latest without passing the target; a
# cell that passes it with every choice is taken out again.
proc delay_to_target {name load_pins location sinks target tolerance limit {cells {}}} {
    set db [ord::get_db]
    if {![llength $cells]} { set cells $::balance_cells }
    set added 0
    while {$target - [latest_arrival $sinks] > $tolerance && $added < $limit} {
        set delay [insert_buffer -load_pins [get_pins $load_pins] -buffer_cell [lindex $cells 0] \
            -buffer_name ${name}_delay -net_name ${name}_delay -location $location]
        set inst [[ord::get_db_block] findInst [get_full_name $delay]]
        set best ""
        set best_arrival -1
        foreach cell $cells {
            $inst swapMaster [$db findMaster $cell]
            estimate_parasitics -placement
            set arrival [latest_arrival $sinks]
            if {$arrival <= $target + 0.005 && $arrival > $best_arrival} {
                set best $cell
                set best_arrival $arrival
            }
        }
        if {$best eq ""} {
            remove_delay_cell $inst
            estimate_parasitics -placement
            break
        }
        $inst swapMaster [$db findMaster $best]
        estimate_parasitics -placement
        set_dont_touch $delay
        incr added
    }
    return $added
}

proc remove_delay_cell {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

estimate_parasitics -placement
set balance_total 0
foreach domain {dsp fec} {
    set taps [lmap inst [$block getInsts] {
        if {[regexp "^clock_tap_${domain}_\[0-9\]+\$" [$inst getName]]} { set inst } else continue
    }]
    set sinks [dict create]
    foreach tap $taps { dict set sinks [$tap getName] [tree_sinks [[$tap findITerm X] getNet]] }
    set latest [tcl::mathfunc::max {*}[lmap tap $taps { latest_arrival [dict get $sinks [$tap getName]] }]]
    foreach tap $taps {
        set name [$tap getName]
        set before [latest_arrival [dict get $sinks $name]]

        # The trunk is held against repair; it is freed for the moment of each insertion.
        set feed [[$tap findITerm A] getNet]
        $tap setDoNotTouch 0
        $feed setDoNotTouch 0
        lassign [$tap getLocation] x y
        set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        set added [delay_to_target $name $name/A $location [dict get $sinks $name] $latest $balance_tolerance $balance_limit]

        # The last part of a step is taken by a weaker tap, which drives only the first level of its tree.
        foreach cell $tap_trim_cells {
            if {$latest - [latest_arrival [dict get $sinks $name]] <= $balance_tolerance} break
            set master [$tap getMaster]
            $tap swapMaster [[ord::get_db] findMaster $cell]
            estimate_parasitics -placement
            if {[latest_arrival [dict get $sinks $name]] > $latest + 0.005} {
                $tap swapMaster $master
                estimate_parasitics -placement
                break
            }
        }
        $tap setDoNotTouch 1
        $feed setDoNotTouch 1
        [[$tap findITerm A] getNet] setDoNotTouch 1

        incr balance_total $added
        puts [format "tap balance: %-18s %d cells, %s, latest register %.3f -> %.3f ns (domain %.3f)" \
            $name $added [[$tap getMaster] getName] $before [latest_arrival [dict get $sinks $name]] $latest]
    }
}

# GATE AND REGISTER BALANCE
# A gate copy whose registers still end more than $gate_balance_tolerance before their domain's latest
# gets a delay cell between the gate and its buffer, so the gate still drives one light load. Free
# registers on one leaf net that end that early get a cell ahead of them, from $free_balance_cells, which
# drive 8 clock pins within the slew limit. SRAM clock pins are left where the tree put them, since their
# read paths are the domain's longest. The cells take a plain name with a number, since a name built from
# a generate block's brackets reached the parasitics file in a form that its reader refused.
foreach domain {dsp fec} {
    set taps [lmap inst [$block getInsts] {
        if {[regexp "^clock_tap_${domain}_\[0-9\]+\$" [$inst getName]]} { set inst } else continue
    }]
    set domain_sinks [concat {*}[lmap tap $taps { tree_sinks [[$tap findITerm X] getNet] }]]
    set latest [latest_arrival $domain_sinks]
    set gates 0
    set free 0
    foreach tap $taps {
        set front [list [[$tap findITerm X] getNet]]
        while {[llength $front]} {
            set net [lindex $front 0]
            set front [lrange $front 1 end]
            set registers {}
            set places {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match {sg13g2_buf_*} $master] || [string match {sg13g2_dlygate*} $master]} {
                    lappend front [[$inst findITerm X] getNet]
                    continue
                }
                if {[[$inst getMaster] isBlock]} continue
                if {$master ne $clock_gate_cell} {
                    lappend registers "[$inst getName]/[[$iterm getMTerm] getName]"
                    lappend places [$inst getLocation]
                    continue
                }
                set gate_net [[$inst findITerm GCLK] getNet]
                set buffers [lmap load [$gate_net getITerms] {
                    if {[$load isOutputSignal] || ![string match {sg13g2_buf_*} [[[$load getInst] getMaster] getName]]} continue
                    $load getInst
                }]
                if {[llength $buffers] != 1} continue
                set buffer [lindex $buffers 0]
                set group [tree_sinks [[$buffer findITerm X] getNet]]
                if {$latest - [latest_arrival $group] <= $gate_balance_tolerance} continue
                lassign [$buffer getLocation] x y
                set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
                incr gates [delay_to_target clock_gate_delay [$buffer getName]/A $location $group \
                    $latest $gate_balance_tolerance 2]
            }
            if {![llength $registers]} continue
            set group [get_pins $registers]
            if {$latest - [latest_arrival $group] <= $gate_balance_tolerance} continue
            set xs [lmap place $places { lindex $place 0 }]
            set ys [lmap place $places { lindex $place 1 }]
            set location [list [expr {[::tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}] \
                               [expr {[::tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]]
            incr free [delay_to_target clock_register_delay $registers $location $group $latest \
                $gate_balance_tolerance 2 $free_balance_cells]
        }
    }
    incr balance_total [expr {$gates + $free}]
    puts [format "gate balance: %s %d cells behind gates, %d ahead of free registers, domain latest %.3f -> %.3f ns" \
        $domain $gates $free $latest [latest_arrival $domain_sinks]]
}
puts "balance: $balance_total delay cells in all"
