# Antenna diodes at the lane boundary

# Diodes on every net across a lane's edge
# The kit's antenna deck counts the lane's output driver even where only a
# higher metal joins it, so a long top wire on a lane output or input can
# break the rule in the GDS while the flow's check passes. A diode beside
# each lane input pin and beside each gate that a lane output drives
# protects those gates whatever layer the router joins them on.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} {
  error "lane_antennas: no sg13g2_antennanp in the library"
}
set diodes {}

proc add_diode {block master net name x y group} {
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  return $inst
}

# Place each diode on the row just beyond its pin
# The lanes' pins sit on their north edge, so a diode for an input goes
# north of the halo, on the rows that the capture fences leave free.
set halo [expr {round($::env(TOP_HALO) * $dbu)}]
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "prx_fft_lane"} {
    continue
  }
  set lane_box [$lane getBBox]
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    if {[$iterm isInputSignal]} {
      set y [expr {[$lane_box yMax] + $halo}]
      lappend diodes [add_diode $block $diode_master $net \
        "lane_diode_[llength $diodes]" $pin_x $y NULL]
      continue
    }
    foreach sink [$net getITerms] {
      set inst [$sink getInst]
      if {$inst eq $lane || ![$sink isInputSignal]} {
        continue
      }
      set sink_box [$inst getBBox]
      lappend diodes [add_diode $block $diode_master $net \
        "lane_diode_[llength $diodes]" [$sink_box xMax] [$sink_box yMin] [$inst getGroup]]
    }
  }
}
puts "lane_antennas: [llength $diodes] diodes on the lanes' nets"

# Connect supplies and legalize the new cells
global_connect
detailed_placement
check_placement
