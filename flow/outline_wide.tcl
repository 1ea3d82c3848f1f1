# WIDE OUTLINE: THE BLOCK'S RELEASE
# The 2:1 die at 52% utilization, derived again for release 1.5's self-test (specification, Memory
# self-test, Size): 868 by 434 steps of 3.36 um.
set die_width 2916.48
set die_height 1458.24

# The soft-bit FIFO pair stands on the core's south edge at the east, the traceback and staging macros
# above it, and the estimator macro at a fixed distance from the core's west edge.
set east_column south
set chest_x 650.0
