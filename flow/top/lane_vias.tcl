# Lane supply vias

# The grid builder makes no vias between parallel straps, and a lane's
# vertical Metal5 supply straps lie under the top's vertical TopMetal1
# straps. Each overlap of the same net gets blocks of TopVia1 cuts here.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set cut [expr {round(0.42 * $dbu)}]
set below [expr {round(0.10 * $dbu)}]
set above [expr {round(0.42 * $dbu)}]
set block_pitch [expr {round(10.08 * $dbu)}]
set block_rows 4

# Find the TopMetal1 straps of each supply net
set straps {VDD {} VSS {}}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
        dict lappend straps $net_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# Make one via block for each number of cut columns
proc lane_via {block tech columns rows cut below above} {
  set name "lane_topvia1_${columns}x$rows"
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set via [odb::dbVia_create $block $name]
  set params [odb::dbViaParams]
  $params setBottomLayer [$tech findLayer Metal5]
  $params setCutLayer [$tech findLayer TopVia1]
  $params setTopLayer [$tech findLayer TopMetal1]
  $params setXCutSize $cut
  $params setYCutSize $cut
  $params setXCutSpacing $cut
  $params setYCutSpacing $cut
  $params setXBottomEnclosure $below
  $params setYBottomEnclosure $below
  $params setXTopEnclosure $above
  $params setYTopEnclosure $above
  $params setNumCutCols $columns
  $params setNumCutRows $rows
  $via setViaParams $params
  return $via
}

# Drop via blocks along every overlap of a lane strap and a top strap
set blocks 0
set lanes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "prx_fft_lane"} {
    continue
  }
  if {[$inst getOrient] ne "R0"} {
    error "lane_vias: [$inst getName] is not in R0"
  }
  lassign [$inst getOrigin] origin_x origin_y
  set joined {VDD 0 VSS 0}
  foreach mterm [[$inst getMaster] getMTerms] {
    set net_name [$mterm getName]
    if {$net_name ni {VDD VSS}} {
      continue
    }
    set net [$block findNet $net_name]
    set swire [odb::dbSWire_create $net ROUTED]
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[[$geometry getTechLayer] getName] ne "Metal5"} {
          continue
        }
        set x0 [expr {$origin_x + [$geometry xMin]}]
        set x1 [expr {$origin_x + [$geometry xMax]}]
        set y0 [expr {$origin_y + [$geometry yMin]}]
        set y1 [expr {$origin_y + [$geometry yMax]}]
        foreach strap [dict get $straps $net_name] {
          lassign $strap sx0 sy0 sx1 sy1
          set cut_x0 [expr {max($x0 + $below, $sx0 + $above)}]
          set cut_x1 [expr {min($x1 - $below, $sx1 - $above)}]
          set cut_y0 [expr {max($y0 + $below, $sy0 + $above)}]
          set cut_y1 [expr {min($y1 - $below, $sy1 - $above)}]
          set columns [expr {($cut_x1 - $cut_x0 + $cut) / (2 * $cut)}]
          if {$columns < 1 || $cut_y1 - $cut_y0 < $block_pitch} {
            continue
          }
          set via [lane_via $block $tech $columns $block_rows $cut $below $above]
          set x [expr {($cut_x0 + $cut_x1) / 2}]
          for {set y [expr {$cut_y0 + $block_pitch / 2}]} {$y + $block_pitch / 2 <= $cut_y1} {incr y $block_pitch} {
            odb::dbSBox_create $swire $via $x $y STRIPE
            incr blocks
          }
          dict incr joined $net_name
        }
      }
    }
  }
  if {[dict get $joined VDD] == 0 || [dict get $joined VSS] == 0} {
    error "lane_vias: [$inst getName] has a supply with no strap above it"
  }
  incr lanes
}
puts "lane_vias: $blocks via blocks on $lanes lanes"

# Check that every supply net is one piece
check_power_grid -net VDD
check_power_grid -net VSS
