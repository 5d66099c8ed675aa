# Staging fences over the lanes
#
# Each lane's staging word (64 registers with the pending and first flags)
# and its phase registers (32) were left by the placer wherever their
# balanced nets put them: on run top-11 those of lanes 1 and 3 stood in the
# area east of the lane row and those of lanes 0 and 2 in the west strip,
# so each lane's 64 read bits, its 16 staged bits and 32 phase bits ran
# along the capture band, and the band's gcells at the lanes' pins and at
# the row's east end were the most overflowed of the global route. Each
# lane's registers, with the logic cells whose every load is among them,
# are therefore fenced into the capture band over that lane, between the
# lane's halo (plus TOP_STAGING_ROWS rows kept for the north clock trunk)
# and the SRAM capture fences. The read data then arrives from the macro
# pair above, and only the shared phase and read buses run along the band.
# Sourced by fences.tcl.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo $::env(TOP_HALO)
set row 3.78

# The sample macros' lowest edge
set sample_y1 1e12
foreach inst [$block getInsts] {
  if {[string match u_sample_store.u_sram_* [$inst getName]] && [[$inst getMaster] getType] eq "BLOCK"} {
    set sample_y1 [expr {min($sample_y1, [[$inst getBBox] yMin])}]
  }
}
set sample_y1 [expr {$sample_y1 / double($dbu)}]

proc staging_pull {members} {
  for {set level 0} {$level < 3} {incr level} {
    set add {}
    dict for {name inst} $members {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[$net getSigType] ne "SIGNAL"} continue
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} continue
          set cell [$driver getInst]
          set master [$cell getMaster]
          if {[$master isSequential] || [$master getType] ne "CORE" || [$cell getGroup] ne "NULL"
              || [string match *slgcp* [$master getName]]} continue
          if {[dict exists $members [$cell getName]]} continue
          set only 1
          foreach out [$cell getITerms] {
            if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
            foreach load [[$out getNet] getITerms] {
              if {[$load isInputSignal] && ![dict exists $members [[$load getInst] getName]]} {
                set only 0
                break
              }
            }
          }
          if {$only} {
            dict set add [$cell getName] $cell
          }
        }
      }
    }
    if {[dict size $add] == 0} break
    set members [dict merge $members $add]
  }
  return $members
}

set lane 0
while {1} {
  set lane_inst [$block findInst "gen_lane\[$lane\].u_lane"]
  if {$lane_inst eq "NULL"} break
  set box [$lane_inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y0 [expr {[$box yMax] / double($dbu) + $halo + $::env(TOP_STAGING_ROWS) * $row}]
  set y1 [expr {$sample_y1 - $halo - $::env(TOP_CAPTURE_DEPTH)}]
  set members {}
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || ![[$inst getMaster] isSequential]} continue
    set name [string map {\\ {}} [$inst getName]]
    if {[string first "u_sample_store.gen_lane\[$lane\]." $name] == 0} {
      dict set members [$inst getName] $inst
    } elseif {[regexp {^u_sample_store\.lane_phase_(start|step)\[(\d+)\]} $name -> kind bit] && $bit / 16 == $lane} {
      dict set members [$inst getName] $inst
    }
  }
  set registers [dict size $members]
  set members [staging_pull $members]
  set region [odb::dbRegion_create $block staging_$lane]
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region staging_$lane]
  set area 0.0
  dict for {name inst} $members {
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  puts [format "staging: lane %d, %d registers and %d logic cells, %.0f um2 in %.1f %.1f %.1f %.1f (%.2f)" \
    $lane $registers [expr {[dict size $members] - $registers}] $area $x0 $y0 $x1 $y1 \
    [expr {$area / (($x1 - $x0) * ($y1 - $y0))}]]
  incr lane
}
