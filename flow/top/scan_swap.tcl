# Top scan flops

# Swap the flops for scan flops before the grid and placement
source $::env(FLOW_COMMON)/scan.tcl
scan::swap_flops scan_en
