# Cells by unit

set netlist $::env(UNIT_NETLIST)
set output [file join [file dirname $netlist] units.new]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# Read the views and the netlist
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [glob -nocomplain $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/*.lef] {
  read_lef $lef
}
foreach lef $::env(UNIT_BLOCK_LEFS) {
  if {![file exists $lef]} {
    error "units: $lef is missing; write the block's views first"
  }
  read_lef $lef
}
foreach liberty $::env(UNIT_LIBERTY) {
  read_liberty $liberty
}
read_verilog $netlist
link_design $::env(UNIT_TOP)
puts "units: [llength [[ord::get_db_block] getInsts]] instances in $netlist"

# Name the unit of an instance from the first level of its name
proc unit_of {name} {
  set unit [lindex [split $name "./"] 0]
  if {$unit eq $name} {
    return ""
  }
  return $unit
}

# Give each unnamed gate the unit of the registers it feeds
# Gates keep no hierarchy in a flat netlist, so every gate goes to the
# unit of the first named cell found downstream of it, else to the top.
set owner {}
set queue {}
foreach inst [[ord::get_db_block] getInsts] {
  set unit [unit_of [$inst getName]]
  if {$unit ne ""} {
    dict set owner [$inst getName] $unit
    lappend queue $inst
  }
}
while {[llength $queue]} {
  set next {}
  foreach inst $queue {
    set unit [dict get $owner [$inst getName]]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach source [$net getITerms] {
        if {![$source isOutputSignal]} {
          continue
        }
        set driver [$source getInst]
        if {![dict exists $owner [$driver getName]]} {
          dict set owner [$driver getName] $unit
          lappend next $driver
        }
      }
    }
  }
  set queue $next
}

# Sum cells, flops, flops without reset and area by unit
# A flop without reset has its RESET_B on a tie cell.
array set cells {}
array set flops {}
array set unreset {}
array set area {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set unit [expr {[dict exists $owner $name] ? [dict get $owner $name] : "(top)"}]
  set master [$inst getMaster]
  if {![info exists cells($unit)]} {
    set cells($unit) 0
    set flops($unit) 0
    set unreset($unit) 0
    set area($unit) 0.0
  }
  incr cells($unit)
  if {[string match sg13g2_*df* [$master getName]]} {
    incr flops($unit)
    set reset [$inst findITerm RESET_B]
    if {$reset ne "NULL" && [$reset getNet] ne "NULL"} {
      foreach source [[$reset getNet] getITerms] {
        if {[string match sg13g2_tie* [[[$source getInst] getMaster] getName]]} {
          incr unreset($unit)
          break
        }
      }
    }
  }
  set area($unit) [expr {$area($unit) + [$master getWidth] * [$master getHeight] / 1e6}]
}

# Write the table
set channel [open $output w]
puts $channel [format "%-28s %8s %8s %8s %12s" unit cells flops unreset area_um2]
set total_cells 0
set total_flops 0
set total_unreset 0
set total_area 0.0
foreach unit [lsort [array names cells]] {
  puts $channel [format "%-28s %8d %8d %8d %12.1f" $unit $cells($unit) $flops($unit) $unreset($unit) $area($unit)]
  incr total_cells $cells($unit)
  incr total_flops $flops($unit)
  incr total_unreset $unreset($unit)
  set total_area [expr {$total_area + $area($unit)}]
}
puts $channel [format "%-28s %8d %8d %8d %12.1f" total $total_cells $total_flops $total_unreset $total_area]
close $channel
puts "units: written $output"
