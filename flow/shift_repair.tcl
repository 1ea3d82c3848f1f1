# SHIFT MODE REPAIR
# In shift mode scan_clk reaches every flop through all three trees, and the ring's tree is shorter than
# the controllers' trees. The chain links and the ring's paths into the fast domains then need hold
# padding that the functional constraints, which bound those crossings without a hold check, never ask
# for. In both test modes the reset pins bypass their synchronizers, and their assertion bound is timed
# only there. The functional constraints are dropped here and the shift constraints read in their place,
# so this comes last in a session.
set_mode shift
read_sdc constraints/shift.sdc
report_worst_slack -max
report_worst_slack -min
repair_timing -setup
repair_timing -hold -hold_margin 0.05
report_worst_slack -max
report_worst_slack -min
