# Top timing repair after the clock tree

# Keep every clock net within the fanout limit
source $::env(TOP_FLOW_DIR)/clock_fanout.tcl

# Read the constraints again with the built tree
# The port budgets then count from the mean arrival at the registers.
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_wire_rc -clock -layer Metal5
estimate_parasitics -placement
source $::env(TOP_FLOW_DIR)/scan_ends.tcl

# Report the tree before repair
report_clock_latency -clock core_clk > $::env(REPORTS_DIR)/4_clock_latency.rpt
report_worst_slack -max
report_worst_slack -min

# Repair and legalize
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
report_tns
