# Top utilization

# Read the layout unless a caller already has
if {[ord::get_db_block] eq "NULL"} {
  foreach lef $::env(TOP_LEFS) {
    read_lef $lef
  }
  read_def $::env(TOP_DEF)
}
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc square_microns {area dbu} {
  return [expr {double($area) / $dbu / $dbu}]
}

# Sum the top's own cells, SRAMs and lane outlines
set core [$block getCoreArea]
set core_area [square_microns [$core area] $dbu]
set cell_area 0.0
set sram_area 0.0
set lane_outline 0.0
set lane_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [square_microns [expr {[$master getWidth] * [$master getHeight]}] $dbu]
  if {[$master getName] eq "prx_fft_lane"} {
    set lane_outline [expr {$lane_outline + $area}]
    incr lane_count
  } elseif {[$master getType] eq "BLOCK"} {
    set sram_area [expr {$sram_area + $area}]
  } elseif {![string match *fill* [$master getName]] && ![string match *decap* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Sum the free rows
set row_area 0.0
foreach row [$block getRows] {
  set row_area [expr {$row_area + [square_microns [[$row getBBox] area] $dbu]}]
}

# Take a lane's own cell area from its placed DEF, or else its netlist's area
# The DEF's components are summed with the masters that this session has.
set lane_cells ""
set lane_source ""
if {[info exists ::env(TOP_LANE_DEF)] && $::env(TOP_LANE_DEF) ne ""} {
  set channel [open $::env(TOP_LANE_DEF)]
  set lane_cells 0.0
  set in_components 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^COMPONENTS} $line]} {
      set in_components 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
      break
    } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
      set master [$db findMaster $master_name]
      if {$master ne "NULL" && ![string match *fill* $master_name] && ![string match *decap* $master_name]} {
        set lane_cells [expr {$lane_cells + [square_microns [expr {[$master getWidth] * [$master getHeight]}] $dbu]}]
      }
    }
  }
  close $channel
  set lane_source "placed lane"
} elseif {[info exists ::env(TOP_LANE_AREA_UM2)] && $::env(TOP_LANE_AREA_UM2) ne ""} {
  set lane_cells $::env(TOP_LANE_AREA_UM2)
  set lane_source "synthesized lane"
}
if {$lane_count > 0 && $lane_cells eq ""} {
  error "utilization: a lane's cell area is unknown, give TOP_LANE_DEF or TOP_LANE_AREA_UM2"
}
if {$lane_count == 0} {
  set lane_cells 0.0
}
set lane_each [expr {$lane_count ? $lane_outline / $lane_count : 0.0}]

# Report the flat figure with the top's own and each lane's density
set flat [expr {($cell_area + $lane_count * $lane_cells + $sram_area) / $core_area}]
set own [expr {($cell_area + $lane_outline + $sram_area) / $core_area}]
set row_density [expr {$row_area > 0 ? $cell_area / $row_area : 0.0}]
set lane_density [expr {$lane_each > 0 ? $lane_cells / $lane_each : 0.0}]
set ::utilization [dict create flat $flat own $own row_density $row_density lane_density $lane_density]

puts "utilization: core                     [format %12.0f $core_area] um2"
puts "utilization: top standard cells       [format %12.0f $cell_area] um2"
puts "utilization: SRAMs                    [format %12.0f $sram_area] um2"
puts "utilization: lane cells ($lane_source) [format %10.0f $lane_cells] um2 each, $lane_count lanes"
puts "utilization: lane outline             [format %12.0f $lane_each] um2 each"
puts [format "utilization: flat                     %11.1f%%" [expr {100 * $flat}]]
puts [format "utilization: top, lanes as macros     %11.1f%%" [expr {100 * $own}]]
puts [format "utilization: top cells in free rows   %11.1f%%" [expr {100 * $row_density}]]
puts [format "utilization: lane density             %11.1f%%" [expr {100 * $lane_density}]]
