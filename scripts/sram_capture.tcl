# SRAM capture report

# Load a placed stage of the top flow
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TOP_STAGE_DB) $::env(TOP_STAGE_SDC)

# Read the extracted wires of the routed top, or estimate them from the
# global routes or the placement
if {$::env(TOP_PARASITICS) eq "extracted"} {
  read_spef $::env(TOP_STAGE_SPEF)
  puts "parasitics: extracted"
} elseif {$::env(TOP_PARASITICS) eq "global_routing" && ![catch {estimate_parasitics -global_routing}]} {
  puts "parasitics: global routes"
} else {
  set_wire_rc -clock -layer Metal5
  estimate_parasitics -placement
  puts "parasitics: placement"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit $::env(TOP_CAPTURE_LIMIT_UM)

# Follow a net through repair buffers to the inputs that it really drives
proc endpoints {net} {
  set found {}
  foreach sink [$net getITerms] {
    if {![$sink isInputSignal]} {
      continue
    }
    set inst [$sink getInst]
    if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
          lappend found {*}[endpoints [$term getNet]]
        }
      }
    } else {
      lappend found $sink
    }
  }
  return $found
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Measure every read data pin to its capture register
# A read data bit must drive exactly one register input and nothing else,
# because the 6.4 ns clock-to-output leaves no room for logic or distance.
# Repair buffers on the way are allowed.
set rows {}
set faults 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set master [[$inst getMaster] getName]
  if {![string match RM_IHPSG13_* $master]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set outputs 0
  set direct 0
  set farthest 0.0
  set total 0.0
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^[AB]_DOUT\[} $pin] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set sinks [endpoints [$iterm getNet]]
    if {[llength $sinks] == 0} {
      continue
    }
    incr outputs
    if {[llength $sinks] == 1 && [[[[lindex $sinks 0] getInst] getMaster] isSequential]} {
      incr direct
    }
    lassign [centre [$iterm getBBox]] pin_x pin_y
    foreach sink $sinks {
      lassign [centre [$sink getBBox]] sink_x sink_y
      set distance [expr {(abs($sink_x - $pin_x) + abs($sink_y - $pin_y)) / double($dbu)}]
      set farthest [expr {max($farthest, $distance)}]
      set total [expr {$total + $distance}]
    }
  }
  if {$outputs == 0} {
    continue
  }

  # Take the worst setup slack through the macro's outputs
  set pins [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  set paths [find_timing_paths -through $pins -path_delay max -group_path_count 1]
  set slack [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
  lappend rows [list $name $outputs $direct [format %.1f [expr {$total / $outputs}]] [format %.1f $farthest] $slack]
  if {$direct != $outputs || $farthest > $limit || $slack eq "none" || $slack < 0} {
    incr faults
  }
}

# Write the table
set report [open $::env(TOP_REPORT) w]
set header [format "%-34s %7s %7s %9s %9s %9s" macro outputs direct "mean um" "far um" "slack ns"]
puts $report $header
puts $header
foreach row $rows {
  set line [format "%-34s %7s %7s %9s %9s %9s" {*}$row]
  puts $report $line
  puts $line
}
close $report
puts "sram_capture: [llength $rows] macros, $faults with a bit not captured directly, farther than $limit um or with negative slack"
if {$faults || [llength $rows] == 0} {
  exit 1
}
