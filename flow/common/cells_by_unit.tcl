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
foreach liberty $::env(UNIT_LIBERTY) {
  read_liberty $liberty
}
read_verilog $netlist
link_design $::env(UNIT_TOP)
puts "units: [llength [[ord::get_db_block] getInsts]] instances in $netlist"

# Sum cells, flops and area by the first level of the instance name
array set cells {}
array set flops {}
array set area {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set unit [lindex [split $name "./"] 0]
  if {$unit eq $name} {
    set unit (top)
  }
  set master [$inst getMaster]
  if {![info exists cells($unit)]} {
    set cells($unit) 0
    set flops($unit) 0
    set area($unit) 0.0
  }
  incr cells($unit)
  if {[string match sg13g2_*df* [$master getName]]} {
    incr flops($unit)
  }
  set area($unit) [expr {$area($unit) + [$master getWidth] * [$master getHeight] / 1e6}]
}

# Write the table
set channel [open $output w]
puts $channel [format "%-28s %8s %8s %12s" unit cells flops area_um2]
set total_cells 0
set total_flops 0
set total_area 0.0
foreach unit [lsort [array names cells]] {
  puts $channel [format "%-28s %8d %8d %12.1f" $unit $cells($unit) $flops($unit) $area($unit)]
  incr total_cells $cells($unit)
  incr total_flops $flops($unit)
  set total_area [expr {$total_area + $area($unit)}]
}
puts $channel [format "%-28s %8d %8d %12.1f" total $total_cells $total_flops $total_area]
close $channel
puts "units: written $output"
