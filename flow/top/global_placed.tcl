# Top after global placement

source $::env(TOP_FLOW_DIR)/scan_stitch.tcl

# Release the fences once the cells stand in them
# Repair buffers join the group of the cell that they follow, so a fence
# kept to the end would hold every buffer of a capture register's long
# wire in the capture band beside its SRAM.
set block [ord::get_db_block]
set released 0
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
  incr released
}
puts "fences: $released released after global placement"
