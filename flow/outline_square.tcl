# SQUARE OUTLINE: THE DERIVATIVE
# A square die of the wide outline's core area, so that the same cells and SRAMs stand at the same 52%
# (specification, Derivative in a square outline), derived again for release 1.5's self-test: a die of
# 2,059.68 um a side (613 steps of 3.36 um, the common multiple of the 0.48 um and 0.42 um track
# pitches) with the core inside the 35 um margin on the site and row grid.
set die_width 2059.68
set die_height 2059.68

# With 784 um wide SRAMs only two macro columns fit across the core, so the east column cannot stand
# beside the symbol buffers as on the wide outline. It is hung from the north instead: the staging
# macro's top edge stands north_clearance below the core's top, as on the wide outline (122.4 um), the
# traceback macro and the Viterbi region under it, and the FIFO pair at the foot of the column, above
# the symbol buffers' upper row. The estimator macro is centred between the core's west edge and the
# FIFO pair.
set east_column north
set north_clearance 122.4
set chest_x centred
