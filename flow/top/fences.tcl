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

# Fence the decoder and the posterior array with their logic
# A region holds only the cells of its group, so a fence of the decoder's
# registers alone pushed all of its logic out of the band, north of the
# posterior row and into the west strip. The group therefore takes every
# register of the decoder, the posterior array and the output unit, and
# every cell whose fan-out reaches their registers and macros alone. All
# other units stay outside the fence, so the demapper, the re-estimator and
# the hop table never enter the band.
set south_units {u_ldpc u_post_array u_output}

proc south_owned {inst units} {
  regexp {^([^.]+)} [$inst getName] -> unit
  return [expr {$unit in $units}]
}

# Trace the logic back from every register and macro input
# Each cell is marked with the sides whose registers or macros it feeds.
set side_of {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] && [$master getType] ne "BLOCK"} {
    continue
  }
  set side [expr {[south_owned $inst $south_units] ? "south" : "other"}]
  set frontier {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend frontier [$iterm getNet]
    }
  }
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set cell [$driver getInst]
        set cell_master [$cell getMaster]
        if {[$cell_master isSequential] || [$cell_master getType] ne "CORE"} {
          continue
        }
        set name [$cell getName]
        if {[dict exists $side_of $name] && $side in [dict get $side_of $name]} {
          continue
        }
        dict lappend side_of $name $side
        foreach term [$cell getITerms] {
          if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
            lappend next [$term getNet]
          }
        }
      }
    }
    set frontier $next
  }
}

# Draw the fence over the band and the area east of the rows
# The band runs between the capture bands of both posterior rows. East of
# the northern row the fence rises to the capture band of check-state
# macro 0.
source $::env(TOP_FLOW_DIR)/geometry.tcl
lassign [dict get $::floorplan decoder] band_y0 band_y1
lassign [dict get $::floorplan core] core_x0 core_y0 core_x1 core_y1
lassign [dict get $::floorplan check] check_x check_y
set margin [expr {$::env(TOP_HALO) + $::env(TOP_CAPTURE_DEPTH)}]
set east_x [expr {[dict get $::floorplan north_row_x1] + $::env(TOP_HALO)}]
set band_box [list $post_x0 [expr {$band_y0 + $margin}] $east_x [expr {$band_y1 - $margin}]]
set east_box [list $east_x [expr {$band_y0 + $margin}] $core_x1 [expr {$check_y - $margin}]]
set region [odb::dbRegion_create $block decoder_band]
# With the lane fence, lane_fence.tcl splits the group and draws both
# fences itself.
set decoder_boxes [list $band_box $east_box]
if {$::env(TOP_LANE_FENCE)} {
  set decoder_boxes {}
}
foreach box $decoder_boxes {
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
}
set group [odb::dbGroup_create $region decoder_band]
set registers 0
set logic 0
set shared 0
set outside 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst getGroup] ne "NULL" || [$master getType] ne "CORE" || [string match *slgcp* [$master getName]]} {
    continue
  }
  if {[$master isSequential]} {
    if {[south_owned $inst $south_units]} {
      $group addInst $inst
      incr registers
    }
  } elseif {[dict exists $side_of [$inst getName]]} {
    set sides [dict get $side_of [$inst getName]]
    if {$sides eq "south"} {
      $group addInst $inst
      incr logic
    } elseif {"south" in $sides} {
      incr shared
    } else {
      incr outside
    }
  }
}
puts [format "fences: %d registers and %d logic cells in the decoder fence, %d cells outside it, %d of them feeding both sides" \
  $registers $logic [expr {$outside + $shared}] $shared]
puts [format "fences: band %.1f %.1f %.1f %.1f, east %.1f %.1f %.1f %.1f" {*}$band_box {*}$east_box]

if {$::env(TOP_LANE_FENCE)} {
  source $::env(TOP_FLOW_DIR)/lane_fence.tcl
}

# Put the core reset synchronizer at the middle of the decoder band
# Its output resets every core register, and from the west end the farthest
# registers at the east end missed the recovery check by about 1 ns.
set centre_x [expr {([lindex [dict get $::floorplan core] 0] + [lindex [dict get $::floorplan core] 2]) / 2.0}]
set centre_y [expr {($band_y0 + $band_y1) / 2.0}]
set region [odb::dbRegion_create $block core_reset]
odb::dbBox_create $region [expr {round(($centre_x - 30) * $dbu)}] [expr {round(($centre_y - 30) * $dbu)}] \
  [expr {round(($centre_x + 30) * $dbu)}] [expr {round(($centre_y + 30) * $dbu)}]
set group [odb::dbGroup_create $region core_reset]
set reset_cells {}
foreach inst [$block getInsts] {
  if {[string match u_core_reset_sync.* [$inst getName]]} {
    lappend reset_cells $inst
  }
}
# The scan bypass multiplexer behind the synchronizer lost its module's
# name in synthesis. Left out of the fence, the placer put it about 2 mm
# away, and the placed reset path ran there and back (-1.12 ns into a
# lane's reset pin). It joins the fence, as does any other logic cell that
# the synchronizer's registers drive.
set bypass 0
foreach inst $reset_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      set cell [$load getInst]
      set master [$cell getMaster]
      if {[$load isInputSignal] && ![$master isSequential] && [$master getType] eq "CORE"
          && [lsearch -exact $reset_cells $cell] < 0} {
        lappend reset_cells $cell
        incr bypass
      }
    }
  }
}
foreach inst $reset_cells {
  if {[$inst getGroup] ne "NULL"} {
    [$inst getGroup] removeInst $inst
  }
  $group addInst $inst
}
puts [format "fences: core reset synchronizer at %.1f %.1f, with %d logic cells behind it" $centre_x $centre_y $bypass]

# Fence each lane's staging and phase registers over the lane
if {$::env(TOP_STAGING_FENCE)} {
  source $::env(TOP_FLOW_DIR)/staging_fence.tcl
}
