# Scan flop swap and chain stitching

namespace eval scan {
  variable twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  }
  variable port_buffer sg13g2_buf_2
  variable band_um 15.0
  variable band_axis short
  variable fold 0
  variable keep_port_buffers 0
}

# Swap every plain flop for its scan twin
# dbInst swapMaster needs equal pin lists, so each flop is rebuilt under its
# own name with its old connections, and SCE joins the scan enable net.
proc scan::swap_flops {enable_port} {
  variable twins
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $twins $plain]} {
      continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster [dict get $twins $plain]] $name]
    dict for {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $enable_net
    incr swapped
  }
  puts "scan: $swapped flops swapped, SCE on $enable_port"
  return $swapped
}

# Trace a clock pin back to its port
# Buffers, inverters and clock gates are passed through.
proc scan::clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Find the flop that a flop's Q feeds alone, if any
# A synchronizer's first stage feeds exactly the second stage's D, so such
# pairs are kept together on the chain and no chain ends on a first stage.
proc scan::sole_successor {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return ""
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    return ""
  }
  set load [lindex $loads 0]
  if {[[$load getMTerm] getName] ne "D" || [[$load getInst] findITerm SCD] eq "NULL"} {
    return ""
  }
  return [$load getInst]
}

# Order flops along a serpentine
# The bands run across the short side of the area, so that consecutive
# segments of the order stay compact when they are cut into chains. With
# band_axis set to long they run along the long side instead, which keeps
# links from crossing rows of hard macros that span the long side.
proc scan::serpentine {insts} {
  variable band_um
  variable band_axis
  set die [[ord::get_db_block] getDieArea]
  set tall [expr {[$die dy] > [$die dx]}]
  if {$band_axis eq "long"} {
    set tall [expr {!$tall}]
  }
  set band [expr {int($band_um * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    if {$tall} {
      set across $x
      set along $y
    } else {
      set across $y
      set along $x
    }
    set index [expr {$along / $band}]
    set position [expr {$index % 2 ? -$across : $across}]
    lappend keyed [list $index $position $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# Find the net that drives an output port, through port buffers
# Returns the input pin or port that now hangs on the tie cell.
proc scan::tied_sink {bterm} {
  set sink $bterm
  set net [$bterm getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return $sink
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      return $sink
    }
    if {![string match sg13g2_buf_* $master]} {
      error "scan: [$bterm getName] is driven by [$inst getName] ($master), not by a tie cell"
    }
    set sink [$inst findITerm A]
    set net [$sink getNet]
  }
  return $sink
}

# Add a placed buffer after a net
proc scan::buffer_after {net name x y} {
  variable port_buffer
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] $name]
  set output [odb::dbNet_create $block ${name}_out]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  if {$scan::keep_port_buffers} {
    $buffer setDoNotTouch 1
  }
  return $output
}

# Stitch chains by location
# Each chain is a list {clock_port scan_in_port scan_out_port}. The flops of
# each clock are split evenly, in serpentine order, among the chains that
# name that clock.
proc scan::stitch_chains {chains} {
  set block [ord::get_db_block]

  # Group scan flops by clock
  set domains {}
  set flops 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
      continue
    }
    set clock [scan::clock_port [$inst findITerm CLK]]
    if {$clock eq ""} {
      error "scan: no clock port found for [$inst getName]"
    }
    dict lappend domains $clock $inst
    incr flops
  }
  puts "scan: $flops scan flops in [dict size $domains] clock domains"

  # Check that every domain has a chain
  set chains_of {}
  foreach chain $chains {
    dict lappend chains_of [lindex $chain 0] $chain
  }
  foreach clock [dict keys $domains] {
    if {![dict exists $chains_of $clock]} {
      error "scan: flops on $clock but no chain for it"
    }
  }

  dict for {clock members} $domains {
    # Glue each synchronizer first stage to its second stage
    set member_set {}
    foreach inst $members {
      dict set member_set [$inst getName] 1
    }
    set glued_to {}
    set follows {}
    foreach inst $members {
      set next [scan::sole_successor $inst]
      if {$next ne "" && [dict exists $member_set [$next getName]] && ![dict exists $follows [$next getName]]} {
        dict set glued_to [$inst getName] $next
        dict set follows [$next getName] 1
      }
    }
    set heads {}
    foreach inst $members {
      if {![dict exists $follows [$inst getName]]} {
        lappend heads $inst
      }
    }

    # Order the groups by location and expand them
    set order {}
    foreach head [scan::serpentine $heads] {
      set inst $head
      set seen 0
      while {$inst ne "" && $seen < [llength $members]} {
        lappend order $inst
        set name [$inst getName]
        set inst [expr {[dict exists $glued_to $name] ? [dict get $glued_to $name] : ""}]
        incr seen
      }
    }

    # Cut the order into chains of equal length, never after a glued flop
    set domain_chains [dict get $chains_of $clock]
    set count [llength $domain_chains]
    set start 0
    for {set index 0} {$index < $count} {incr index} {
      set end [expr {($index + 1) * [llength $order] / $count}]
      while {$end < [llength $order] && $end > $start && [dict exists $glued_to [[lindex $order [expr {$end - 1}]] getName]]} {
        incr end
      }
      set segment [lrange $order $start [expr {$end - 1}]]
      set start $end
      lassign [lindex $domain_chains $index] chain_clock in_port out_port
      if {$scan::fold} {
        set segment [scan::fold_segment $segment $glued_to $out_port]
      }
      scan::stitch_one $segment $in_port $out_port
    }
  }
}

