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
