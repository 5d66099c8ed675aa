# Lane timing repair after the clock tree

# Read the constraints again with the built tree
# The port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
source $::env(LANE_SDC)
estimate_parasitics -placement

# Report the tree
report_clock_latency -clock core_clk
report_clock_skew

# Repair and legalize
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
