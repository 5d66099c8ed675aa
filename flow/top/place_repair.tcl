# Top timing repair at placement
#
# Repair of slew, capacitance and fanout alone left the placed top 4.6 to
# 5.7 ns short of the period at the slow corner: long wires between units
# behind single-strength gates, and the reset and scan enable nets buffered
# as chains. Setup is repaired here on the placement's estimates, with ideal
# clocks. Hold waits for the clock tree, so no hold margin is passed.
# Legalizing the first repair's cells moved some of them far, so the
# legalized placement is repaired once more, and detailed placement then
# legalizes only the few cells of that second pass.
proc place_repair {} {
  set args {-setup -setup_margin 0 -repair_tns 100 -verbose}
  if {[info exists ::env(MATCH_CELL_FOOTPRINT)] && $::env(MATCH_CELL_FOOTPRINT)} {
    lappend args -match_cell_footprint
  }
  estimate_parasitics -placement
  report_worst_slack -max
  repair_timing {*}$args
}

# Keep the ports' own buffers through the repair
# Rebuilding logic took the input buffers off six sample ports whose logic
# stood under their pins (trial 12c), which sign-off's port buffer check
# fails.
set port_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend port_buffers $inst
    }
  }
}
puts "place_repair: [llength $port_buffers] port buffers kept"

place_repair
detailed_placement
check_placement -verbose
place_repair
report_worst_slack -max
report_tns

foreach inst $port_buffers {
  $inst setDoNotTouch 0
}
