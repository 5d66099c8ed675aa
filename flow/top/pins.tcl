# Top pin placement

source $::env(TOP_FLOW_DIR)/geometry.tcl
source $::env(TOP_FLOW_DIR)/pin_order.tcl
set block [ord::get_db_block]
set die [$block getDieArea]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]
lassign [dict get $::floorplan core] core_x0 core_y0 core_x1 core_y1

# Pins sit every third track of their layer, inside the die edge
set vertical_step 1.44
set horizontal_step 1.26
set pin_length 1.0
set inset [expr {$pin_length / 2.0}]

# Place a run of pins from a start point along one edge
proc place_run {pins layer x y dx dy size} {
  set placed 0
  foreach pin $pins {
    place_pin -pin_name $pin -layer $layer -location [list $x $y] -pin_size $size
    set x [expr {$x + $dx}]
    set y [expr {$y + $dy}]
    incr placed
  }
  return $placed
}

# Check that the order names every port once
set ordered [concat $pin_order(north) $pin_order(south) \
  $pin_order(west_ahb) $pin_order(west_clock) $pin_order(west_scan)]
set ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
set missing {}
foreach port $ports {
  if {$port ni $ordered} {
    lappend missing $port
  }
}
set unknown {}
foreach pin $ordered {
  if {$pin ni $ports} {
    lappend unknown $pin
  }
}
if {[llength $missing] || [llength $unknown]} {
  error "pins: not in pin_order.tcl: $missing; not in the design: $unknown"
}

# Centre the samples in the gap between sample macros 1 and 2
lassign [dict get $::floorplan sample_gap] gap_x0 gap_x1
set count [llength $pin_order(north)]
set x [expr {0.48 * round(($gap_x0 + $gap_x1 - ($count - 1) * $vertical_step) / 2.0 / 0.48)}]
set placed [place_run $pin_order(north) Metal2 $x [expr {$die_y1 - $inset}] $vertical_step 0 \
  [list 0.2 $pin_length]]

# Put the block stream east of the southern macro row
set x [expr {0.48 * round(([dict get $::floorplan south_row_x1] + 4 * [dict get $::floorplan halo]) / 0.48)}]
incr placed [place_run $pin_order(south) Metal2 $x $inset $vertical_step 0 [list 0.2 $pin_length]]

# Start the AHB pins near the south-west corner
set y [expr {0.42 * round(($core_y0 + [dict get $::floorplan halo]) / 0.42)}]
incr placed [place_run $pin_order(west_ahb) Metal3 $inset $y 0 $horizontal_step [list $pin_length 0.2]]

# Bring the core clock in at the middle of the decoder band
lassign [dict get $::floorplan decoder] band_y0 band_y1
set y [expr {0.42 * round(($band_y0 + $band_y1) / 2.0 / 0.42)}]
incr placed [place_run $pin_order(west_clock) Metal3 $inset $y 0 $horizontal_step [list $pin_length 0.2]]

# Centre the scan pins on the lane row
set count [llength $pin_order(west_scan)]
lassign [dict get $::floorplan lane_row] lane_y0 lane_y1
set y [expr {0.42 * round((($lane_y0 + $lane_y1) - ($count - 1) * $horizontal_step) / 2.0 / 0.42)}]
incr placed [place_run $pin_order(west_scan) Metal3 $inset $y 0 $horizontal_step [list $pin_length 0.2]]
puts "pins: $placed placed"
