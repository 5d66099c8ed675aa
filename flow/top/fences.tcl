# Top placement fences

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

# Keep the decoder's registers in the band between the posterior rows
# The placer otherwise puts the decoder east of the rows, next to the
# check-state macros, and the demapper in the band, so the forward's
# rotation runs from every posterior macro to the east end. Only the
# registers are fenced, and the logic between them follows. The fence
# stops at the capture bands of both posterior rows and runs to the east
# edge, past the end of the northern row, because the decoder's cells need
# more than the band between the rows.
source $::env(TOP_FLOW_DIR)/geometry.tcl
lassign [dict get $::floorplan decoder] band_y0 band_y1
set margin [expr {$halo + $::env(TOP_CAPTURE_DEPTH)}]
set decoder_box [list $post_x0 [expr {$band_y0 + $margin}] [lindex [dict get $::floorplan core] 2] [expr {$band_y1 - $margin}]]
set region [odb::dbRegion_create $block decoder_band]
odb::dbBox_create $region {*}[lmap value $decoder_box {expr {round($value * $dbu)}}]
set group [odb::dbGroup_create $region decoder_band]
set fenced 0
foreach inst [$block getInsts] {
  if {[string match u_ldpc.* [$inst getName]] && [[$inst getMaster] isSequential]
      && [$inst getGroup] eq "NULL" && ![string match *slgcp* [[$inst getMaster] getName]]} {
    $group addInst $inst
    incr fenced
  }
}
puts [format "fences: %d decoder registers in %.1f %.1f %.1f %.1f" $fenced {*}$decoder_box]

# Put the core reset synchronizer at the middle of the decoder band
# Its output resets every core register, and from the west end the farthest
# registers at the east end missed the recovery check by about 1 ns.
set centre_x [expr {([lindex [dict get $::floorplan core] 0] + [lindex [dict get $::floorplan core] 2]) / 2.0}]
set centre_y [expr {($band_y0 + $band_y1) / 2.0}]
set region [odb::dbRegion_create $block core_reset]
odb::dbBox_create $region [expr {round(($centre_x - 30) * $dbu)}] [expr {round(($centre_y - 30) * $dbu)}] \
  [expr {round(($centre_x + 30) * $dbu)}] [expr {round(($centre_y + 30) * $dbu)}]
set group [odb::dbGroup_create $region core_reset]
foreach inst [$block getInsts] {
  if {[string match u_core_reset_sync.* [$inst getName]]} {
    $group addInst $inst
  }
}
puts [format "fences: core reset synchronizer at %.1f %.1f" $centre_x $centre_y]
