# Split clock nets over the fanout limit
#
# The tree builder takes each trunk leaf as the root of its tree and hangs
# its sink clusters straight on it, so the leaves of the north trunk drove
# 17 to 20 cluster buffers against the kit's fanout limit of 8. Each clock
# net driven by a trunk cell, a tree buffer or a clock gate with more loads
# than the limit gets one level of buffers: its loads are sorted along the
# row and cut into runs of at most the limit, and each run gets a buffer at
# its centre. Every load of such a net then sees the same extra stage.
set clock_fanout_limit 8
set clock_fanout_master [[ord::get_db] findMaster $::env(TOP_CLOCK_SPLIT_CELL)]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [expr {round(0.48 * $dbu)}]
set row [expr {round(3.78 * $dbu)}]

proc clock_driver_output {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match clock_* $name] || [string match clkbuf_* $name] || $master eq "sg13g2_slgcp_1"} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        return [$iterm getNet]
      }
    }
  }
  return ""
}

set split_nets 0
set split_cells 0
foreach inst [$block getInsts] {
  set net [clock_driver_output $inst]
  if {$net eq ""} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
  }
  set count [llength $loads]
  if {$count <= $clock_fanout_limit} {
    continue
  }
  set runs [expr {int(ceil($count / double($clock_fanout_limit)))}]
  if {$runs > $clock_fanout_limit} {
    error "clock_fanout: [$net getName] has $count loads, more than one level can split"
  }
  set loads [lsort -integer -index 0 $loads]
  for {set run 0} {$run < $runs} {incr run} {
    set first [expr {$run * $count / $runs}]
    set last [expr {($run + 1) * $count / $runs - 1}]
    set members [lrange $loads $first $last]
    set name "clock_split_[incr split_cells]"
    set buffer [odb::dbInst_create $block $clock_fanout_master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member x y iterm
      $iterm disconnect
      $iterm connect $output
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    $buffer setLocation [expr {[$core xMin] + ($x - [$core xMin]) / $site * $site}] \
      [expr {[$core yMin] + ($y - [$core yMin]) / $row * $row}]
    $buffer setPlacementStatus PLACED
  }
  incr split_nets
  puts "clock_fanout: [$net getName] ($count loads) split into $runs runs"
}
global_connect
puts "clock_fanout: $split_nets nets split with $split_cells buffers"
