# HAND-OFF VIEWS
# One session for each corner: its SPEF and its Liberty model, timed in functional mode on the extracted
# wires without input drivers.
set view_corner $::env(CORNER)
set timing_view 1
source flow/common.tcl
read_db $build/6_final.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
source flow/extract.tcl
set views $build/views
extract_corners $views/bbrx
file rename -force $views/bbrx.$view_corner.spef $views/bbrx_$view_corner.spef
foreach corner [dict keys $capacitance_spread] {
    file delete $views/bbrx.$corner.spef
}
file delete $views/bbrx.spef

write_timing_model -library_name bbrx_$view_corner -cell_name bbrx $views/bbrx_$view_corner.lib
report_worst_slack -max
report_worst_slack -min

