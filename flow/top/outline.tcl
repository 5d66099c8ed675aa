# Top outline from area

# Read the arguments
# The first names the rectangle to print, die or core. Sizes come from the
# TOP_* settings in the environment.
lassign $argv rectangle netlist
set lefs [lrange $argv 2 end]
set utilization $::env(TOP_UTILIZATION)
set aspect $::env(TOP_ASPECT)
set margin_x $::env(TOP_MARGIN_X)
set margin_y $::env(TOP_MARGIN_Y)
set site_width 0.48
set row_height 3.78

# Read each macro's size from its LEF
set sizes {}
foreach lef $lefs {
  set text [read [set channel [open $lef]]]
  close $channel
  foreach {match name width height} [regexp -all -inline {MACRO\s+(\S+).*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text] {
    dict set sizes $name [list $width $height]
  }
}

# Count the SRAMs and lanes in the netlist
set text [read [set channel [open $netlist]]]
close $channel
set macro_area 0.0
set lane_count 0
dict for {name size} $sizes {
  set count [llength [regexp -all -inline "\\m$name\\s" $text]]
  if {$name eq "prx_fft_lane"} {
    set lane_count $count
    set lane_outline [expr {[lindex $size 0] * [lindex $size 1]}]
  } else {
    set macro_area [expr {$macro_area + $count * [lindex $size 0] * [lindex $size 1]}]
  }
}

# Take the flat logic area from synthesis
# The unit report's total holds the SRAMs and the lane outlines, which are
# taken off again. Each lane counts with its own synthesized cells, and
# every top register grows by the scan flop's extra area.
if {[info exists ::env(TOP_LOGIC_AREA_UM2)] && $::env(TOP_LOGIC_AREA_UM2) ne ""} {
  set logic_area $::env(TOP_LOGIC_AREA_UM2)
} else {
  set units [read [set channel [open [file join [file dirname $netlist] units.rpt]]]]
  close $channel
  if {![regexp -line {^total\s+([0-9]+)\s+([0-9]+)\s+[0-9]+\s+([0-9.]+)} $units -> cells flops total_area]} {
    error "outline: no total row in the unit report beside $netlist"
  }
  set top_cells [expr {$total_area - $macro_area - $lane_count * $lane_outline}]
  set logic_area [expr {$top_cells + $flops * $::env(TOP_SCAN_FLOP_EXTRA_UM2)
    + $lane_count * $::env(TOP_LANE_AREA_UM2)}]
}

# Size the core at the starting utilization, long side east to west
set core_area [expr {($logic_area + $macro_area) / $utilization}]
set height [expr {sqrt($core_area / $aspect)}]

# Keep at least the height of the five bands
# North to south: sample macros, capture band, lanes, the channel over the
# posterior macros, posterior macros, decoder band, posterior macros.
set sample_h [lindex [dict get $sizes RM_IHPSG13_1P_512x64_c2_bm_bist] 1]
set post_h [lindex [dict get $sizes RM_IHPSG13_2P_256x32_c2_bm_bist] 1]
set lane_h [expr {[dict exists $sizes prx_fft_lane] ? [lindex [dict get $sizes prx_fft_lane] 1] : 0.0}]
set bands [expr {$sample_h + $::env(TOP_CAPTURE_BAND) + $lane_h + $::env(TOP_LANE_CHANNEL)
  + 2 * $post_h + $::env(TOP_DECODER_BAND)}]
set height [expr {max($height, $bands + 2 * $row_height)}]

# Round to whole rows and sites
set rows [expr {int(ceil($height / $row_height))}]
set height [expr {$rows * $row_height}]
set sites [expr {int(round($aspect * $height / $site_width))}]
set width [expr {$sites * $site_width}]

set core_x1 [format %.2f [expr {$margin_x + $width}]]
set core_y1 [format %.2f [expr {$margin_y + $height}]]
set die_x1 [format %.2f [expr {2 * $margin_x + $width}]]
set die_y1 [format %.2f [expr {2 * $margin_y + $height}]]
if {$rectangle eq "die"} {
  puts "0 0 $die_x1 $die_y1"
} else {
  puts "$margin_x $margin_y $core_x1 $core_y1"
}
