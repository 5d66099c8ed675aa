# Top global routing setup

# Add the lane boundary diodes, then set the routing layers
source $::env(TOP_FLOW_DIR)/lane_antennas.tcl
source $::env(TOP_FLOW_DIR)/fastroute.tcl
