proc fail {reason} {
    puts "clock_tree: ERROR: $reason"
    exit 1
}

foreach name {DEF CORNER SDC} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
set corner $::env(CORNER)
set library_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]

# A leaf net of a built tree drives a handful of sinks (the kit's fanout limit is 8). The root net of a
# design without a tree drives thousands.
set tree_fanout_limit 32

# LAYOUT AND LIBRARIES
# The layout's views: the flow platform's LEFs, whose via rules the grid uses, and the kit's LEF for the
# two-port SRAM, which the platform lacks.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
proc layout_lefs {} {
    global kit
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
    set lefs [list $platform/sg13g2_tech.lef $platform/sg13g2_stdcell.lef]
    foreach macro {1P_512x64 1P_64x64 1P_256x64 2P_512x32} {
        set lef $platform/RM_IHPSG13_${macro}_c2_bm_bist.lef
        lappend lefs [expr {[file exists $lef] ? $lef : "$kit/sg13g2_sram/lef/RM_IHPSG13_${macro}_c2_bm_bist.lef"}]
    }
    return $lefs
}
set macros {1P_512x64 1P_64x64 1P_256x64 2P_512x32}
if {[catch {
    foreach lef [layout_lefs] { read_lef $lef }
    read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$library_corner.lib
    foreach macro $macros { read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_${macro}_c2_bm_bist_$sram_corner.lib }
    read_def $::env(DEF)
} error]} {
    fail "cannot read the design: $error"
}

# PARASITICS
if {$spef ne ""} {
    if {[catch { read_spef $spef } error]} { fail "cannot read $spef: $error" }
    puts "clock_tree: $corner parasitics from $spef"
} else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
    puts "clock_tree: $corner parasitics estimated from placement (no SPEF given)"
}

# The constraints come after the parasitics: the estimate leaves out the nets of ideal clocks, and the clock
# nets' wires are most of what is measured here.
set ::clock_tree_built 1
if {[catch { read_sdc $::env(SDC) } error]} {
    fail "cannot read $::env(SDC): $error"
}

# Insertion and skew are plain delays: the derates of the timing constraints stay out.
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0

proc clocks_at {pin} {
    lmap each [get_property $pin clocks] { get_full_name $each }
}

# SRAM CLOCK PINS
# Every clock pin of every macro, the BIST clocks included, found by name and not through the timer's
# registers, so that a BIST clock pin that no clock reaches is still seen.
set sram_pins {}
foreach cell [get_cells -filter "ref_name =~ RM_*"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[regexp {^[AB]_(BIST_)?CLK$} [get_property $pin lib_pin_name]]} { lappend sram_pins $pin }
    }
}

# SINKS BY DOMAIN
# Every register and SRAM clock pin that a fast clock reaches, apart from the controllers' own flops,
# which sit ahead of the controller on the PLL clock.
foreach clock {clk_dsp clk_fec} {
    set sinks {}
    set srams 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[string match u_occ_* [get_full_name $cell]]} continue
        if {[string match RM_* [get_property $cell ref_name]]} continue
        if {$clock ni [clocks_at $pin]} continue
        lappend sinks $pin
    }
    foreach pin $sram_pins {
        if {$clock ni [clocks_at $pin]} continue
        lappend sinks $pin
        incr srams
        set net [get_full_name [get_nets -of_objects $pin]]
        puts [format "clock_tree: %s %s sram_pin %s net %s arrival %.3f" $corner $clock [get_full_name $pin] $net \
            [get_property $pin arrival_max_rise]]

        # A BIST clock pin must share its port's leaf net, so that both pins see one edge.
        set name [get_property $pin lib_pin_name]
        if {[regsub {_BIST_CLK$} $name _CLK functional]} {
            set cell [get_cells -of_objects $pin]
            set partner [get_pins -quiet -of_objects $cell -filter "lib_pin_name == $functional"]
            set partner_net [expr {[llength $partner] ? [get_full_name [get_nets -quiet -of_objects $partner]] : "none"}]
            set verdict [expr {$partner_net eq $net ? "same" : "differs"}]
            puts "clock_tree: $corner $clock bist_net [get_full_name $pin] $verdict $net [get_full_name $cell]/$functional $partner_net"
        }
    }
    if {![llength $sinks]} { fail "$clock reaches no register" }

    set latest -1e9
    set earliest 1e9
    set widest 0
    set widest_net ""
    set nets {}
    foreach pin $sinks {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} { fail "$clock: no arrival at [get_full_name $pin]" }
        if {$arrival > $latest} { set latest $arrival; set latest_pin [get_full_name $pin] }
        set early [get_property $pin arrival_min_rise]
        if {$early < $earliest} { set earliest $early; set earliest_pin [get_full_name $pin] }
        set net [get_full_name [get_nets -of_objects $pin]]
        dict incr nets $net
    }
    dict for {net count} $nets {
        if {$count > $widest} { set widest $count; set widest_net $net }
    }
    puts [format "clock_tree: %s %s sinks %d srams %d leaf_nets %d widest_leaf %d %s" \
        $corner $clock [llength $sinks] $srams [dict size $nets] $widest $widest_net]
    puts [format "clock_tree: %s %s insertion %.3f at %s" $corner $clock $latest $latest_pin]
    puts [format "clock_tree: %s %s earliest %.3f at %s" $corner $clock $earliest $earliest_pin]
    puts [format "clock_tree: %s %s skew %.3f" $corner $clock [expr {$latest - $earliest}]]
    if {$latest <= 0.0} {
        puts "clock_tree: $corner $clock no clock tree: every arrival is ideal"
    } elseif {$widest > $tree_fanout_limit} {
        puts "clock_tree: $corner $clock no clock tree: $widest_net drives $widest sinks"
    }
}
puts "clock_tree: $corner done"
exit 0
