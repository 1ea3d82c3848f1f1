# DRIVERS AND LOADS
# Every input, the clocks included, is driven as from the fabric tile's flop. The block's timing views
# are written without the drivers, because a timing model counts the driver into every arc of its port.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]
