# Top after global placement

# Put each SRAM's capture registers over their own pins
# A capture fence spans the whole macro, so the placer left registers up to
# 700 um along it from the pin that they capture. Each register now stands
# in the first free row beside the macro, centred on its pin, and detailed
# placement spreads the ones that overlap.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(TOP_HALO) * $dbu)}]
set core [$block getCoreArea]
set site [expr {round(0.48 * $dbu)}]
set row [expr {round(3.78 * $dbu)}]
set moved 0
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set offset [expr {[$box yMax] + $halo - [$core yMin]}]
    set y [expr {[$core yMin] + ($offset + $row - 1) / $row * $row}]
  } else {
    set offset [expr {[$box yMin] - $halo - [$core yMin]}]
    set y [expr {[$core yMin] + $offset / $row * $row - $row}]
  }
  foreach iterm [$inst getITerms] {
    if {![regexp {^[AB]_DOUT\[} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    foreach sink [[$iterm getNet] getITerms] {
      set cell [$sink getInst]
      if {![$sink isInputSignal] || ![[$cell getMaster] isSequential]} {
        continue
      }
      set x [expr {$pin_x - [[$cell getMaster] getWidth] / 2 - [$core xMin]}]
      $cell setLocation [expr {[$core xMin] + $x / $site * $site}] $y
      incr moved
    }
  }
}
puts "capture: $moved registers placed over their SRAM pins"

# Put the sample port registers under their pins
# The placer left 12 of the registers that the s_axis ports feed or that
# drive them beside the logic that they feed, up to 1.8 mm from their pins
# on the north edge. Their clock branch then spread over the same distance,
# and sign-off's port skew reached 0.559 ns against 0.5 (run 09). Each such
# register, with the logic between it and its pins, now stands in the rows
# under the mean of its pins, and detailed placement spreads them. The
# search runs up to eight cells deep: at four it missed two of the 71
# registers behind the ports' input buffers, which the placer had left
# 1.8 mm east, and their clock branch's tree spread there too (trial 10f).
proc port_path_cells {bterm} {
  set backwards [expr {[$bterm getIoType] eq "OUTPUT"}]
  set cells {}
  set seen {}
  set frontier [list [$bterm getNet]]
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {$backwards == [$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} {
          continue
        }
        dict set cells [$inst getName] $inst
        if {[$master isSequential]} {
          continue
        }
        foreach term [$inst getITerms] {
          if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "SIGNAL"
              && (($backwards && [$term isInputSignal]) || (!$backwards && [$term isOutputSignal]))} {
            lappend next [$term getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return [dict values $cells]
}
set port_x {}
foreach bterm [$block getBTerms] {
  if {![string match s_axis_* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  foreach inst [port_path_cells $bterm] {
    dict lappend port_x [$inst getName] $x
  }
}
set port_y [expr {[$core yMax] - 2 * $row}]
set moved 0
set far 0
dict for {name xs} $port_x {
  set inst [$block findInst $name]
  set x [expr {round(double([tcl::mathop::+ {*}$xs]) / [llength $xs])}]
  lassign [$inst getLocation] old_x old_y
  if {abs($old_x - $x) + abs($old_y - $port_y) > 200 * $dbu} {
    incr far
  }
  $inst setLocation [expr {[$core xMin] + ($x - [$core xMin]) / $site * $site}] $port_y
  incr moved
}
puts "ports: $moved cells of the s_axis ports placed under their pins, $far of them from over 200 um away"

# Release the fences once the cells stand in them
# Repair buffers join the group of the cell that they follow, so a fence
# kept to the end would hold every buffer of a capture register's long
# wire in the capture band beside its SRAM.
set released 0
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
  incr released
}
puts "fences: $released released after global placement"

source $::env(TOP_FLOW_DIR)/scan_stitch.tcl
