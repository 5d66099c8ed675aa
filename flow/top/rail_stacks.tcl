# Supply stacks between the lane row's ends
#
# Every Metal1 rail is joined to each TopMetal1 strap above it by a stack of
# vias with pads on Metal2 to Metal5. A column of such stacks closes the
# vertical tracks under the strap on Metal2 and Metal4 and takes about 4 of
# 31 horizontal tracks of a 7.2 um gcell, and there is one column every
# 22.68 um. Between the lane row's ends the capture band and the decoder band
# carried more wire than their layers held (runs/grt-02.rst), so there each
# rail keeps the stacks under every TOP_STACK_STEP-th strap pair only and
# stays joined every TOP_STACK_STEP strap pitches. A rail that would lose
# all of its stacks keeps them. The TopMetal1 straps stay.
# Sourced after the grid is built and before the lane vias are added.

source $::env(TOP_FLOW_DIR)/geometry.tcl

set step $::env(TOP_STACK_STEP)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {round($::env(TOP_STRAP_PITCH) * $dbu)}]
set x0 [expr {round([dict get $::floorplan lane_x0] * $dbu)}]
set x1 [expr {round([dict get $::floorplan lane_row_x1] * $dbu)}]

set dropped 0
set removed 0
set kept_alone 0
set rail_count 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]

  # The net's straps, its rails by height, and every other shape
  set straps {}
  set rails {}
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [expr {[$box isVia] ? "" : [[$box getTechLayer] getName]}]
      if {$layer eq "TopMetal1"} {
        lappend straps [list [$box xMin] [$box xMax]]
      } elseif {$layer eq "Metal1"} {
        dict lappend rails [expr {[$box yMin] + [$box yMax]}] [list [$box xMin] [$box xMax]]
        incr rail_count
      } else {
        lappend shapes $box
      }
    }
  }

  # Group the vias and pads between the row's ends into stacks by rail and strap
  set stacks {}
  foreach box $shapes {
    set xc [expr {([$box xMin] + [$box xMax]) / 2}]
    set y2 [expr {[$box yMin] + [$box yMax]}]
    if {$xc < $x0 || $xc > $x1 || ![dict exists $rails $y2]} {
      continue
    }
    set strap_x ""
    foreach strap $straps {
      if {$xc >= [lindex $strap 0] && $xc <= [lindex $strap 1]} {
        set strap_x [lindex $strap 0]
        break
      }
    }
    if {$strap_x eq ""} {
      continue
    }
    set rail ""
    foreach span [dict get $rails $y2] {
      if {$xc >= [lindex $span 0] && $xc <= [lindex $span 1]} {
        set rail [list $y2 {*}$span]
        break
      }
    }
    if {$rail ne ""} {
      dict lappend stacks $rail [list $strap_x $box]
    }
  }

  # Keep every step-th strap pair's stacks on each rail
  dict for {rail entries} $stacks {
    set keep 0
    set drop {}
    set seen {}
    foreach entry $entries {
      lassign $entry strap_x box
      if {(($strap_x - $x0) / $pitch) % $step == 0} {
        incr keep
      } else {
        lappend drop $box
        dict set seen $strap_x 1
      }
    }
    if {$keep == 0} {
      incr kept_alone [dict size $seen]
      continue
    }
    incr dropped [dict size $seen]
    foreach box $drop {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
if {$dropped == 0} {
  error "rail_stacks: no stack found between the lane row's ends"
}
puts [format "rail_stacks: %d stacks (%d shapes) dropped between x %.2f and %.2f um, %d kept as a rail's only ones, %d rails" \
  $dropped $removed [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] $kept_alone $rail_count]
