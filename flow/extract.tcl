# EXTRACTION BY CORNER
# The routed wires are extracted once with the kit's rules, which sign-off also uses, and each corner
# reads the result with the capacitance spread that sign-off gives that rules file: 12% more at the slow
# corner (max RC) and 12% less at the fast one (min RC).
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set capacitance_spread {slow 1.12 fast 0.88}

proc extract_corners {stem} {
    global extraction_rules capacitance_spread loaded_corners
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $stem.spef
    set text [read [open $stem.spef]]
    dict for {corner scale} $capacitance_spread {
        set file [open $stem.$corner.spef w]
        puts -nonewline $file [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
        close $file
        if {[llength $loaded_corners] > 1} {
            read_spef -corner $corner $stem.$corner.spef
        } elseif {$corner in $loaded_corners} {
            read_spef $stem.$corner.spef
        }
    }
}
