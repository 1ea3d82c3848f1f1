# WIDE OUTLINE: THE BLOCK'S RELEASE
# The 2:1 die at 52% utilization of release 1.1 (specification, Floorplan and clocking).
set die_width 2889.60
set die_height 1444.80

# The soft-bit FIFO pair stands on the core's south edge at the east, the traceback and staging macros
# above it, and the estimator macro at a fixed distance from the core's west edge.
set east_column south
set chest_x 650.0
