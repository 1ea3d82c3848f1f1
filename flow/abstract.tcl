source flow/common.tcl
read_db $build/6_final.odb
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# ABSTRACT
# The block's outline, pins and the metal it occupies, for the level above.
write_abstract_lef -bloat_occupied_layers $build/views/bbrx.lef

# CONSTRAINTS
# Each mode's constraints as the timer holds them after the tree, with the port budgets worked out from
# the mean clock arrival.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
write_sdc $build/views/bbrx_func.sdc
foreach mode {shift capture} {
    set_mode $mode
    read_sdc constraints/$mode.sdc
    write_sdc $build/views/bbrx_$mode.sdc
}
