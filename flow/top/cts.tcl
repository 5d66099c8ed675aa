# Top clock tree

# Read the floorplan
# Clock wires are estimated on Metal5, since the router keeps them on
# Metal4 and Metal5.
source $::env(TOP_FLOW_DIR)/geometry.tcl
set_wire_rc -clock -layer Metal5
set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set ::trunk_master [[ord::get_db] findMaster $::env(TOP_TRUNK_CELL)]
set ::clock_cells {}
set ::nodes {}

# Add a placed clock buffer after a net
proc clock_buffer {name net x y {master ""}} {
  set block [ord::get_db_block]
  if {$master eq ""} {
    set master $::trunk_master
  }
  set inst [odb::dbInst_create $block $master clock_$name]
  set output [odb::dbNet_create $block clock_${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $output
  set core [$block getCoreArea]
  set site [expr {round(0.48 * $::dbu)}]
  set row [expr {round(3.78 * $::dbu)}]
  set x [expr {[$core xMin] + (round($x * $::dbu) - [$core xMin]) / $site * $site}]
  set y [expr {[$core yMin] + (round($y * $::dbu) - [$core yMin]) / $row * $row}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::clock_cells $inst
  return $output
}

# Buffer a net along a path of corner points, one buffer a step
# The last buffer stands at the path's end.
proc clock_run {net points prefix} {
  set length 0.0
  foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set count [expr {max(1, int(ceil($length / $::env(TOP_TRUNK_STEP) - 1e-6)))}]
  for {set index 1} {$index <= $count} {incr index} {
    set remaining [expr {$length * $index / $count}]
    foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
      set segment [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$remaining <= $segment + 1e-6 || $segment == 0} {
        set share [expr {$segment > 0 ? $remaining / $segment : 0.0}]
        set x [expr {$x0 + ($x1 - $x0) * $share}]
        set y [expr {$y0 + ($y1 - $y0) * $share}]
        break
      }
      set remaining [expr {$remaining - $segment}]
    }
    set net [clock_buffer ${prefix}_$index $net $x $y]
  }
  return $net
}

# Split a trunk into balanced halves down to its leaves
# Only halves that hold a sink are built. Every node is recorded by level,
# and each leaf as {net x_min x_max}.
proc clock_split {net x y x_min x_max levels prefix sink_xs} {
  dict lappend ::nodes [regsub {[we]+$} $prefix {}].$levels [list $net $x]
  if {$levels == 0} {
    return [list [list $net $x_min $x_max]]
  }
  set middle [expr {($x_min + $x_max) / 2.0}]
  set leaves {}
  foreach {low high side} [list $x_min $middle w $middle $x_max e] {
    set inside 0
    foreach sink_x $sink_xs {
      if {$sink_x >= $low && $sink_x < $high} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      continue
    }
    set centre [expr {($low + $high) / 2.0}]
    set branch [clock_run $net [list $x $y $centre $y] $prefix$side]
    lappend leaves {*}[clock_split $branch $centre $y $low $high [expr {$levels - 1}] $prefix$side $sink_xs]
  }
  return $leaves
}

proc centre_of {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc input_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Find the root, the decoder's gate and every sink
lassign [dict get $::floorplan core] core_x0 core_y0 core_x1 core_y1
lassign [dict get $::floorplan decoder] decoder_y0 decoder_y1
lassign [dict get $::floorplan lane_row] lane_y0 lane_y1
set lane_x0 [dict get $::floorplan lane_x0]
set lane_x1 [expr {$lane_x0 + [dict get $::floorplan lane_count] * [dict get $::floorplan lane_pitch]}]
set pin_net [[$block findBTerm core_clk] getNet]
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $::dbu}]
set decoder_gate [$block findInst u_ldpc.u_clock_gate.u_cell]
if {$decoder_gate eq "NULL"} {
  error "cts: no decoder clock gate u_ldpc.u_clock_gate.u_cell"
}
set gated_net [[$decoder_gate findITerm GCLK] getNet]
set sinks [input_pins $pin_net]
set gated_sinks [input_pins $gated_net]
puts "cts: [llength $sinks] sinks on core_clk, [llength $gated_sinks] behind the decoder's gate"

# Find the registers on the two stream ports' paths
# They get branches of their own, so that their arrival can be set apart
# from the rest for the neighbours' budgets. The search runs through logic
# to the first register either way. Only registers on the free clock are
# taken, since moving a gated one would bypass its gate.
proc port_registers {pattern clock_net} {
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
        if {[$master getType] eq "BLOCK"} {
          continue
        }
        if {[$master isSequential]} {
          set clock [$inst findITerm CLK]
          if {$clock ne "NULL" && [$clock getNet] eq $clock_net && [string match *df* [$master getName]]} {
            dict set registers [$inst getName] $clock
          }
          continue
        }
        foreach term [$inst getITerms] {
          if {[$term getNet] ne "NULL"
              && (($backwards && [$term isInputSignal]) || (!$backwards && [$term isOutputSignal]))} {
            lappend next [list [$term getNet] $backwards]
          }
        }
      }
    }
    set frontier $next
  }
  return [dict values $registers]
}
set sample_ports [port_registers s_axis_* $pin_net]
set block_ports [port_registers m_axis_* $pin_net]
puts "cts: [llength $sample_ports] sample port registers, [llength $block_ports] block port registers"

