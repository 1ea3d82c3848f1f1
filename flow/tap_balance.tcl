# TAP BALANCE
# The trunk brings every tap the clock within about 0.1 ns, but a tap's leaf tree takes 0.5 to 0.9 ns,
# by how many levels it needs. Buffers go in ahead of each tap whose latest sink ends more than the
# tolerance before the domain's latest, one at a time, until it catches up. The latest sink of the
# domain stays where it was, so the insertion delay does not grow.
proc tap_sinks {tap} {
    set front [list [[$tap findITerm X] getNet]]
    set sinks {}
    while {[llength $front]} {
        set net [lindex $front 0]
        set front [lrange $front 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[string match clkbuf* [$inst getName]]} {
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

estimate_parasitics -placement
foreach domain {dsp fec} {
    set taps [lmap inst [$block getInsts] { if {[string match clock_tap_${domain}_* [$inst getName]]} { set inst } else continue }]
    set sinks [dict create]
    foreach tap $taps { dict set sinks [$tap getName] [tap_sinks $tap] }
    set latest [tcl::mathfunc::max {*}[lmap tap $taps { latest_arrival [dict get $sinks [$tap getName]] }]]
    foreach tap $taps {
        set name [$tap getName]
        set before [latest_arrival [dict get $sinks $name]]
        set added 0
        while {$latest - [latest_arrival [dict get $sinks $name]] > $balance_tolerance && $added < $balance_limit} {
            # The trunk is held against repair; it is freed for the moment of each insertion.
            set feed [[$tap findITerm A] getNet]
            $tap setDoNotTouch 0
            $feed setDoNotTouch 0
            lassign [$tap getLocation] x y
            set delay [insert_buffer -load_pins [get_pins $name/A] -buffer_cell $balance_buffer \
                -buffer_name ${name}_delay -net_name ${name}_delay -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
            $tap setDoNotTouch 1
            $feed setDoNotTouch 1
            [[$tap findITerm A] getNet] setDoNotTouch 1
            set_dont_touch $delay
            estimate_parasitics -placement
            incr added
        }
        puts [format "tap balance: %-18s %d buffers, latest sink %.3f -> %.3f ns (domain %.3f)" \
            $name $added $before [latest_arrival [dict get $sinks $name]] $latest]
    }
}
