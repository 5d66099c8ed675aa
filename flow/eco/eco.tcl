# Symmetric posterior saturation

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_BASE_DB) $::env(ECO_BASE_SDC)
set block [ord::get_db_block]
set db [ord::get_db]
set report [open $::env(ECO_REPORT) w]

proc note {text} {
  puts "eco: $text"
  puts $::report $text
  flush $::report
}

note "base: $::env(ECO_BASE_NAME)"

# Time with the base's own wires and clock tree
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
regexp {^([0-9])} $::env(ECO_BASE_STAGE) -> stage_number
if {$stage_number >= 4} {
  set_propagated_clock [all_clocks]
}
note "base routed: [expr {$routed ? "yes" : "no, so timing uses placement estimates and detailed routing is left out"}]"

if {$routed} {
  define_process_corner -ext_model_index 0 X
}

# Timing reads an extraction only once it is written and read back as
# SPEF. Without that step the figures below had no wire parasitics at all:
# run top-11's base read hold -0.579 ns that way, and +0.095 ns with its
# extraction read (sign-off: +0.089 ns).
proc update_parasitics {} {
  if {$::routed} {
    set spef $::env(ECO_REPORTS)/eco_extracted.spef
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
  } else {
    estimate_parasitics -placement
  }
}

# Find every saturation by its module
set saturations {}
foreach module_inst [$block getModInsts] {
  if {[regexp {^prx_post_sat($|_)} [[$module_inst getMaster] getName]]} {
    lappend saturations $module_inst
  }
}
note "prx_post_sat instances: [llength $saturations]"
if {[llength $saturations] != $::env(ECO_INSTANCES)} {
  error "eco: expected $::env(ECO_INSTANCES) prx_post_sat instances, found [llength $saturations]"
}

# Follow an output through buffers to the register that takes it
# The bit of a saturation output is read from that register's name, since
# the flat database keeps no module ports. The result is the bit and the
# register's data pin.
proc output_register {net inside} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [dict exists $inside [$inst getName]]} {
      continue
    }
    set master [$inst getMaster]
    if {[string match sg13g2_buf_* [$master getName]]} {
      set found [output_register [[$inst findITerm X] getNet] $inside]
      if {[llength $found]} {
        return $found
      }
    } elseif {[$master isSequential] && [regexp {\\\[([0-9]+)\\\][^\[]*$} [$inst getName] -> bit]} {
      return [list $bit $iterm]
    }
  }
  return {}
}

# Find the outputs of an instance's cells that a net reaches
proc reached_bits {net inside bit_of_net} {
  set bits {}
  set seen {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    if {[dict exists $bit_of_net [$current getName]]} {
      lappend bits [dict get $bit_of_net [$current getName]]
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![dict exists $inside [$inst getName]]} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  return [lsort -unique -integer $bits]
}

# Go back through buffers to the net that a sum bit leaves its adder on
# Repair may split a sum bit's loads with a buffer, so one bit can enter an
# instance on several nets.
proc source_net {net} {
  while 1 {
    set buffer ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq ""} {
      return $net
    }
    set net [[$buffer findITerm A] getNet]
  }
}

# Map each instance's outputs and sum inputs to their bits
# Inputs are told apart by the outputs that they reach: sum bit k of 0 to 6
# reaches output k alone, bit 7 reaches outputs 0 to 6 and bit 8 all eight.
# Output 7 equals sum bit 8, so it can also leave on that input's own net.
set outputs {}
set endpoints {}
set lifted {}

