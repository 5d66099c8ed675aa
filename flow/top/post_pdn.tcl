# Top grid additions after the grid builder

# Thin the supply stacks between the lane row's ends, then join the lanes'
# straps to the top's
if {$::env(TOP_STACK_STEP) > 1} {
  source $::env(TOP_FLOW_DIR)/rail_stacks.tcl
}
source $::env(TOP_FLOW_DIR)/lane_vias.tcl
