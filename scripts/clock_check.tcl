# Core clock arrival check

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TOP_STAGE_DB) $::env(TOP_STAGE_SDC)
set_propagated_clock [all_clocks]
# Sign-off's parasitics, one file a corner, where a sign-off folder is given
# The flow's own extraction read the port registers 0.25 ns earlier at the
# slow corner and 0.1 ns earlier at the fast one than sign-off did (run 09).
if {[info exists ::env(TOP_CLOCK_SPEF_SLOW)] && $::env(TOP_CLOCK_SPEF_SLOW) ne ""} {
  foreach corner {slow fast} {
    set spef $::env(TOP_CLOCK_SPEF_[string toupper $corner])
    if {![file exists $spef]} {
      error "clock_check: no parasitics $spef"
    }
    read_spef -corner $corner $spef
  }
  puts "clock_check: sign-off's parasitics, [file tail $::env(TOP_CLOCK_SPEF_SLOW)] and [file tail $::env(TOP_CLOCK_SPEF_FAST)]"
} elseif {$::env(TOP_PARASITICS) eq "extracted"} {
  read_spef $::env(TOP_STAGE_SPEF)
  puts "parasitics: extracted"
} elseif {$::env(TOP_PARASITICS) eq "global_routing" && ![catch {estimate_parasitics -global_routing}]} {
  puts "clock_check: wires from the global routes"
} else {
  set_wire_rc -clock -layer Metal5
  estimate_parasitics -placement
  puts "clock_check: wires from the placement"
}
set limit $::env(TOP_CLOCK_LIMIT)
set target [dict create slow $::env(TOP_PORT_TARGET) fast $::env(TOP_PORT_TARGET_FAST)]
set tolerance [dict create slow $::env(TOP_PORT_TOLERANCE) fast $::env(TOP_PORT_TOLERANCE_FAST)]
set block [ord::get_db_block]
set failures 0

# Read a pin's early and late arrival of the rising clock edge at a corner
proc arrival {pin scene} {
  sta::redirect_string_begin
  report_arrival -scene $scene -digits 4 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    return ""
  }
  return [list $clock $early $late]
}

# Read the lane's own clock latency from its slow view
# The view gives the latest path from its core_clk pin to its registers as
# a table over the pin's slew.
set lane_lib [lindex [glob $::env(LANE_VIEWS)/prx_fft_lane_slow.lib] 0]
set text [read [set channel [open $lane_lib]]]
close $channel
set template none
set found [regexp {max_clock_tree_path;?\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]
set pattern [string cat {lu_table_template\(} $template {\)\s*\{[^\}]*index_1\("([^"]+)"\)}]
if {!$found || ![regexp $pattern $text -> index]} {
  error "clock_check: no max_clock_tree_path table in $lane_lib"
}
set index [split $index ,]
set values [split $values ,]
proc lane_latency {slew} {
  global index values
  for {set step 1} {$step < [llength $index] - 1 && $slew > [lindex $index $step]} {incr step} {}
  set x0 [lindex $index [expr {$step - 1}]]
  set x1 [lindex $index $step]
  set y0 [lindex $values [expr {$step - 1}]]
  set y1 [lindex $values $step]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# Collect the clock pins of registers, SRAMs and lanes
set sinks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_*df* $master]} {
    set names CLK
  } elseif {[string match RM_IHPSG13_* $master]} {
    set names {A_CLK B_CLK}
  } elseif {$master eq "prx_fft_lane"} {
    set names core_clk
  } else {
    continue
  }
  foreach name $names {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend sinks [list [$inst getName]/$name $master]
    }
  }
}
puts "clock_check: [llength $sinks] clock pins of registers, SRAMs and lanes"