# Fold a chain's flops so that both of its ends lie near its ports
# The flops on one side of the segment's middle line run away from the
# output port and those on the other side come back, so that a chain whose
# ports stand on one edge neither starts nor ends across the die. Flops
# glued to a synchronizer stage move as one unit.
proc scan::fold_segment {segment glued_to out_port} {
  set block [ord::get_db_block]
  set box [[lindex [[$block findBTerm $out_port] getBPins] 0] getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set die [$block getDieArea]
  set vertical_edge [expr {[$box xMin] <= [$die xMin] || [$box xMax] >= [$die xMax]}]

  # Units: a flop with the flops glued after it
  set units {}
  set unit {}
  foreach inst $segment {
    lappend unit $inst
    if {![dict exists $glued_to [$inst getName]]} {
      lappend units $unit
      set unit {}
    }
  }
  if {[llength $unit]} {
    lappend units $unit
  }

  # Split across the edge's normal at the median, sort each side by distance
  set keyed {}
  foreach unit $units {
    lassign [[lindex $unit 0] getLocation] x y
    if {$vertical_edge} {
      lappend keyed [list [expr {abs($x - $port_x)}] $y $unit]
    } else {
      lappend keyed [list [expr {abs($y - $port_y)}] $x $unit]
    }
  }
  set by_side [lsort -integer -index 1 $keyed]
  set half [expr {[llength $by_side] / 2}]
  set out [lsort -integer -index 0 [lrange $by_side 0 [expr {$half - 1}]]]
  set back [lsort -integer -decreasing -index 0 [lrange $by_side $half end]]
  set folded {}
  foreach entry [concat $out $back] {
    lappend folded {*}[lindex $entry 2]
  }
  return $folded
}

# Stitch one chain from its input port to its output port
proc scan::stitch_one {segment in_port out_port} {
  set block [ord::get_db_block]
  if {![llength $segment]} {
    error "scan: chain $in_port to $out_port is empty"
  }
  set in_bterm [$block findBTerm $in_port]
  set out_bterm [$block findBTerm $out_port]
  if {$in_bterm eq "NULL" || $out_bterm eq "NULL"} {
    error "scan: port $in_port or $out_port not found"
  }

  # Buffer the scan input next to the first flop
  set in_net [$in_bterm getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block $in_port]
    $in_bterm connect $in_net
  }
  lassign [[lindex $segment 0] getLocation] x y
  set previous [scan::buffer_after $in_net [scan::buffer_name $in_port] $x $y]

  # Chain the flops
  foreach inst $segment {
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_scan_q]
      [$inst findITerm Q] connect $previous
    }
  }

  # Move the output port from its tie cell to the last flop
  set sink [scan::tied_sink $out_bterm]
  set tie_net [$sink getNet]
  $sink disconnect
  if {$sink eq $out_bterm} {
    lassign [[lindex $segment end] getLocation] x y
    set previous [scan::buffer_after $previous [scan::buffer_name $out_port] $x $y]
  }
  $sink connect $previous
  scan::remove_idle_tie $tie_net
  puts "scan: $in_port to $out_port through [llength $segment] flops"
}

