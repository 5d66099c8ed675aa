# Top stage paths

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TOP_STAGE_DB) $::env(TOP_STAGE_SDC)

# Read the extracted wires of the routed top, or estimate them from the
# global routes or the placement
if {$::env(TOP_PARASITICS) eq "extracted"} {
  read_spef $::env(TOP_STAGE_SPEF)
  puts "parasitics: extracted"
} elseif {$::env(TOP_PARASITICS) eq "global_routing" && ![catch {estimate_parasitics -global_routing}]} {
  puts "parasitics: global routes"
} else {
  set_wire_rc -clock -layer Metal5
  estimate_parasitics -placement
  puts "parasitics: placement"
}
set report $::env(TOP_REPORT)

# Report the decoder forward first
# The forward selects between the two last written words and the captured
# read word, rotates the result by the circulant offset and subtracts the old
# message, all in one cycle across the posterior rows. Synthesis leaves the
# rotation's gates without its module name, so the path is found from the
# forward and capture registers to the decoder lanes.
set starts [get_cells -quiet $::env(TOP_FORWARD_FROM)]
set ends [get_cells -quiet $::env(TOP_FORWARD_TO)]
puts "report_paths: forward from [llength $starts] cells to [llength $ends] cells"
if {[llength $starts] == 0 || [llength $ends] == 0} {
  error "report_paths: no cell matches $::env(TOP_FORWARD_FROM) or $::env(TOP_FORWARD_TO)"
}
report_checks -from $starts -to $ends -path_delay max -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $report
report_checks -from $starts -to $ends -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -format end -digits 3 >> $report

# Tell where the forward's worst path spends its time
# Each step is a cell or a wire, with the wire's length between the two
# cells' centres.
set path [lindex [find_timing_paths -from $starts -to $ends -path_delay max -group_path_count 1] 0]
set channel [open $report a]
puts $channel "\nForward path by step: arrival, step delay, kind, length (um), pin, cell"
set previous ""
set cell_time 0.0
set wire_time 0.0
set wire_length 0.0
foreach point [get_property $path points] {
  set pin [get_property $point pin]
  set arrival [get_property $point arrival]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  if {$previous ne ""} {
    lassign $previous last_arrival last_x last_y last_direction
    set step [expr {$arrival - $last_arrival}]
    if {$last_direction eq "output"} {
      set kind wire
      set length [expr {abs($x - $last_x) + abs($y - $last_y)}]
      set wire_time [expr {$wire_time + $step}]
      set wire_length [expr {$wire_length + $length}]
    } else {
      set kind cell
      set length 0.0
      set cell_time [expr {$cell_time + $step}]
    }
    puts $channel [format "%8.3f %7.3f %-4s %7.1f %s %s" $arrival $step $kind $length \
      [get_full_name $pin] [[$inst getMaster] getName]]
  }
  set previous [list $arrival $x $y [get_property $pin direction]]
}
puts $channel [format "Forward path: slack %.3f ns, cells %.3f ns, wires %.3f ns over %.0f um" \
  [get_property $path slack] $cell_time $wire_time $wire_length]
close $channel

# Then the worst paths of core_clk's group and of the design
# In the flow scan_en and scan_mode are free with half a period of input
# delay, so their paths through the scan multiplexers and the reset bypass
# are among these. Sign-off holds both constant or shifts at 40 ns.
report_checks -path_delay max -path_group core_clk -group_path_count 20 -endpoint_path_count 1 -format end -digits 3 >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 3 >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 3 >> $report
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -digits 3 >> $report
puts "report_paths: written to $report"