# Measure every pin at the slow corner against the insertion limit
# A lane's pin counts with the latency inside the lane at that pin's slew.
set latest {0 ""}
set over 0
set unclocked {}
set by_kind {}
foreach sink $sinks {
  lassign $sink name master
  set pin [get_pins $name]
  set reading [arrival $pin slow]
  if {$reading eq ""} {
    lappend unclocked $name
    continue
  }
  lassign $reading clock early late
  if {$master eq "prx_fft_lane"} {
    set inside [lane_latency [get_property $pin slew_max]]
    set late [expr {$late + $inside}]
    puts [format "clock_check: %-40s pin %.3f ns, inside %.3f ns, registers %.3f ns" $name [expr {$late - $inside}] $inside $late]
  }
  set kind [expr {[string match sg13g2_* $master] ? "$clock registers" : "$clock $master"}]
  if {![dict exists $by_kind $kind]} {
    dict set by_kind $kind [list 1e9 0 0 0.0]
  }
  lassign [dict get $by_kind $kind] low high count sum
  dict set by_kind $kind [list [expr {min($low, $late)}] [expr {max($high, $late)}] [incr count] [expr {$sum + $late}]]
  if {$late > [lindex $latest 0]} {
    set latest [list $late $name]
  }
  if {$late > $limit} {
    incr over
  }
}
puts [format "clock_check: %-44s %8s %8s %8s %6s" "slow corner, late arrival" "least" "mean" "most" "pins"]
dict for {kind figures} $by_kind {
  lassign $figures low high count sum
  puts [format "clock_check: %-44s %8.3f %8.3f %8.3f %6d" $kind $low [expr {$sum / $count}] $high $count]
}
if {[llength $unclocked]} {
  puts "clock_check: FAIL [llength $unclocked] clock pins with no clock, such as [lrange $unclocked 0 2]"
  incr failures
}
if {$over} {
  puts [format "clock_check: FAIL %d pins over %.1f ns, the latest %.3f ns at %s" $over $limit {*}$latest]
  incr failures
} else {
  puts [format "clock_check: PASS every pin within %.1f ns, the latest %.3f ns at %s" $limit {*}$latest]
}

# Find the registers on the stream ports' paths
# The search runs through logic to the first register either way.
proc port_registers {pattern} {
  set registers {}
  set seen {}
  set frontier {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      lappend frontier [list [$bterm getNet] [expr {[$bterm getIoType] eq "OUTPUT"}]]
    }
  }
  while {[llength $frontier]} {
    set next {}
    foreach entry $frontier {
      lassign $entry net backwards
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {$backwards == [$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master getType] eq "BLOCK" || [string match *slgcp* [$master getName]]} {
          continue
        }
        if {[string match sg13g2_*df* [$master getName]]} {
          dict set registers [$inst getName]/CLK 1
          continue
        }
        foreach term [$inst getITerms] {
          if {[$term getNet] ne "NULL" && (($backwards && [$term isInputSignal]) || (!$backwards && [$term isOutputSignal]))} {
            lappend next [list [$term getNet] $backwards]
          }
        }
      }
    }
    set frontier $next
  }
  return [dict keys $registers]
}

# Hold the port registers to the neighbours' target at both corners
# The arrival is the mean of the early and late arrival, which takes the
# derates out. Each corner has its own target and tolerance, both bounds
# checked, since a tree that comes out early fails hold at the neighbour.
foreach {interface pattern} {samples s_axis_* blocks m_axis_*} {
  set pins [port_registers $pattern]
  foreach scene {slow fast} {
    set low 1e9
    set high -1e9
    set sum 0.0
    set outside {}
    foreach name $pins {
      set reading [arrival [get_pins $name] $scene]
      if {$reading eq ""} {
        lappend outside "$name unclocked"
        continue
      }
      lassign $reading clock early late
      set mean [expr {($early + $late) / 2.0}]
      set low [expr {min($low, $mean)}]
      set high [expr {max($high, $mean)}]
      set sum [expr {$sum + $mean}]
      if {abs($mean - [dict get $target $scene]) > [dict get $tolerance $scene] + 1e-6} {
        lappend outside [format "%s %.3f" $name $mean]
      }
    }
    set count [llength $pins]
    set line [format "%s port registers, %s corner: %d pins, %.3f to %.3f ns, mean %.3f ns" \
      $interface $scene $count $low $high [expr {$count ? $sum / $count : 0.0}]]
    set band "[dict get $target $scene] +/- [dict get $tolerance $scene] ns"
    if {$count == 0 || [llength $outside]} {
      puts "clock_check: FAIL $line, [llength $outside] outside $band [lrange $outside 0 2]"
      incr failures
    } else {
      puts "clock_check: PASS $line, within $band"
    }
  }
}

if {$failures} {
  puts "clock_check: $failures failed"
  exit 1
}
puts "clock_check: all passed"
