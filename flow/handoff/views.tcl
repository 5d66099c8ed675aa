# Hand-off views of the top for one corner

set out $::env(HANDOFF_OUT)
source [file join [file dirname [info script]] load.tcl]

# Constrain as the chip sees the block
# The port drivers stay out, because the model would count the clock
# port's driver into every arc.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
set ::env(HANDOFF_NO_DRIVERS) 1
source $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# Write the timing model
write_timing_model -library_name paroquet_rx_$corner -cell_name paroquet_rx $out/paroquet_rx_$corner.lib
puts "handoff: wrote $out/paroquet_rx_$corner.lib"
if {$corner ne "slow"} {
  exit
}

# Write the netlists
# The netlist without supply pins leaves out fill cells and antenna diodes,
# which have no function. The one with supply pins keeps every cell.
set physical_only {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_antennanp}
write_verilog -remove_cells $physical_only $out/paroquet_rx.v
write_verilog -include_pwr_gnd $out/paroquet_rx.pg.v

# Write the abstract
set lef $out/paroquet_rx.lef
write_abstract_lef -bloat_occupied_layers $lef

# Find the supply straps on TopMetal1
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
if {[llength $straps] == 0} {
  error "handoff: no supply strap on TopMetal1"
}

# Obstruct TopMetal1 everywhere but on the straps
# The chip drops TopVia2 onto the straps from its TopMetal2 grid, and a
# supply via inside the obstruction would read as a short there.
set die [$block getDieArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]
set pieces {}
set edge $die_x0
foreach strap [lsort -integer -index 0 $straps] {
  lassign $strap x0 y0 x1 y1
  if {$x0 > $edge} {
    lappend pieces [list $edge $die_y0 $x0 $die_y1]
  }
  if {$y0 > $die_y0} {
    lappend pieces [list $x0 $die_y0 $x1 $y0]
  }
  if {$y1 < $die_y1} {
    lappend pieces [list $x0 $y1 $x1 $die_y1]
  }
  set edge [expr {max($edge, $x1)}]
}
if {$die_x1 > $edge} {
  lappend pieces [list $edge $die_y0 $die_x1 $die_y1]
}
set rects ""
foreach piece $pieces {
  lassign $piece x0 y0 x1 y1
  append rects [format "     RECT  %.3f %.3f %.3f %.3f ;\n" \
    [expr {double($x0) / $units}] [expr {double($y0) / $units}] \
    [expr {double($x1) / $units}] [expr {double($y1) / $units}]]
}

# Rewrite the TopMetal1 part of the obstruction
set channel [open $lef]
set text [read $channel]
close $channel
set obstruction [string first "\n  OBS\n" $text]
if {$obstruction < 0} {
  error "handoff: no obstruction in $lef"
}
set pins [string range $text 0 $obstruction]
set rest [string range $text [expr {$obstruction + 1}] end]
if {![regsub {(    LAYER TopMetal1 ;\n)(     RECT [^\n]*\n)+} $rest "\\1$rects" rest]} {
  error "handoff: no TopMetal1 obstruction in $lef"
}
set channel [open $lef w]
puts -nonewline $channel $pins$rest
close $channel
puts "handoff: TopMetal1 obstructed in [llength $pieces] pieces around [llength $straps] straps"
puts "handoff: wrote $lef, $out/paroquet_rx.v and $out/paroquet_rx.pg.v"
