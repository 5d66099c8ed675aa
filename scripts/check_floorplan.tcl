# Top floorplan check

set failures 0
proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts [format "check_floorplan: PASS %-12s %s" $name $detail]
  } else {
    puts [format "check_floorplan: FAIL %-12s %s" $name $detail]
    incr failures
  }
}

# Take the flow's settings from its configuration
set settings {}
set config [open $::env(TOP_FLOW_SETTINGS)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+([A-Z0-9_]+)\s*\??=\s*(\S.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
    if {![info exists ::env($name)] && ![string match {*$(*} $value]} {
      set ::env($name) $value
    }
  }
}
close $config
set ::env(TOP_FLOW_DIR) [file dirname $::env(TOP_FLOW_SETTINGS)]

# Read the layout
foreach lef $::env(TOP_LEFS) {
  read_lef $lef
}
read_def $::env(TOP_DEF)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set stage $::env(TOP_STAGE)
puts "check_floorplan: $::env(TOP_DEF) at stage $stage"

# Settings: halo, utilization target and routing layers
verdict settings [expr {$::env(TOP_HALO) >= 20}] "halo $::env(TOP_HALO) um, at least 20"
verdict settings [expr {abs($::env(TOP_UTILIZATION) - 0.57) < 1e-6}] \
  "starting utilization $::env(TOP_UTILIZATION), planned 0.57"
verdict settings [expr {[dict get $settings MAX_ROUTING_LAYER] eq "Metal5"}] \
  "top routing layer [dict get $settings MAX_ROUTING_LAYER], Metal5 planned"
set routing [open $::env(TOP_FLOW_DIR)/fastroute.tcl]
set text [read $routing]
close $routing
verdict settings [regexp {set_routing_layers -signal Metal2-Metal5} $text] "global route on Metal2 to Metal5"
set grid [open $::env(TOP_FLOW_DIR)/pdn.tcl]
set text [read $grid]
close $grid
verdict settings [expr {![regexp {TopMetal2} $text]}] "no TopMetal2 in the grid script"

# Macros: position, orientation and pin side against the derived floorplan
source $::env(TOP_FLOW_DIR)/geometry.tcl
set misplaced {}
set wrong_side {}
foreach placement [dict get $::floorplan placements] {
  lassign $placement inst x y orientation
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}
      || abs([$box xMin] - round($x * $dbu)) > 1 || abs([$box yMin] - round($y * $dbu)) > 1
      || [$inst getOrient] ne $orientation} {
    lappend misplaced "$name ([$inst getOrient] at [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}])"
    continue
  }

  # An SRAM's signal pins must face the band beside it
  if {[string match RM_* [[$inst getMaster] getName]]} {
    set clock [$inst findITerm A_CLK]
    set pin_y [[$clock getBBox] yMin]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set facing [expr {$pin_y < $centre_y ? "south" : "north"}]
    set wanted [expr {$orientation eq "MX" ? "north" : "south"}]
    if {$facing ne $wanted} {
      lappend wrong_side "$name pins face $facing"
    }
  }
}
verdict macros [expr {[llength $misplaced] == 0}] \
  "[llength [dict get $::floorplan placements]] macros where the floorplan puts them $misplaced"
verdict orientation [expr {[llength $wrong_side] == 0}] "SRAM pins face their bands $wrong_side"

# Keep-outs: no cell in a halo, soft blockages only between neighbours
set halo_dbu [expr {round($::env(TOP_HALO) * $dbu)}]
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach placement [dict get $::floorplan placements] {
    set macro [[lindex $placement 0] getBBox]
    if {[$box xMax] > [$macro xMin] - $halo_dbu && [$box xMin] < [$macro xMax] + $halo_dbu
        && [$box yMax] > [$macro yMin] - $halo_dbu && [$box yMin] < [$macro yMax] + $halo_dbu} {
      lappend intruders [$inst getName]
      break
    }
  }
}
verdict keepout [expr {[llength $intruders] == 0}] \
  "no cell within the halo of a macro [lrange $intruders 0 4]"
