# Top macro placement

source $::env(TOP_FLOW_DIR)/geometry.tcl
set block [ord::get_db_block]

# Place every macro by name and fix it
foreach placement [dict get $::floorplan placements] {
  lassign $placement inst x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "macros: %-36s %9.2f %9.2f %s" [$inst getName] $x $y $orientation]
}

# Keep the gaps between neighbouring macros of a row free of logic
# The blockages are soft, so repair buffers may still go there, while the
# bands facing the macro pins stay open for the capture registers.
set blockages 0
foreach row [dict get $::floorplan macro_rows] {
  foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    if {[$east_box xMin] <= [$west_box xMax]} {
      continue
    }
    set y0 [expr {max([$west_box yMin], [$east_box yMin])}]
    set y1 [expr {min([$west_box yMax], [$east_box yMax])}]
    set blockage [odb::dbBlockage_create $block [$west_box xMax] $y0 [$east_box xMin] $y1]
    $blockage setSoft
    incr blockages
  }
}
puts "macros: $blockages soft blockages between neighbours"
