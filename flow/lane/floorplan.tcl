# Lane floorplan additions

# Swap the flops for scan flops
# This runs before the power grid, and before placement so that the
# placer sees the final cell sizes.
source $::env(FLOW_COMMON)/scan.tcl
scan::swap_flops scan_en
