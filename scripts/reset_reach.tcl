# Reset reach across the register crossing

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TOP_STAGE_DB) $::env(TOP_STAGE_SDC)
read_spef $::env(TOP_STAGE_SPEF)
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
catch {sta::set_recovery_removal_checks_enabled 1}

# Time the earliest arrivals too, which the constraints leave out for hold
unset_path_exceptions -hold -from [get_ports {core_rst_n fabric_rst_n}]

# Every pair: reset pin, its own reset synchronizer, request register, the other domain's reset synchronizer, its period
# A reset clears the request, which the destination sees as a toggle, and must
# clear the destination's reset synchronizer no later than one destination
# period after that, or the forced toggle can overtake it. The request is
# cleared through its own domain's synchronizer and reset tree, and the
# synchronizer's clear-to-output delay is left out, which makes the request
# look earlier than it is.
set pairs [list \
  [list core_rst_n u_core_reset_sync.stage2* u_regs.status_req* u_core_reset_fabric_sync.stage* 20.0] \
  [list fabric_rst_n u_fabric_reset_sync.stage2* u_regs.config_req* u_fabric_reset_core_sync.stage* 7.692]]
set margin [expr {[info exists ::env(RESET_REACH_MARGIN)] ? $::env(RESET_REACH_MARGIN) : 0.0}]
set report [open $::env(TOP_REPORT) w]
set failed 0

# Return the latest or earliest arrival at a point of the worst path
proc arrival_at {path name} {
  foreach point [get_property $path points] {
    if {[get_full_name [get_property $point pin]] eq $name} {
      return [get_property $point arrival]
    }
  }
  return ""
}

proc reset_pins {pattern} {
  set pins {}
  foreach cell [get_cells -quiet $pattern] {
    lappend pins {*}[get_pins -quiet -of_objects $cell -filter "name == RESET_B"]
  }
  return $pins
}

proc port_reach {port pins delay} {
  set best ""
  foreach pin $pins {
    set paths [find_timing_paths -from [get_ports $port] -to $pin -path_delay $delay -group_path_count 1 -unconstrained]
    if {[llength $paths] == 0} {
      continue
    }
    set arrival [arrival_at [lindex $paths 0] [get_full_name $pin]]
    if {$arrival ne "" && ($best eq "" || ($delay eq "max" && $arrival > $best) || ($delay eq "min" && $arrival < $best))} {
      set best $arrival
    }
  }
  return $best
}

proc tree_min {source pins} {
  set best ""
  foreach output [get_pins -quiet -of_objects [get_cells -quiet $source] -filter "direction == output"] {
    foreach pin $pins {
      set paths [find_timing_paths -through $output -to $pin -path_delay min -group_path_count 1 -unconstrained]
      if {[llength $paths] == 0} {
        continue
      }
      set path [lindex $paths 0]
      set start [arrival_at $path [get_full_name $output]]
      set end [arrival_at $path [get_full_name $pin]]
      if {$start ne "" && $end ne "" && ($best eq "" || $end - $start < $best)} {
        set best [expr {$end - $start}]
      }
    }
  }
  return $best
}

foreach pair $pairs {
  lassign $pair port own request chain period
  set own_pins [reset_pins $own]
  set request_pins [reset_pins $request]
  set chain_pins [reset_pins $chain]
  if {[llength $own_pins] == 0 || [llength $request_pins] == 0 || [llength $chain_pins] == 0} {
    puts $report "FAIL $port: no reset pin on $own, $request or $chain"
    incr failed
    continue
  }
  set own_early [port_reach $port $own_pins min]
  set tree [tree_min $own $request_pins]
  set chain_late [port_reach $port $chain_pins max]
  if {$own_early eq "" || $tree eq "" || $chain_late eq ""} {
    puts $report "FAIL $port: no timing path to the reset pins of $own, $request or $chain"
    incr failed
    continue
  }
  set request_early [expr {$own_early + $tree}]
  set lag [expr {$chain_late - $request_early}]
  set limit [expr {$period - $margin}]
  set verdict [expr {$lag < $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failed
  }
  puts $report [format "%s %s: request cleared at %.3f ns at the earliest, the other domain's reset synchronizer at %.3f ns at the latest, lag %.3f ns against %.3f ns" \
    $verdict $port $request_early $chain_late $lag $limit]
}
puts $report [expr {$failed == 0 ? "reset_reach: 2 passed, 0 failed" : "reset_reach: $failed failed"}]
close $report