proc scan::buffer_name {port} {
  return scan_buffer_[string map {[ _ ] ""} $port]
}

# Remove a tie cell that drives nothing any more
proc scan::remove_idle_tie {net} {
  if {$net eq "NULL"} {
    return
  }
  set loads 0
  set tie ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      set tie [$iterm getInst]
    }
  }
  if {$loads == 0 && ![llength [$net getBTerms]]} {
    if {$tie ne ""} {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

# Trace every chain from its input port to its output port
# Each chain must pass its flops through SCD and Q in one clock domain, and
# every scan flop must lie on exactly one chain. Buffers, delay cells and
# inverters that repair put on the way are passed, and inversions counted.
# Returns the chain lengths.
proc scan::trace_chains {chains} {
  set block [ord::get_db_block]
  set on_chain {}
  set lengths {}
  set faults 0
  foreach chain $chains {
    lassign $chain clock in_port out_port
    set net [[$block findBTerm $in_port] getNet]
    set count 0
    set inversions 0
    set ended 0
    while {$net ne "NULL" && $count <= 100000} {
      lassign [scan::chain_loads $net $out_port] loads inverted
      incr inversions $inverted
      if {[llength $loads] != 1} {
        if {[llength $loads] > 1} {
          puts "scan: chain from $in_port forks after $count flops"
          incr faults
        }
        break
      }
      set load [lindex $loads 0]
      if {$load eq "port"} {
        set ended 1
        break
      }
      set inst [$load getInst]
      if {[dict exists $on_chain [$inst getName]]} {
        puts "scan: [$inst getName] is on $in_port and on [dict get $on_chain [$inst getName]]"
        incr faults
        break
      }
      dict set on_chain [$inst getName] $in_port
      set flop_clock [scan::clock_port [$inst findITerm CLK]]
      if {$flop_clock ne $clock} {
        puts "scan: [$inst getName] on $in_port is clocked by $flop_clock, not $clock"
        incr faults
      }
      incr count
      set net [[$inst findITerm Q] getNet]
    }
    if {!$ended} {
      puts "scan: chain from $in_port stops after $count flops before $out_port"
      incr faults
    }
    puts "scan: $in_port to $out_port, $count flops, $inversions inverters"
    lappend lengths $count
  }
  set missing 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && ![dict exists $on_chain [$inst getName]]} {
      incr missing
    }
  }
  if {$missing} {
    puts "scan: $missing scan flops are on no chain"
    incr faults
  }
  if {$faults} {
    error "scan: $faults faults in the chains"
  }
  puts "scan: chains traced, lengths $lengths"
  return $lengths
}

# Find the output of a buffer, delay cell or inverter, else nothing
proc scan::pass_through {inst} {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master] && ![string match sg13g2_inv_* $master]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Find the scan inputs and the output port that a net reaches
# The search passes buffers, delay cells and inverters, as repair leaves
# them. Returns the SCD pins (or "port") and the inverters on the way to
# the last one found.
proc scan::chain_loads {net out_port} {
  set loads {}
  set inverted 0
  set frontier [list [list $net 0]]
  for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
    set next {}
    foreach entry $frontier {
      lassign $entry net parity
      if {$out_port in [lmap bterm [$net getBTerms] {$bterm getName}]} {
        lappend loads port
        set inverted $parity
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          lappend loads $iterm
          set inverted $parity
          continue
        }
        set output [scan::pass_through [$iterm getInst]]
        if {$output ne "" && [$output getNet] ne "NULL"} {
          set step [string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]]
          lappend next [list [$output getNet] [expr {$parity + $step}]]
        }
      }
    }
    set frontier $next
  }
  return [list $loads $inverted]
}