# Sort the sinks into the trunks
# The capture band over the lane row is walled off from the decoder band by
# the lanes and the posterior row, so its sinks take the north trunk.
set port_pins [concat $sample_ports $block_ports]
set lane_pins {}
set gates {}
set north {}
set main {}
foreach iterm $sinks {
  if {[$iterm getInst] eq $decoder_gate || $iterm in $port_pins} {
    continue
  }
  lassign [centre_of $iterm] x y
  set master [[[$iterm getInst] getMaster] getName]
  if {$master in {prx_fft_lane RM_IHPSG13_1P_512x64_c2_bm_bist}} {
    lappend lane_pins $iterm
  } elseif {$master eq "sg13g2_slgcp_1"} {
    lappend gates $iterm
  } elseif {$y >= $lane_y1 && $x >= $lane_x0 && $x <= $lane_x1} {
    lappend north $iterm
  } else {
    lappend main $iterm
  }
}
puts "cts: [llength $main] main, [llength $north] north, [llength $lane_pins] lane and sample macro, [llength $gates] gate sinks"

# Place the root buffer and the decoder's gate beside the pin
set root_x [expr {$core_x0 + 4.0}]
set root_net [clock_buffer root $pin_net $root_x $pin_y]
foreach iterm $sinks {
  $iterm disconnect
}
[$decoder_gate findITerm CLK] connect $root_net
$decoder_gate setLocation [expr {round(($root_x + 6.0) * $::dbu)}] [expr {round(($pin_y - 8.0) * $::dbu)}]
set gated_net [clock_buffer decoder_gate $gated_net [expr {$root_x + 12.0}] [expr {$pin_y - 8.0}]]

# Build the main and decoder trunks along the decoder band
# Both run from the pin to the middle of the core and split TOP_TRUNK_LEVELS
# times, four times so that every leaf covers a sixteenth of the length.
# Every leaf of a trunk then sees the same wire and number of buffers. The
# decoder's trunk carries the 7,088 registers behind its clock gate, which
# stands at the root.
set trunk_y [expr {($decoder_y0 + $decoder_y1) / 2.0}]
set middle [expr {($core_x0 + $core_x1) / 2.0}]
proc attach {leaves iterms} {
  foreach iterm $iterms {
    lassign [centre_of $iterm] x y
    foreach leaf $leaves {
      lassign $leaf net x_min x_max
      if {$x >= $x_min && $x < $x_max} {
        $iterm connect $net
        break
      }
    }
    if {[$iterm getNet] eq "NULL"} {
      error "cts: no leaf for [[$iterm getInst] getName] at $x $y"
    }
  }
}
set main_y [expr {$trunk_y + 10.0}]
set net [clock_run $root_net [list $root_x $pin_y $root_x $main_y $middle $main_y] main]
set main_leaves [clock_split $net $middle $main_y $core_x0 [expr {$core_x1 + 1}] $::env(TOP_TRUNK_LEVELS) main \
  [lmap iterm [concat $main $block_ports $gates] {lindex [centre_of $iterm] 0}]]
attach $main_leaves $main

