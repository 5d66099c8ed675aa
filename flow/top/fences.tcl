# SRAM capture bands

# Fence each SRAM's capture cells into the band that faces its pins
# The placer otherwise pulls the registers towards their loads, up to 1.4 mm
# from the pins, where the 6.4 ns read does not fit. The band starts at the
# halo and is at most TOP_CAPTURE_DEPTH deep. A read bit's cells are those up
# to and including its first register.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(TOP_HALO) * $dbu)}]
set depth [expr {round($::env(TOP_CAPTURE_DEPTH) * $dbu)}]
set fenced 0
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }

  # Collect the cells from each read data pin to its register
  set members {}
  foreach iterm [$inst getITerms] {
    if {![regexp {^[AB]_DOUT\[} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set frontier [list [$iterm getNet]]
    for {set level 0} {$level < 3 && [llength $frontier]} {incr level} {
      set next {}
      foreach net $frontier {
        foreach sink [$net getITerms] {
          if {![$sink isInputSignal]} {
            continue
          }
          set cell [$sink getInst]
          if {[[$cell getMaster] getType] eq "BLOCK"} {
            continue
          }
          dict set members [$cell getName] $cell
          if {![[$cell getMaster] isSequential]} {
            foreach term [$cell getITerms] {
              if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                lappend next [$term getNet]
              }
            }
          }
        }
      }
      set frontier $next
    }
  }
  if {[dict size $members] == 0} {
    continue
  }

  # Draw the band on the pin side
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set y0 [expr {[$box yMax] + $halo}]
    set y1 [expr {$y0 + $depth}]
  } else {
    set y1 [expr {[$box yMin] - $halo}]
    set y0 [expr {$y1 - $depth}]
  }
  set name "capture_[string map {. _ \\ {} [ {} ] {}} [$inst getName]]"
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [$box xMin] $y0 [$box xMax] $y1
  set group [odb::dbGroup_create $region $name]
  dict for {cell_name cell} $members {
    $group addInst $cell
  }
  incr fenced [dict size $members]
}
puts "capture: $fenced cells fenced beside their SRAMs"