# Map every instance before stopping, so that one run names each that the
# layout has changed
set failures {}
foreach module_inst $saturations {
  if {[catch {
    set name [$module_inst getHierarchicalName]
    set cells [[$module_inst getMaster] getInsts]
    set inside {}
    foreach cell $cells {
      dict set inside [$cell getName] 1
    }
    set bits {}
    set bit_of_net {}
    set inputs {}
    foreach cell $cells {
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        set outside 0
        foreach other [$net getITerms] {
          if {[$other isOutputSignal] != [$iterm isOutputSignal]
              && ![dict exists $inside [[$other getInst] getName]]} {
            set outside 1
          }
        }
        if {[$iterm isOutputSignal] && $outside} {
          dict set bits [$net getName] [list $iterm $net]
        } elseif {![$iterm isOutputSignal] && ($outside || [llength [$net getBTerms]])} {
          dict set inputs [$net getName] $net
          dict set bits [$net getName] [list "" $net]
        }
      }
    }

    # Keep the nets that reach a register, by bit
    set by_bit {}
    dict for {net_name pair} $bits {
      set found [output_register [lindex $pair 1] $inside]
      if {![llength $found]} {
        if {[lindex $pair 0] ne ""} {
          error "eco: $name drives $net_name, which reaches no register"
        }
        continue
      }
      lassign $found bit register
      if {[dict exists $by_bit $bit]} {
        error "eco: $name has two outputs for bit $bit"
      }
      dict set by_bit $bit $pair
      dict set bit_of_net $net_name $bit
      set pin [sta::find_pin [$register getName /]]
      lappend endpoints $pin
      if {$bit == 0} {
        lappend lifted $pin
      }
    }
    if {[lsort -integer [dict keys $by_bit]] ne {0 1 2 3 4 5 6 7}} {
      error "eco: $name has outputs for bits [lsort -integer [dict keys $by_bit]]"
    }
    if {[lindex [dict get $by_bit 0] 0] eq ""} {
      error "eco: $name passes bit 0 through from an input"
    }

    set reaches {}
    dict for {net_name net} $inputs {
      set root [source_net $net]
      dict lappend reaches $root {*}[reached_bits $net $inside $bit_of_net]
    }
    set sums {}
    dict for {root reach} $reaches {
      set reach [lsort -unique -integer $reach]
      if {[llength $reach] == 1 && $reach != 7} {
        set bit $reach
      } elseif {$reach eq {0 1 2 3 4 5 6}} {
        set bit 7
      } elseif {$reach eq {0 1 2 3 4 5 6 7}} {
        set bit 8
      } else {
        error "eco: $name has input [$root getName] reaching outputs $reach"
      }
      if {[dict exists $sums $bit]} {
        error "eco: $name has two inputs for sum bit $bit"
      }
      dict set sums $bit $root
    }
    if {[lsort -integer [dict keys $sums]] ne {0 1 2 3 4 5 6 7 8}} {
      error "eco: $name has inputs for sum bits [lsort -integer [dict keys $sums]]"
    }
    dict set outputs $name [list $module_inst $by_bit $sums]
  } message]} {
    lappend failures $message
  }
}
foreach message $failures {
  note [regsub {^eco: } $message {}]
}
if {[llength $failures]} {
  error "eco: [llength $failures] of [llength $saturations] instances could not be mapped"
}
note "outputs mapped: [llength $endpoints], sum inputs mapped: [expr {[dict size $outputs] * 9}]"

proc worst {pins property} {
  set slack 1e9
  foreach pin $pins {
    set slack [expr {min($slack, [get_property $pin $property])}]
  }
  return $slack
}

proc cell_area {} {
  set area 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[string match CORE* [$master getType]] && [$master getType] ne "CORE_SPACER"} {
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  return [expr {$area / double([$::block getDbUnitsPerMicron]) ** 2}]
}

proc report_saturation {revision} {
  update_parasitics
  note [format "%-4s saturation setup %.3f ns (bit 0 %.3f), hold %.3f ns (bit 0 %.3f)" $revision \
    [worst $::endpoints slack_max] [worst $::lifted slack_max] \
    [worst $::endpoints slack_min] [worst $::lifted slack_min]]
  note [format "%-4s design setup %.3f ns (total %.1f ns), hold %.3f ns, cell area %.0f um2" $revision \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [cell_area]]
  report_checks -to $::endpoints -path_delay max -format full -digits 3 > $::env(ECO_REPORTS)/$revision.setup.rpt
  report_checks -to $::lifted -path_delay max -format full -digits 3 >> $::env(ECO_REPORTS)/$revision.setup.rpt
  report_checks -to $::endpoints -path_delay min -format full -digits 3 > $::env(ECO_REPORTS)/$revision.hold.rpt
}

report_saturation base

# Record every cell's place and size
set before {}
set statuses {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  dict set statuses [$inst getName] [$inst getPlacementStatus]
}

# Take out the fill, keeping its masters for the refill
set fill_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    dict set fill_masters [$master getName] 1
  }
}
set fill_masters [dict keys $fill_masters]
if {[llength $fill_masters]} {
  remove_fillers
}
note "fill masters: [expr {[llength $fill_masters] ? $fill_masters : "none"}]"

# Start the incremental global route
# A placed base has no global routes, so it is routed first. Congestion is
# allowed there because only the incremental step is under test.
source $::env(FASTROUTE_TCL)
if {![grt::have_routes]} {
  note "global routes: none in the base, routed afresh with congestion allowed"
  global_route -allow_congestion -congestion_report_file $::env(ECO_REPORTS)/congestion.rpt
}
global_route -start_incremental

# Go back from an output through repair buffers to the gate that computes it
# The new gate goes in front of those buffers, so that they still drive the
# wire to the register.
proc logic_driver {iterm} {
  while {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
    set buffer [$iterm getInst]
    foreach other [[[$buffer findITerm A] getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set iterm $other
      }
    }
    if {[$iterm getInst] eq $buffer} {
      error "eco: [$buffer getName] is driven by no gate"
    }
  }
  return $iterm
}

# Add the gates that lift -128 to -127
# The result is -128 exactly when the sum is negative and either overflows
# (bit 7 clear) or has bits 6 to 1 clear, and then bit 0 is set. The gates
# take the sum rather than the outputs, so the late sign and carry bits pass
# through two new gates only.
proc add_cell {module master name connections} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $module addInst $inst
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  return $inst
}

# Release the saturations for the edit
# The base keeps their cells and nets out of repair so that this script finds
# them as synthesized; the ECO is the one change meant for them.
set released 0
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && [regexp {\.u_sat/} [$inst getName]]} {
    $inst setDoNotTouch 0
    incr released
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net isDoNotTouch]} {
        $net setDoNotTouch 0
      }
    }
  }
}
note "saturation cells released for the edit: $released"

