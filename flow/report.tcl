set mode $::env(MODE)
set stage $::env(STAGE)
set placed [string match 2_* $stage]
set both_corners [expr {!$placed}]
source flow/common.tcl
read_db $build/$stage.odb
set ::clock_tree_built [expr {!$placed}]
read_sdc constraints/$mode.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# PARASITICS
# Estimated before routing. On a routed stage they are extracted with the sign-off's rules, and each
# corner reads them with its spread of capacitance.
if {$placed} {
    estimate_parasitics -placement
    set corners {{}}
} else {
    source flow/extract.tcl
    extract_corners $build/$stage
    set corners {slow fast}
}
set out $build/$stage.$mode

# SLACK BY CLOCK
set summary [open $out.timing.txt w]
puts $summary [format "%-14s %-9s %-9s %9s %10s %9s %9s" mode clock corner wns_ns tns_ns failing endpoints]
foreach side {max min} {
    foreach corner $corners {
        set worst {}
        set total {}
        set failing {}
        set endpoints {}
        set scope [expr {$corner eq "" ? {} : [list -corner $corner]}]
        foreach path [find_timing_paths -path_delay $side {*}$scope -group_path_count 1000000 -endpoint_path_count 1] {
            set clock [get_property $path endpoint_clock]
            set clock [expr {$clock eq "" ? "none" : [get_name $clock]}]
            set slack [get_property $path slack]
            if {![dict exists $worst $clock]} {
                dict set worst $clock $slack
                dict set total $clock 0.0
                dict set failing $clock 0
            }
            dict incr endpoints $clock
            dict set worst $clock [expr {min($slack, [dict get $worst $clock])}]
            if {$slack < 0} {
                dict set total $clock [expr {[dict get $total $clock] + $slack}]
                dict incr failing $clock
            }
        }
        foreach clock [lsort [dict keys $worst]] {
            puts $summary [format "%-14s %-9s %-9s %9.3f %10.3f %9d %9d" $mode/[expr {$side eq "max" ? "setup" : "hold"}] $clock \
                [expr {$corner eq "" ? "slow" : $corner}] [dict get $worst $clock] [dict get $total $clock] [dict get $failing $clock] [dict get $endpoints $clock]]
        }
    }
}
close $summary

# WORST PATHS
set scope [expr {$placed ? {} : {-corner slow}}]
report_checks -path_delay max {*}$scope -group_path_count 5 -fields {slew cap fanout} -digits 3 > $out.paths.txt
set scope [expr {$placed ? {} : {-corner fast}}]
report_checks -path_delay min {*}$scope -group_path_count 2 -digits 3 >> $out.paths.txt

# UNCONSTRAINED
# An endpoint may rest untimed in one mode if another mode times it; the flow compares the three lists.
check_setup -verbose -unconstrained_endpoints > $out.unconstrained.txt
check_setup -verbose > $out.checks.txt
