# An endpoint that no mode times fails the flow. Each mode's list comes from its timing report.
set lists {}
foreach path $argv {
    set names {}
    foreach line [split [read [open $path]] \n] {
        if {[regexp {^\s+(\S+)$} $line -> name]} { lappend names $name }
    }
    lappend lists $names
}
set untimed [lindex $lists 0]
foreach names [lrange $lists 1 end] {
    set untimed [lmap name $untimed { if {$name in $names} { set name } else continue }]
}
if {[llength $untimed]} {
    puts "endpoints timed in no mode: [llength $untimed]"
    puts [join [lrange $untimed 0 19] \n]
    exit 1
}
puts "every endpoint is timed in some mode"
