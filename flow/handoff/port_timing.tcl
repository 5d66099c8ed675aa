# Port timing of the routed top at its pins

source [file join [file dirname [info script]] load.tcl]

# Constrain as sign-off does, without the port drivers
# The timing model is written without them, and the chip adds its own
# driver's delay to the model's pin, so the block is timed at its pins.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
set ::env(HANDOFF_NO_DRIVERS) 1
source $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# Report the worst path of every port, edge and side as JSON
# An input is reported from its pin and an output to its pin, so the
# model's arcs can be matched against the pin's own arrival and slew.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set report_file $::env(HANDOFF_PORT_REPORT)
set channel [open $report_file w]
set periods {}
foreach clock [all_clocks] {
  lappend periods "\"[get_name $clock]\": [get_property $clock period]"
}
puts $channel "{\"periods\": {[join $periods {, }]}}"
set reports 0
foreach port [concat [all_inputs] [all_outputs]] {
  if {[get_full_name $port] in $clock_ports} {
    continue
  }
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set load [sta::port_ext_pin_cap $port max]
  foreach edge {rise fall} {
    foreach side {max min} {
      if {$direction eq "input"} {
        set option -${edge}_from
      } else {
        set option -${edge}_to
      }
      report_checks $option $port -path_delay $side -format json > $report_file.part
      set part [open $report_file.part]
      set text [read $part]
      close $part
      set at [string first "\{\"checks\"" $text]
      if {$at >= 0} {
        set report [string range $text $at end]
      } elseif {![llength [find_timing_paths $option $port -path_delay $side]]} {
        set report "\{\"checks\": \[\]\}"
      } else {
        error "handoff: no JSON report for $name: $text"
      }

      # Take the worst path's times again at full precision
      # The JSON report rounds times to four digits, which is 10 ps on the
      # AHB ports' 10 ns budgets.
      set precise {}
      set worst {}
      foreach end [find_timing_paths $option $port -path_delay $side -group_path_count 1] {
        if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
          set worst $end
        }
      }
      if {$worst ne ""} {
        set points [get_property $worst points]
        set first [lindex $points 0]
        set last [lindex $points end]
        set precise [format {, "precise": {"start": "%s", "start_arrival": %s, "end": "%s", "end_arrival": %s, "slack": %s}} \
          [get_full_name [get_property $first pin]] [get_property $first arrival] \
          [get_full_name [get_property $last pin]] [get_property $last arrival] [get_property $worst slack]]
      }
      puts $channel [format {{"port": "%s", "direction": "%s", "edge": "%s", "side": "%s", "load": %s%s, "report": %s}} \
        $name $direction $edge $side $load $precise $report]
      incr reports
    }
  }
}
close $channel
file delete $report_file.part
puts "handoff: $reports port reports written to $report_file"
