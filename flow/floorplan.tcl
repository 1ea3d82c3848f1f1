source flow/common.tcl
read_verilog $::env(NETLIST)
link_design bbrx
read_sdc constraints/func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# OUTLINE
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

# TRACKS
# On the cells' own grid: 0.48 um across and 0.42 um up on Metal1 to Metal5.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

source flow/macros.tcl
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
source flow/pins.tcl

# Scan flops go in before the grid, which the swap cannot follow.
source flow/scan_swap.tcl
source flow/power.tcl

save_stage 1_floorplan
