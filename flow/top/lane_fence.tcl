# Decoder lane fence
#
# The forward's paths start at the posterior macros' capture registers and
# end in the decoder lanes, and every output group of the read rotator takes
# data from every macro column for one shift or another. Left to the placer
# in the band and the whole area east of the rows, the lanes spread to the
# east edge, and the worst forward path ran 5.8 mm. The lanes, both
# rotators, the forward and the posterior array's own logic are therefore
# fenced into an area that holds them at TOP_LANE_DENSITY and no more: the
# band between the posterior rows and as much of the area east of the rows
# as the remaining cells need. The rest of the decoder group keeps the far
# east part. The fence leaves the west strip free: with the strip's part
# at the band's height fenced as well (run 08b), the strip's routes between
# the north and the south of the core crossed the lane row instead, and
# global routing overflowed by 9,949 edges.
#
# Fencing each macro column's lanes under its own macros filled the band to
# over 90%, and keeping the lanes' stored differences and prefetch registers
# in the east area instead overflowed global routing by 282,614 edges, so
# the lanes stay whole and share one fence.
#
# A register belongs to the lane fence by its name: a decoder lane, the
# forward's entries and flags, the rotators' controls and the posterior
# array's cells. Every other cell of the decoder group joins it when all the
# registers and macros that it feeds belong to it, or, failing that, when
# all the registers and macros that feed it do and it feeds no register
# outside it. Sourced by fences.tcl, whose variables it reads.

proc fence_label {inst} {
  set name [string map {\\ {}} [$inst getName]]
  foreach pattern {{^u_ldpc\.g_lane\[} {^u_ldpc\.forward_} {^u_ldpc\.u_(read|write)_rotate\.} {^u_post_array\.}} {
    if {[regexp $pattern $name]} {
      return lane
    }
  }
  return other
}

proc fence_boundary {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [$master getType] ne "CORE"}]
}

# Label every register and macro, then trace the logic both ways
set fence_labels {}
set sources {}
set sinks {}
foreach inst [$block getInsts] {
  if {![fence_boundary $inst]} {
    continue
  }
  set label [fence_label $inst]
  dict set fence_labels [$inst getName] $label
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      dict lappend sources $label $net
    } elseif {[$iterm isInputSignal]} {
      dict lappend sinks $label $net
    }
  }
}

# feeds: the labels of the registers and macros that a cell feeds
# fed_by: the labels of those that feed it
set feeds {}
set fed_by {}
foreach label {lane other} {
  set seen {}
  set frontier [expr {[dict exists $sinks $label] ? [dict get $sinks $label] : {}}]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set cell [$driver getInst]
        if {[fence_boundary $cell]} {
          continue
        }
        set name [$cell getName]
        if {[dict exists $seen $name]} {
          continue
        }
        dict set seen $name 1
        dict lappend feeds $name $label
        foreach term [$cell getITerms] {
          if {[$term isInputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "SIGNAL"} {
            lappend next [$term getNet]
          }
        }
      }
    }
    set frontier $next
  }
  set seen {}
  set frontier [expr {[dict exists $sources $label] ? [dict get $sources $label] : {}}]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set cell [$load getInst]
        if {[fence_boundary $cell]} {
          continue
        }
        set name [$cell getName]
        if {[dict exists $seen $name]} {
          continue
        }
        dict set seen $name 1
        dict lappend fed_by $name $label
        foreach term [$cell getITerms] {
          if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "SIGNAL"} {
            lappend next [$term getNet]
          }
        }
      }
    }
    set frontier $next
  }
}

# The labels that a register's output reaches
proc register_feeds {inst fence_labels feeds} {
  set labels {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set name [[$load getInst] getName]
      if {[dict exists $fence_labels $name]} {
        lappend labels [dict get $fence_labels $name]
      } elseif {[dict exists $feeds $name]} {
        lappend labels {*}[dict get $feeds $name]
      }
    }
  }
  return [lsort -unique $labels]
}

# Move the lane fence's cells out of the decoder group
set lane_cells {}
set lane_area 0.0
foreach inst [$group getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set label other
  if {[$master isSequential]} {
    set label [dict get $fence_labels $name]
    if {$label eq "other" && [register_feeds $inst $fence_labels $feeds] eq "lane"} {
      set label lane
    }
  } else {
    set out [expr {[dict exists $feeds $name] ? [lsort -unique [dict get $feeds $name]] : {}}]
    set in [expr {[dict exists $fed_by $name] ? [lsort -unique [dict get $fed_by $name]] : {}}]
    if {$out eq "lane" || ("other" ni $out && $in eq "lane")} {
      set label lane
    }
  }
  if {$label eq "other"} {
    continue
  }
  lappend lane_cells $inst
  set lane_area [expr {$lane_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}

# Draw the fence: the band from its west end, then east of the rows up to
# the width that the density needs
set lane_y0 [expr {$band_y0 + $margin}]
set lane_y1 [expr {$band_y1 - $margin}]
set fence_x0 $post_x0
set needed [expr {$lane_area / $::env(TOP_LANE_DENSITY)}]
set lane_x1 [expr {$fence_x0 + $needed / ($lane_y1 - $lane_y0)}]
if {$lane_x1 < $east_x} {
  set lane_x1 $east_x
}
if {$lane_x1 > $core_x1 - 200.0} {
  error [format "lane_fence: the lane fence needs %.0f um2 and reaches %.1f um" $needed $lane_x1]
}
set lane_region [odb::dbRegion_create $block decoder_lanes]
odb::dbBox_create $lane_region [expr {round($fence_x0 * $dbu)}] [expr {round($lane_y0 * $dbu)}] \
  [expr {round($lane_x1 * $dbu)}] [expr {round($lane_y1 * $dbu)}]
set lane_group [odb::dbGroup_create $lane_region decoder_lanes]
foreach inst $lane_cells {
  $group removeInst $inst
  $lane_group addInst $inst
}

# The rest of the decoder group keeps the area east of the lane fence
odb::dbBox_create $region [expr {round($lane_x1 * $dbu)}] [expr {round($lane_y0 * $dbu)}] \
  [expr {round($core_x1 * $dbu)}] [expr {round(([lindex $east_box 3]) * $dbu)}]
puts [format "lane_fence: lane fence %.1f to %.1f um by %.1f to %.1f um, %d cells, %.0f um2 at %.0f%%" \
  $fence_x0 $lane_x1 $lane_y0 $lane_y1 [llength $lane_cells] $lane_area \
  [expr {100.0 * $lane_area / (($lane_x1 - $fence_x0) * ($lane_y1 - $lane_y0))}]]
puts [format "lane_fence: %d cells stay in the decoder area east of %.1f um" [llength [$group getInsts]] $lane_x1]