set gaps {}
foreach row [dict get $::floorplan macro_rows] {
  foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    if {[$east_box xMin] <= [$west_box xMax]} {
      continue
    }
    lappend gaps [list [$west_box xMax] [expr {max([$west_box yMin], [$east_box yMin])}] \
      [$east_box xMin] [expr {min([$west_box yMax], [$east_box yMax])}]]
  }
}
set stray {}
set covered 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set inside 0
  foreach gap $gaps {
    lassign $gap x0 y0 x1 y1
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
      set inside 1
      if {[$blockage isSoft]} {
        incr covered
      }
      break
    }
  }
  if {!$inside} {
    lappend stray [format "(%.1f %.1f %.1f %.1f)" [expr {[$box xMin] / double($dbu)}] \
      [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
verdict keepout [expr {[llength $stray] == 0}] "every blockage lies in a gap between neighbours $stray"
verdict keepout [expr {$covered == [llength $gaps]}] "$covered of [llength $gaps] neighbour gaps softly blocked"

# Pins: side, region, order and layer
source $::env(TOP_FLOW_DIR)/pin_order.tcl
set die [$block getDieArea]
lassign [dict get $::floorplan sample_gap] gap_x0 gap_x1
set south_x0 [dict get $::floorplan south_row_x1]
set pin_faults {}
foreach group [lsort [array names pin_order]] {
  set previous -1
  foreach pin_name $pin_order($group) {
    set bterm [$block findBTerm $pin_name]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
      lappend pin_faults "$pin_name unplaced"
      continue
    }
    set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set layer [[$pin_box getTechLayer] getName]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    switch -glob $group {
      north {
        set ok [expr {[$pin_box yMax] == [$die yMax] && $x > $gap_x0 * $dbu && $x < $gap_x1 * $dbu
          && $layer eq "Metal2"}]
        set position $x
      }
      south {
        set ok [expr {[$pin_box yMin] == [$die yMin] && $x > $south_x0 * $dbu && $layer eq "Metal2"}]
        set position $x
      }
      west_* {
        set ok [expr {[$pin_box xMin] == [$die xMin] && $layer eq "Metal3"}]
        set position $y
      }
    }
    if {!$ok} {
      lappend pin_faults "$pin_name off its side ($layer)"
    } elseif {$position <= $previous} {
      lappend pin_faults "$pin_name out of order"
    }
    set previous $position
  }
}
verdict pins [expr {[llength $pin_faults] == 0}] "every port on its edge in pin order [lrange $pin_faults 0 5]"

# Supply pins on TopMetal1 alone, nothing on TopMetal2
set supply_faults {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} {
          lappend supply_faults "$net_name pin on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
        lappend supply_faults "$net_name wire on TopMetal2"
      }
    }
  }
}
verdict layers [expr {[llength $supply_faults] == 0}] "supply pins on TopMetal1, no TopMetal2 [lsort -unique $supply_faults]"

