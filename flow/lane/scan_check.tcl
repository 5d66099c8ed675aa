# Lane scan chain check on the routed database

read_db $::env(LANE_RESULTS)/6_final.odb
source $::env(FLOW_COMMON)/scan.tcl
scan::trace_chains {
  {core_clk scan_in[0] scan_out[0]}
  {core_clk scan_in[1] scan_out[1]}
}
