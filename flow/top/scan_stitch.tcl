# Top scan chains

# Stitch the top's own flops by location after global placement
# Chains 0 to 15 pass through the lanes in the netlist itself. Chain 31
# holds the fabric_clk flops, chains 16 to 30 the core_clk flops.
source $::env(FLOW_COMMON)/scan.tcl
set top_chains {}
for {set chain 16} {$chain < 31} {incr chain} {
  lappend top_chains [list core_clk "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
lappend top_chains {fabric_clk scan_in[31] scan_out[31]}
scan::stitch_chains $top_chains
scan::trace_chains $top_chains
