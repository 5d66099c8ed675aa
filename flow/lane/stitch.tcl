# Lane scan chains

# Stitch two chains by location after global placement
source $::env(FLOW_COMMON)/scan.tcl
scan::stitch_chains {
  {core_clk scan_in[0] scan_out[0]}
  {core_clk scan_in[1] scan_out[1]}
}