set added {}
set seeds {}
set touched {}
dict for {name entry} $outputs {
  lassign $entry module_inst bits sums
  set module [$module_inst getMaster]
  foreach bit {1 2 3 4 5 6 7 8} {
    set sum($bit) [dict get $sums $bit]
  }
  set driver [logic_driver [lindex [dict get $bits 0] 0]]
  set output [$driver getNet]

  # Match the drive of the gate that bit 0 leaves
  # Repair sizes that gate for the wire or buffer behind it, which the new
  # gate now drives in its place.
  regexp {_([0-9]+)$} [[[$driver getInst] getMaster] getName] -> drive
  set lift_master [expr {$drive > 1 ? "sg13g2_a21o_2" : "sg13g2_a21o_1"}]

  set raw [odb::dbNet_create $block "$name/eco_raw0"]
  set high [odb::dbNet_create $block "$name/eco_high_clear"]
  set low [odb::dbNet_create $block "$name/eco_low_clear"]
  set some [odb::dbNet_create $block "$name/eco_some_set"]
  set range [odb::dbNet_create $block "$name/eco_minimum_range"]
  $driver disconnect
  $driver connect $raw
  lappend added [add_cell $module sg13g2_nor3_1 "$name/eco_nor_high" [list A $sum(6) B $sum(5) C $sum(4) Y $high]]
  lappend added [add_cell $module sg13g2_nor3_1 "$name/eco_nor_low" [list A $sum(3) B $sum(2) C $sum(1) Y $low]]
  lappend added [add_cell $module sg13g2_nand2_1 "$name/eco_nand_clear" [list A $high B $low Y $some]]
  lappend added [add_cell $module sg13g2_nand2_1 "$name/eco_nand_range" [list A $sum(7) B $some Y $range]]
  lappend added [add_cell $module $lift_master "$name/eco_lift" [list A1 $sum(8) A2 $range B1 $raw X $output]]

  # Seed the new gates on the gate of bit 0
  lassign [[$driver getInst] getLocation] x y
  foreach inst [lrange $added end-4 end] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set seeds [$inst getName] [list $x $y]
  }
  lappend touched $output
  foreach bit {1 2 3 4 5 6 7 8} {
    lappend touched $sum($bit)
  }
}
global_connect
set flops 0
foreach inst $added {
  if {[[$inst getMaster] isSequential]} {
    incr flops
  }
}
note "cells added: [llength $added], [expr {[llength $added] / [dict size $outputs]}] an instance, flops added: $flops"
if {$flops} {
  error "eco: $flops flops added"
}

# Legalize the new gates alone
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $seeds [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
if {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)]} {
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $statuses $name]} {
    $inst setPlacementStatus [dict get $statuses $name]
  }
}
check_placement -verbose

# Count the cells that moved or changed size
set moved 0
set resized 0
set removed 0
foreach {name record} $before {
  lassign $record x y orient master
  if {[lsearch -exact $fill_masters $master] >= 0} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr removed
    continue
  }
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    incr moved
  }
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
}
set distance 0
set total 0
foreach inst $added {
  lassign [$inst getLocation] x y
  lassign [dict get $seeds [$inst getName]] seed_x seed_y
  set distance [expr {max($distance, abs($x - $seed_x) + abs($y - $seed_y))}]
  set total [expr {$total + abs($x - $seed_x) + abs($y - $seed_y)}]
}
set units [expr {double([$block getDbUnitsPerMicron])}]
note "cells moved: $moved, resized: $resized, removed: $removed, changed: [expr {$moved + $resized}] of at most $::env(ECO_CHANGE_LIMIT)"
note [format "new gates from the gate of their bit 0: %.1f um on average, %.1f um at most" \
  [expr {$total / $units / [llength $added]}] [expr {$distance / $units}]]
if {$moved + $resized > $::env(ECO_CHANGE_LIMIT) || $removed} {
  error "eco: $moved moved, $resized resized and $removed removed cells exceed the change limit"
}

# Route the touched nets again
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(ECO_REPORTS)/congestion_eco.rpt
if {$routed} {
  detailed_route -output_drc $::env(ECO_REPORTS)/route_drc.rpt -verbose 1
  for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route -output_drc $::env(ECO_REPORTS)/route_drc.rpt -verbose 1
  }
  set antennas [check_antennas -report_file $::env(ECO_REPORTS)/antennas.rpt]
  set markers [regexp -all {violation type} [read [set channel [open $::env(ECO_REPORTS)/route_drc.rpt]]]]
  close $channel
  note "router markers: $markers, antenna violations: $antennas"
} else {
  note "detailed routing: left out on an unrouted base"
}

# Fill and connect the supplies again
if {[llength $fill_masters]} {
  filler_placement $fill_masters
}
global_connect

report_saturation eco

# Write the database, DEF and netlist
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_def $::env(RESULTS_DIR)/eco.def
write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/eco.v
note "written: 6_1_fill.odb, eco.def, eco.v"
close $report
