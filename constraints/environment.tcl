# DRIVERS AND LOADS
# Every input, the clocks included, is driven as from the fabric tile's flop.
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]
