# Lane timing view and abstract for one corner

set corner $::env(LANE_CORNER)
set results $::env(LANE_RESULTS)
set views $::env(LANE_VIEWS)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set liberty [dict get {
  slow sg13g2_stdcell_slow_1p08V_125C.lib
  typ sg13g2_stdcell_typ_1p20V_25C.lib
  fast sg13g2_stdcell_fast_1p32V_m40C.lib
} $corner]
puts "views: $corner corner from $results"

# Load the routed lane with this corner alone
read_liberty $platform/lib/$liberty
read_db $results/6_final.odb
read_spef $results/6_final.spef

# Constrain as the top will see the lane
# The drivers stay out, since the model would count them into every arc.
set ::clock_tree_built 1
set ::env(LANE_NO_DRIVERS) 1
set ::env(SIGNOFF_MODE) func
source $::env(LANE_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Report the clock arrival that the model carries
report_clock_latency -clock core_clk
report_worst_slack -max
report_worst_slack -min

# Write the views
write_timing_model -library_name prx_fft_lane_$corner $views/prx_fft_lane_$corner.lib
if {$corner eq "slow"} {
  set lef $views/prx_fft_lane.lef
  write_abstract_lef -bloat_occupied_layers $lef

  # Find the supply straps on Metal5
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set straps {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "Metal5"} {
          lappend straps [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  if {[llength $straps] == 0} {
    error "views: no supply strap on Metal5"
  }

  # Obstruct Metal5 only between the straps
  # The top drops TopVia1 blocks along these straps, and a supply via inside
  # the lane's obstruction would read as a short there.
  set die [$block getDieArea]
  set gaps {}
  set edge [$die xMin]
  foreach strap [lsort -integer -index 0 $straps] {
    lassign $strap x0 x1
    if {$x0 > $edge} {
      lappend gaps $edge $x0
    }
    set edge [expr {max($edge, $x1)}]
  }
  if {[$die xMax] > $edge} {
    lappend gaps $edge [$die xMax]
  }
  set y0 [expr {double([$die yMin]) / $units}]
  set y1 [expr {double([$die yMax]) / $units}]
  set rects ""
  foreach {x0 x1} $gaps {
    append rects [format "     RECT  %.3f %.3f %.3f %.3f ;\n" [expr {double($x0) / $units}] $y0 [expr {double($x1) / $units}] $y1]
  }

  # Rewrite the Metal5 part of the obstruction
  set channel [open $lef]
  set text [read $channel]
  close $channel
  set obstruction [string first "\n  OBS\n" $text]
  if {$obstruction < 0} {
    error "views: no obstruction in $lef"
  }
  set pins [string range $text 0 $obstruction]
  set rest [string range $text [expr {$obstruction + 1}] end]
  if {![regsub {(    LAYER Metal5 ;\n)(     RECT [^\n]*\n)+} $rest "\\1$rects" rest]} {
    error "views: no Metal5 obstruction in $lef"
  }
  set channel [open $lef w]
  puts -nonewline $channel $pins$rest
  close $channel
  puts "views: Metal5 obstructed in [expr {[llength $gaps] / 2}] pieces between [llength $straps] straps"
}
puts "views: written to $views"