# Copy each clock gate for every trunk node one level above the leaves
# that its loads stand under
# One gate at a node three levels up clocked the demapper's registers and
# its own gates all over the core through a tree of twelve levels, which
# put them at 3.79 ns behind their second gate. Each copy takes the loads
# under its node, with the gate's own enable and test enable, so that every
# copy's tree spans an eighth of the core, as a leaf's does. The first group
# keeps the gate itself.
proc place_clock_cell {inst x y} {
  set core [[ord::get_db_block] getCoreArea]
  set site [expr {round(0.48 * $::dbu)}]
  set row [expr {round(3.78 * $::dbu)}]
  set x [expr {[$core xMin] + (round($x * $::dbu) - [$core xMin]) / $site * $site}]
  set y [expr {[$core yMin] + (round($y * $::dbu) - [$core yMin]) / $row * $row}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Nodes are {net x region}; a load under the lane row's capture band takes
# a node of the north trunk, any other a node of the main trunk.
proc nearest_node {nodes load} {
  lassign [centre_of $load] x y
  lassign $::north_box x0 y0 x1
  set region [expr {$y >= $y0 && $x >= $x0 && $x <= $x1 ? "north" : "main"}]
  set best -1
  for {set index 0} {$index < [llength $nodes]} {incr index} {
    lassign [lindex $nodes $index] net node_x node_region
    if {$node_region ne $region} {
      continue
    }
    if {$best < 0 || abs($node_x - $x) < abs([lindex $nodes $best 1] - $x)} {
      set best $index
    }
  }
  return $best
}

proc is_gate {inst} {
  return [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"}]
}

# Split one node's loads of a gate where they stand far apart in y
# A node's loads span the core's height, and the registers of one gate
# can stand in two bands. A copy at their centre then reaches both through
# long wires: on run top-14, 9 of the 34 registers of an a-priori buffer's
# copy stood at the south edge and 25 in the capture band, and that tree of
# five levels put them at 3.67 ns.
proc split_by_gap {loads} {
  set sorted [lsort -real -index 1 [lmap load $loads {list $load [lindex [centre_of $load] 1]}]]
  set gap 0.0
  set cut 0
  for {set index 1} {$index < [llength $sorted]} {incr index} {
    set step [expr {[lindex $sorted $index 1] - [lindex $sorted [expr {$index - 1}] 1]}]
    if {$step > $gap} {
      set gap $step
      set cut $index
    }
  }
  set groups [list [lmap entry $sorted {lindex $entry 0}]]
  if {$gap > $::env(TOP_GATE_SPLIT_GAP)} {
    set groups [list [lmap entry [lrange $sorted 0 [expr {$cut - 1}]] {lindex $entry 0}] \
      [lmap entry [lrange $sorted $cut end] {lindex $entry 0}]]
  }
  return $groups
}

# Copy a gate for every group of loads, clock each copy from the parent's
# net for that group's node, and hang the loads on the copies
proc copy_gate {gate nodes parents} {
  set block [ord::get_db_block]
  set gated [[$gate findITerm GCLK] getNet]
  set by_node {}
  foreach load [input_pins $gated] {
    # A gate behind another gate would put its registers behind two gates
    # and two trees, which the insertion delay limit doesn't allow.
    if {[is_gate [$load getInst]]} {
      error "cts: [[$load getInst] getName] is clocked behind [$gate getName]"
    }
    dict lappend by_node [nearest_node $nodes $load] $load
  }
  set copy 0
  foreach index [lsort -integer [dict keys $by_node]] {
    foreach group [split_by_gap [dict get $by_node $index]] {
      if {$copy == 0} {
        set cell $gate
        set net $gated
      } else {
        set cell [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$copy"]
        foreach pin {GATE SCE} {
          [$cell findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$gated getName]_copy$copy"]
        [$cell findITerm GCLK] connect $net
      }
      [$cell findITerm CLK] disconnect
      [$cell findITerm CLK] connect [dict get $parents $index]

      # Move the group's loads and place the copy at their centre
      set sum_x 0.0
      set sum_y 0.0
      foreach load $group {
        if {[$load getNet] ne $net} {
          $load disconnect
          $load connect $net
        }
        lassign [centre_of $load] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      place_clock_cell $cell [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      puts [format "cts: %s at the node at %.1f um drives %d loads" [$cell getName] \
        [lindex $nodes $index 1] [llength $group]]
      incr copy
    }
  }
}

proc attach_to_nodes {iterms level what} {
  foreach iterm $iterms {
    set x [lindex [centre_of $iterm] 0]
    set best ""
    foreach node [dict get $::nodes $level] {
      if {$best eq "" || abs([lindex $node 1] - $x) < abs([lindex $best 1] - $x)} {
        set best $node
      }
    }
    $iterm connect [lindex $best 0]
    puts [format "cts: %s clocked from the %s node at %.1f um" [[$iterm getInst] getName] $what [lindex $best 1]]
  }
}

foreach iterm $gated_sinks {
  $iterm disconnect
}
set decoder_y [expr {$trunk_y - 10.0}]
set net [clock_run $gated_net [list [expr {$root_x + 6.0}] $decoder_y $middle $decoder_y] decoder]
set decoder_leaves [clock_split $net $middle $decoder_y $core_x0 [expr {$core_x1 + 1}] $::env(TOP_TRUNK_LEVELS) decoder \
  [lmap iterm $gated_sinks {lindex [centre_of $iterm] 0}]]
attach $decoder_leaves $gated_sinks

# Build the north trunk over the lane row
# It runs up the free strip at the west end and along the capture band's
# two lowest rows, which the capture fences leave free, since the lane row
# and the posterior row wall the band off from the decoder band. Its nodes
# two levels down stand over the lanes' clock pins, which are
# taken from there, ahead of the capture band's own leaves, because each
# lane's tree adds about 0.8 ns inside it. The sample macros are taken from
# the same nodes, so that they are clocked early and their 6.4 ns read has
# room before the capture registers.
set strip_x [expr {($core_x0 + $post_x0 - $halo) / 2.0}]
set north_y [expr {$lane_y1 + $halo + $row_height}]
set north_middle [expr {($lane_x0 + $lane_x1) / 2.0}]
set net [clock_run $root_net [list $root_x $pin_y $strip_x $pin_y $strip_x $north_y $north_middle $north_y] north]
set north_leaves [clock_split $net $north_middle $north_y $lane_x0 $lane_x1 3 north \
  [concat [lmap iterm [concat $north $sample_ports] {lindex [centre_of $iterm] 0}] \
    [lmap iterm $lane_pins {lindex [centre_of $iterm] 0}]]]
attach $north_leaves $north
attach_to_nodes $lane_pins north.1 north

# The loads are grouped by the nodes one level above the leaves, and each
# copy takes its clock from the node above that one, which saves a trunk
# buffer for the gated registers. Loads in the capture band over the lanes
# take the north trunk's nodes, since from the main trunk their clock had
# to go round the lane row (3.11 ns).
set ::north_box [list $lane_x0 $lane_y1 $lane_x1]
proc nearest_net {level x} {
  set best ""
  foreach node [dict get $::nodes $level] {
    if {$best eq "" || abs([lindex $node 1] - $x) < abs([lindex $best 1] - $x)} {
      set best $node
    }
  }
  return [lindex $best 0]
}
set node_list {}
set node_nets {}
set node_levels {}
set trunk_ys [dict create main $main_y north $north_y]
foreach {trunk region} {main main north north} {
  foreach node [dict get $::nodes $trunk.1] {
    lassign $node net x
    set level [expr {$trunk eq "main" ? $::env(TOP_GATE_NODE_LEVEL) : 2}]
    dict set node_nets [llength $node_list] [nearest_net $trunk.$level $x]
    dict set node_levels [nearest_net $trunk.$level $x] [list $trunk $level]
    lappend node_list [list $net $x $region]
  }
}
foreach iterm $gates {
  copy_gate [$iterm getInst] $node_list $node_nets
}

# Give the small gates of a crowded node a branch of their own
# The demapper's 126 gates stand under a few nodes, and a node drives its
# two branches and at most TOP_NODE_GATES other loads within the fanout
# limit of 8. Gates with more than TOP_BRANCH_GATE_LOADS registers under
# the node stay on it, since their own trees are deepest, and the rest take
# a buffer at their centre, whose net the tree builder clusters. With the
# large gates on the branch too, the demapper's, the re-estimator's and the
# hop table's registers came 0.25 to 0.35 ns later at the tree stage, and
# with only the smallest gates on it, up to 0.3 ns later again, since the
# node then drove eight loads.
proc gate_size {iterm} {
  return [llength [input_pins [[[$iterm getInst] findITerm GCLK] getNet]]]
}
set gate_nets {}
foreach parent [lsort -unique [dict values $node_nets]] {
  set gates_by_size {}
  foreach iterm [input_pins $parent] {
    if {[is_gate [$iterm getInst]]} {
      lappend gates_by_size [list [gate_size $iterm] $iterm]
    }
  }
  if {[llength $gates_by_size] <= $::env(TOP_NODE_GATES)} {
    continue
  }
  set gate_pins {}
  set kept 0
  foreach entry [lsort -integer -decreasing -index 0 $gates_by_size] {
    lassign $entry size iterm
    if {$size > $::env(TOP_BRANCH_GATE_LOADS) && $kept < $::env(TOP_NODE_GATES) - 1} {
      incr kept
      puts "cts: [[$iterm getInst] getName] with $size registers stays on [$parent getName]"
    } else {
      lappend gate_pins $iterm
    }
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $gate_pins {
    lassign [centre_of $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {$sum_x / [llength $gate_pins]}]
  set y [expr {$sum_y / [llength $gate_pins]}]

  # Take the branch from the node one level up, through a buffer beside it
  # The branch's own tree adds three or four levels ahead of the gates. From
  # the node itself, on run top-15, 127 gates got their clock at 2.4 to 2.5 ns
  # and their registers up to 3.15 ns. The node one level up is a trunk
  # stage (about 0.45 ns) earlier. Its wire to the gates' centre must not
  # load the trunk: hung on it directly (run top-16), it made every register
  # below 0.2 ns later.
  set source $parent
  lassign [dict get $node_levels $parent] trunk level
  if {[dict exists $::nodes $trunk.[expr {$level + 1}]]} {
    set upper [nearest_net $trunk.[expr {$level + 1}] $x]
    if {[llength [input_pins $upper]] < 8} {
      set upper_x [lindex [lsearch -inline -index 0 [dict get $::nodes $trunk.[expr {$level + 1}]] $upper] 1]
      set source [clock_buffer gates_[llength $gate_nets]_feed $upper $upper_x [dict get $trunk_ys $trunk]]
    }
  }
  set net [clock_buffer gates_[llength $gate_nets] $source $x $y \
    [[ord::get_db] findMaster $::env(TOP_CLOCK_SPLIT_CELL)]]
  foreach iterm $gate_pins {
    $iterm disconnect
    $iterm connect $net
  }
  lappend gate_nets $net
  puts [format "cts: %d gates at %.1f %.1f on a branch of %s" [llength $gate_pins] $x $y [$source getName]]
}

# Give the port registers branches of their own
# Each branch starts at the trunk node nearest the registers one level above
# the leaves, so that the leaf's own tree, whose depth follows its sink
# count, does not move it. Delay cells and a buffer at the registers' centre
# then bring the registers to the neighbours' 2.7 ns: the nodes stand at
# about 1.0 ns (north) and 1.3 ns (main) at the slow corner.
proc port_branch {name iterms level delays} {
  if {![llength $iterms]} {
    error "cts: no $name registers found"
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [centre_of $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {$sum_x / [llength $iterms]}]
  set y [expr {$sum_y / [llength $iterms]}]
  set best ""
  foreach node [dict get $::nodes $level] {
    if {$best eq "" || abs([lindex $node 1] - $x) < abs([lindex $best 1] - $x)} {
      set best $node
    }
  }
  set net [lindex $best 0]
  set stage 0
  foreach delay $delays {
    set net [clock_buffer ${name}_delay_$stage $net $x $y [[ord::get_db] findMaster $delay]]
    incr stage
  }
  set net [clock_buffer $name $net $x $y]
  foreach iterm $iterms {
    $iterm connect $net
  }
  puts [format "cts: %d %s registers at %.1f %.1f from the node at %.1f um" [llength $iterms] $name $x $y [lindex $best 1]]
  return $net
}
set port_nets [list [port_branch sample_port $sample_ports north.1 $::env(TOP_SAMPLE_PORT_DELAY)] \
  [port_branch block_port $block_ports main.1 $::env(TOP_BLOCK_PORT_DELAY)]]

# Keep the trunks as built and hand the leaves to the tree builder
# The other clock gates' outputs and the fabric clock are built by it too.
foreach inst $::clock_cells {
  $inst setDoNotTouch 1
}
set tree_nets [concat [lmap leaf [concat $main_leaves $decoder_leaves $north_leaves] {lindex $leaf 0}] \
  $port_nets $gate_nets]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && $inst ne $decoder_gate} {
    lappend tree_nets [[$inst findITerm GCLK] getNet]
  }
}
lappend tree_nets [[$block findBTerm fabric_clk] getNet]
set ::env(CTS_ARGS) [list -clk_nets [lmap net $tree_nets {$net getName}] \
  -sink_clustering_size 8 -max_skew $::env(TOP_LEAF_SKEW)]
global_connect
puts "cts: [llength $::clock_cells] trunk buffers, [llength $tree_nets] nets for the tree builder"
