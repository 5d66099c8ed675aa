# Lane pins on the north edge

# Pick the pin groups
# The sample inputs and the scan ports sit at the west end, where the sample
# band and the scan wiring arrive. The bins leave at the east end towards
# the demapper. The clock enters in the middle so that the tree is balanced.
set west_pins {
  scan_in[0] scan_in[1] scan_out[0] scan_out[1] scan_en core_rst_n
  lane_enable sample_valid sample_first
}
foreach bus {sample_i sample_q} {
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend west_pins "$bus\[$bit\]"
  }
}
foreach bus {phase_start phase_step} {
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend west_pins "$bus\[$bit\]"
  }
}
set east_pins {bin_valid}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend east_pins "bin_tone\[$bit\]"
}
foreach bus {bin_i bin_q} {
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend east_pins "$bus\[$bit\]"
  }
}

# Check that every port has a place
set block [ord::get_db_block]
set planned [concat $west_pins $east_pins core_clk]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {$name ni $planned} {
    error "pins: port $name has no place in the pin plan"
  }
}

# Place the pins on Metal4 tracks, four tracks apart
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
set top [expr {[$die yMax] / double($units)}]
set right [expr {[$die xMax] / double($units)}]
set track 0.48
set step [expr {4 * $track}]
set x [expr {10 * $step}]
foreach pin $west_pins {
  place_pin -pin_name $pin -layer Metal4 -location [list $x $top] -pin_size {0.24 1.0} -force_to_die_boundary
  set x [expr {$x + $step}]
}
set x [expr {round($right / 2 / $track) * $track}]
place_pin -pin_name core_clk -layer Metal4 -location [list $x $top] -pin_size {0.24 1.0} -force_to_die_boundary
set x [expr {round(($right - 10 * $step - ([llength $east_pins] - 1) * $step) / $track) * $track}]
foreach pin $east_pins {
  place_pin -pin_name $pin -layer Metal4 -location [list $x $top] -pin_size {0.24 1.0} -force_to_die_boundary
  set x [expr {$x + $step}]
}
puts "pins: [llength $planned] pins placed on the north edge"
