# Lane scan chains

# Stitch two chains by location after global placement
source $::env(FLOW_COMMON)/scan.tcl
set lane_chains {
  {core_clk scan_in[0] scan_out[0]}
  {core_clk scan_in[1] scan_out[1]}
}
scan::stitch_chains $lane_chains

# Trace the chains
scan::trace_chains $lane_chains
