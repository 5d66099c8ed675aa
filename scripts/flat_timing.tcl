# Flat timing of the top with its lanes

proc fail {message} {
  puts "FAIL flat_timing: $message"
  exit 1
}

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc need_file {path what} {
  if {![file isfile $path]} {
    fail "no $what at $path"
  }
  puts "flat_timing: $what $path"
  return $path
}

# Capture what a report command prints
proc captured {command} {
  sta::redirect_string_begin
  uplevel 1 $command
  return [sta::redirect_string_end]
}

set mode [need FLAT_MODE]
set corner [need FLAT_CORNER]
set check [need FLAT_CHECK]
set report_dir [need FLAT_REPORTS]
file mkdir $report_dir
set label "$mode $corner [expr {$check eq "max" ? "setup" : "hold"}]"
puts "flat_timing: $label"

# Check every input before reading any
set libraries {}
foreach library [need FLAT_LIBS] {
  lappend libraries [need_file $library "liberty"]
}
set top_netlist [need_file [need FLAT_TOP_NETLIST] "top netlist"]
set lane_netlist [need_file [need FLAT_LANE_NETLIST] "lane netlist"]
set lane_spef [need_file [need FLAT_LANE_SPEF] "lane parasitics"]
set top_spef [need FLAT_TOP_SPEF]
set estimate 0
if {$top_spef eq "none"} {
  # A top that is not routed yet can still be read for a first look, but
  # its nets then have no wires, so the result is never a pass.
  set estimate 1
  puts "flat_timing: top parasitics none, the top's nets are timed without wires"
} else {
  need_file $top_spef "top parasitics"
}
set sdc [need_file [need FLAT_SDC] "constraints"]

# Read the libraries and both netlists, and link the top
foreach library $libraries {
  read_liberty $library
}
read_verilog $lane_netlist
read_verilog $top_netlist
link_design paroquet_rx
set lanes [get_cells -filter "ref_name == prx_fft_lane" *]
if {![llength $lanes]} {
  fail "the top netlist holds no prx_fft_lane"
}
puts "flat_timing: [llength $lanes] lanes: [join [lmap lane $lanes {get_full_name $lane}] {, }]"

# Annotate the top's nets and each lane's own
proc read_parasitics {} {
  global top_spef lane_spef lanes estimate
  if {!$estimate} {
    read_spef $top_spef
  }
  foreach lane $lanes {
    read_spef -path [get_full_name $lane] $lane_spef
  }
}
read_parasitics

# Constrain the mode as sign-off does, with the trees built
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
source $sdc
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation

# Turn on recovery, removal and gating checks where the timer has a switch for them
foreach switch {sta::set_recovery_removal_checks_enabled sta::set_gated_clk_checks_enabled} {
  if {[llength [info commands $switch]]} {
    $switch 1
  }
}

# Read the parasitics again, since the constraints set loads after the first read
read_parasitics
set annotation [captured {report_parasitic_annotation}]
puts [string trim $annotation]
set unannotated 0
set unloaded 0
regexp {Found (\d+) unannotated} $annotation -> unannotated
regexp {Found (\d+) partially unannotated} $annotation -> partial
if {![info exists partial]} {
  fail "$label the annotation report has no line for partially unannotated drivers"
}
# A driver whose net reaches no load carries no delay, so it needs no
# parasitics: the unread AHB inputs and the SRAM read bits that nothing
# uses. Each listed driver is traced to its net and counted apart when
# that net has no input pin and no output port on it. Any other
# unannotated driver, and any name that can't be traced, is a fault.
if {$unannotated > 0} {
  set listing [captured {report_parasitic_annotation -report_unannotated}]
  set listing_file [file join $report_dir "${mode}_${corner}_${check}_unannotated.txt"]
  set out [open $listing_file w]
  puts $out [string trim $listing]
  close $out
  set loaded {}
  foreach line [split [string trim $listing] "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set object [get_ports -quiet $name]
    if {$object eq ""} {
      set object [get_pins -quiet $name]
    }
    if {$object eq ""} {
      lappend loaded "$name (not found)"
      continue
    }
    set net [get_nets -quiet -of_objects $object]
    set loads 0
    if {$net ne ""} {
      set loads [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction==output"]]
    }
    if {$loads == 0} {
      incr unloaded
    } else {
      lappend loaded $name
    }
  }
  if {$unloaded + [llength $loaded] != $unannotated} {
    fail "$label read [expr {$unloaded + [llength $loaded]}] unannotated drivers of $unannotated"
  }
  puts "flat_timing: $unloaded unannotated drivers reach no load (all in $listing_file)"
  set unannotated [llength $loaded]
  if {$unannotated > 0} {
    puts "flat_timing: first loaded nets without parasitics"
    puts [join [lrange $loaded 0 12] "\n"]
  }
}
if {$partial > 0} {
  incr unannotated $partial
  puts "flat_timing: $partial drivers partially without parasitics"
}

# Report the worst paths, then those into and out of the lanes
set paths_file [file join $report_dir "${mode}_${corner}_${check}.rpt"]
set paths [open $paths_file w]
puts $paths [captured {report_checks -path_delay $check -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3}]
set lane_inputs {}
set lane_outputs {}
foreach lane $lanes {
  foreach pin [get_pins -of_objects $lane] {
    if {[get_property $pin direction] eq "input"} {
      lappend lane_inputs $pin
    } else {
      lappend lane_outputs $pin
    }
  }
}
puts $paths "Into the lanes"
puts $paths [captured {report_checks -path_delay $check -through $lane_inputs -digits 3}]
puts $paths "Out of the lanes"
puts $paths [captured {report_checks -path_delay $check -through $lane_outputs -digits 3}]
close $paths

# Judge the worst slack and what the result rests on
set worst [sta::worst_slack_cmd $check]
set worst_ns [format %.3f [expr {$worst * 1e9}]]
set summary [captured {report_checks -path_delay $check -format end -group_path_count 1}]
puts [string trim $summary]
puts "flat_timing: $label worst slack $worst_ns ns, worst paths in $paths_file"
set faults {}
if {$worst < 0} {
  lappend faults "worst slack $worst_ns ns"
}
if {$unannotated > 0} {
  lappend faults "$unannotated nets without parasitics"
}
if {$estimate} {
  lappend faults "no top parasitics, so no sign-off figure"
}
if {[llength $faults]} {
  fail "$label [join $faults {, }]"
}
puts "PASS flat_timing: $label worst slack $worst_ns ns"
