# Top scan chains

# Stitch the top's own flops by location after global placement
# Top chains 0 to 2 * LANES - 1 pass through the lanes in the netlist itself.
# The rest hold the top's flops: chain 31 the fabric_clk flops, the others
# the core_clk flops. The bands of the order run east to west, because the
# lane row and the posterior rows block routes across the short side. All
# scan ports stand on the west edge, so each chain is folded to start and
# end there: a chain that ended 4.3 mm east of its port missed the output
# budget of scan_out in the functional mode by 1.05 ns.
source $::env(FLOW_COMMON)/scan.tcl
set scan::band_axis long
set scan::fold 1
# Timing repair removed the buffers of scan_in[11] and scan_in[12] in run
# 07, so that the ports drove a flop 2 mm away, and sign-off's electrical
# check failed on them; the port buffers are now kept as stitched.
set scan::keep_port_buffers 1
set lane_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "prx_fft_lane"} {
    incr lane_count
  }
}
set top_chains {}
for {set chain [expr {2 * $lane_count}]} {$chain < 31} {incr chain} {
  lappend top_chains [list core_clk "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
lappend top_chains {fabric_clk scan_in[31] scan_out[31]}
puts "scan: $lane_count lanes on chains 0 to [expr {2 * $lane_count - 1}], top flops on [llength $top_chains] chains"
scan::stitch_chains $top_chains
scan::trace_chains $top_chains