# Scan chains, stitched after global placement
# Top chain 2k + j passes lane k's chain j, the chains above the lanes hold
# only top flops, and no chain may pass more than the planned number of
# flops. A chain that holds nothing must leave its scan_in unread and its
# scan_out tied low.
proc tied_low {block port} {
  set net [[$block findBTerm $port] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {$master eq "sg13g2_tielo"} {
      return 1
    }
    if {![string match sg13g2_buf_* $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc unread {block port} {
  set net [[$block findBTerm $port] getNet]
  return [expr {$net eq "NULL" || [llength [$net getITerms]] == 0}]
}

if {$stage eq "floorplan"} {
  puts "check_floorplan: chains are stitched after placement and not judged at the floorplan"
} else {
  set chain_limit 1000
  set lane_flops 0
  if {[info exists ::env(TOP_LANE_CHAIN_FLOPS)] && $::env(TOP_LANE_CHAIN_FLOPS) ne ""} {
    set lane_flops $::env(TOP_LANE_CHAIN_FLOPS)
  }
  set lane_count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "prx_fft_lane"} {
      incr lane_count
    }
  }
  set on_chain {}
  set chain_faults {}
  set unused {}
  set longest 0
  for {set chain 0} {$chain < 32} {incr chain} {
    if {$chain >= 2 * $lane_count && [unread $block "scan_in\[$chain\]"]} {
      if {[tied_low $block "scan_out\[$chain\]"]} {
        lappend unused $chain
      } else {
        lappend chain_faults "chain $chain unread but scan_out not tied low"
      }
      continue
    }
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops 0
    set lanes_passed {}
    set ended 0
    for {set step 0} {$step < 5000 && $net ne "NULL"} {incr step} {
      if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] "scan_out\[$chain\]"] >= 0} {
        set ended 1
        break
      }
      set next "NULL"
      set frontier [list $net]
      # The search follows buffer and inverter trees to the next scan input.
      # On run top-13 a placement repair left a tree 33 levels deep between
      # u_ldpc.capture_step[1] and the next flop of chain 21, so the search
      # goes 64 levels deep (16 before).
      for {set depth 0} {$depth < 64 && $next eq "NULL" && [llength $frontier]} {incr depth} {
        set buffered {}
        foreach search $frontier {
          foreach iterm [$search getITerms] {
            if {[$iterm isOutputSignal]} {
              continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
              dict set on_chain [$inst getName] $chain
              incr flops
              set next [[$inst findITerm Q] getNet]
              break
            } elseif {$master eq "prx_fft_lane" && [regexp {scan_in\[([01])\]} $pin -> lane_chain]} {
              lappend lanes_passed "[string map {\\ {}} [$inst getName]]:$lane_chain"
              incr flops $lane_flops
              set next [[$inst findITerm "scan_out\[$lane_chain\]"] getNet]
              break
            } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
              foreach term [$inst getITerms] {
                if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                  lappend buffered [$term getNet]
                }
              }
            }
          }
          if {$next ne "NULL"} {
            break
          }
          if {[lsearch -exact [lmap bterm [$search getBTerms] {$bterm getName}] "scan_out\[$chain\]"] >= 0} {
            set ended 1
            break
          }
        }
        set frontier $buffered
      }
      if {$ended} {
        break
      }
      set net $next
    }
    if {!$ended} {
      lappend chain_faults "chain $chain open after $flops flops"
      continue
    }
    if {$chain < 2 * $lane_count} {
      set lane [expr {$chain / 2}]
      if {$lanes_passed ne [list "gen_lane\[$lane\].u_lane:[expr {$chain % 2}]"]} {
        lappend chain_faults "chain $chain passes {$lanes_passed}"
      }
    } elseif {[llength $lanes_passed]} {
      lappend chain_faults "chain $chain passes a lane"
    }
    set longest [expr {max($longest, $flops)}]
  }
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
      incr scan_flops
    }
  }
  set unchained [expr {$scan_flops - [dict size $on_chain]}]
  verdict chains [expr {[llength $chain_faults] == 0}] \
    "[expr {32 - [llength $unused]}] chains from scan_in to scan_out, [expr {2 * $lane_count}] through $lane_count lanes, unused {$unused} [lrange $chain_faults 0 5]"
  verdict chains [expr {$scan_flops > 0 && $unchained == 0}] "$scan_flops scan flops, $unchained off every chain"
  verdict chains [expr {$longest <= $chain_limit}] \
    "longest chain $longest flops, at most $chain_limit (a lane chain counted as $lane_flops)"
}

# Utilization, flat and the top's own
source [file join [file dirname [info script]] utilization.tcl]
set target $::env(TOP_UTILIZATION)
verdict utilization [expr {[dict get $::utilization flat] <= $target + 0.15}] \
  [format "flat %.1f%%, starting target %.0f%% plus 15 points for scan, tree and repair" \
  [expr {100 * [dict get $::utilization flat]}] [expr {100 * $target}]]
verdict utilization [expr {[dict get $::utilization row_density] <= [dict get $settings PLACE_DENSITY] + 0.15}] \
  [format "standard cells fill %.1f%% of the free rows" [expr {100 * [dict get $::utilization row_density]}]]

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
