# Repair the routed top on sign-off's parasitics
#
# The flow times its routed top on its own extraction, which read the
# worst setup path +0.23 ns, where sign-off, with its own rules, the vias'
# resistance and the slow corner's maximum RC, read -1.12 ns on the same
# database: a weak inverter that repair had left on a 476 fF wire. This
# stage reads sign-off's parasitics of the routed base for the slow and the
# fast corner, and the constraints after them, since the port budgets count
# from the register nearest the mean clock arrival on the extracted clock
# wires; read before them, a scan input's hold miss of 0.15 ns stayed
# hidden. It repairs slew, capacitance, setup and hold, places the new and
# resized cells alone, routes the nets whose pins changed and fills again.
# Repairing hold in a session of the fast corner alone broke setup at the
# slow corner by 1.23 ns, so both corners stay loaded. The flow then
# writes the final views from the database that this stage writes.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPAIR_BASE_DB) $::env(REPAIR_BASE_SDC)
set block [ord::get_db_block]
set report [open $::env(REPAIR_REPORT) a]
proc note {text} {
  global report
  puts $report $text
  puts "signoff_repair: $text"
}

# Read sign-off's parasitics, then the constraints with the built tree
# Nets that the repair changes lose their extracted values and are
# estimated from the placement instead, so the estimate is set up first.
estimate_parasitics -placement
foreach corner {slow fast} {
  set spef $::env(REPAIR_SPEF_[string toupper $corner])
  if {![file exists $spef]} {
    error "signoff_repair: no parasitics $spef"
  }
  read_spef -corner $corner $spef
  note "parasitics of the $corner corner: [file tail $spef]"
}
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)

proc slack_figures {} {
  return [format "setup %.3f ns, hold %.3f ns, setup TNS %.3f ns" \
    [worst_slack -max] [worst_slack -min] [total_negative_slack -max]]
}
note "before: [slack_figures]"

# Record every cell's place and master, and each cell's nets
set before {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
}

# Take the fill out and start the incremental global route
set fill_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    dict set fill_masters [[$inst getMaster] getName] 1
  }
}
set fill_masters [dict keys $fill_masters]
if {[llength $fill_masters]} {
  remove_fillers
}
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Repair limits, then setup, then hold
# The clock tree and the trunk stay as built, and the saturation cells that
# the ECO patches keep their dont-touch.
# With REPAIR_KEEP_CELLS set (the ECO revision, whose existing cells may
# not move), every cell that is not yet dont-touch becomes so for the
# repair, so that it only adds buffers, and is freed again after it.
# With REPAIR_KEEP_FROM naming the base's DEF, only the base's cells are
# kept, and the ECO's own cells and earlier rounds' buffers may be resized:
# kept too, a buffer that the first round had left on a wire that the
# router took round the capture band drove 300.5 fF on sign-off's
# extraction, and the second round could only hang another buffer of the
# same size behind it, which drove 316.3 fF (ECO run 10).
set kept {}
if {[info exists ::env(REPAIR_KEEP_CELLS)] && $::env(REPAIR_KEEP_CELLS)} {
  set base_cells {}
  if {[info exists ::env(REPAIR_KEEP_FROM)] && $::env(REPAIR_KEEP_FROM) ne ""} {
    set channel [open $::env(REPAIR_KEEP_FROM)]
    set inside 0
    while {[gets $channel line] >= 0} {
      if {[string match "COMPONENTS *" $line]} {
        set inside 1
      } elseif {[string match "END COMPONENTS*" $line]} {
        break
      } elseif {$inside && [regexp {^\s*- (\S+) } $line -> name]} {
        dict set base_cells $name 1
      }
    }
    close $channel
    if {![dict size $base_cells]} {
      error "signoff_repair: no components in $::env(REPAIR_KEEP_FROM)"
    }
  }
  foreach inst [$block getInsts] {
    if {[dict size $base_cells] && ![dict exists $base_cells [$inst getName]]} {
      continue
    }
    if {![$inst isDoNotTouch] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
      $inst setDoNotTouch 1
      lappend kept $inst
    }
  }
  note "cells kept as they are: [llength $kept]"
}
repair_design -slew_margin $::env(TOP_REPAIR_SLEW_MARGIN) -cap_margin $::env(TOP_REPAIR_CAP_MARGIN)
note "after limits: [slack_figures]"
repair_timing -setup -setup_margin $::env(TOP_REPAIR_SETUP_MARGIN) -skip_pin_swap
note "after setup: [slack_figures]"
repair_timing -hold -hold_margin $::env(TOP_REPAIR_HOLD_MARGIN) -setup_margin $::env(TOP_REPAIR_SETUP_MARGIN)
note "after hold: [slack_figures]"
foreach inst $kept {
  $inst setDoNotTouch 0
}

# Place the new and resized cells alone
set changed {}
set statuses {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [[$inst getMaster] getName] ne [lindex [dict get $before $name] 2]} {
    lappend changed $inst
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set statuses $name PLACED
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $statuses $name]} {
    $inst setPlacementStatus [dict get $statuses $name]
  }
}
check_placement -verbose

# Count the changes and route the touched nets again
set added 0
set resized 0
set moved 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  if {![dict exists $before $name]} {
    incr added
  } else {
    lassign [dict get $before $name] x y master
    if {[[$inst getMaster] getName] ne $master} {
      incr resized
    } elseif {[list {*}[$inst getLocation]] ne [list $x $y]} {
      incr moved
    } else {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
set removed 0
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
note "cells added $added, resized $resized, moved $moved, removed $removed; nets routed again [dict size $touched]"
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPAIR_REPORTS)/congestion_repair.rpt
detailed_route -output_drc $::env(REPAIR_REPORTS)/route_drc.rpt -verbose 1
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $::env(REPAIR_REPORTS)/route_drc.rpt -verbose 1
}
set antennas [check_antennas -report_file $::env(REPAIR_REPORTS)/antennas.rpt]
set channel [open $::env(REPAIR_REPORTS)/route_drc.rpt]
set markers [regexp -all {violation type} [read $channel]]
close $channel
note "router markers: $markers, antenna violations: $antennas"

# Fill, connect the supplies and write the database
if {[llength $fill_masters]} {
  filler_placement $fill_masters
}
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
note "written: 6_1_fill.odb"
close $report
