# Top floorplan geometry

# Every macro origin and band edge of the top is derived here from the core
# outline, the masters' sizes and the TOP_* settings of config.mk. The macro,
# pin, grid and check scripts all read the result from ::floorplan.

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set site_width 0.48
set row_height 3.78

set halo $::env(TOP_HALO)
set row_gap $::env(TOP_ROW_GAP)
set sample_row_gap $::env(TOP_SAMPLE_ROW_GAP)
set sample_gap $::env(TOP_SAMPLE_GAP)
set capture_band $::env(TOP_CAPTURE_BAND)
set decoder_band $::env(TOP_DECODER_BAND)
set west_band $::env(TOP_WEST_BAND)
set lane_gap $::env(TOP_LANE_GAP)
set strap_pitch $::env(TOP_STRAP_PITCH)

# Snap down to a grid
proc snap {origin step value} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

# Find instances and masters
set sample_master [$db findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
set post_master [$db findMaster RM_IHPSG13_2P_256x32_c2_bm_bist]
set sample_w [ord::dbu_to_microns [$sample_master getWidth]]
set sample_h [ord::dbu_to_microns [$sample_master getHeight]]
set post_w [ord::dbu_to_microns [$post_master getWidth]]
set post_h [ord::dbu_to_microns [$post_master getHeight]]

# Index the macros by hierarchical name, with either separator
set macros {}
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set path [string map {. / \\ {}} [$inst getName]]
  dict set macros $path $inst
  if {[regexp {^gen_lane\[([0-9]+)\]/u_lane$} $path -> index]} {
    lappend lanes [list $index $inst]
  }
}
set lanes [lsort -integer -index 0 $lanes]
set lane_count [llength $lanes]
if {$lane_count == 0} {
  error "floorplan: no gen_lane\[k\].u_lane instance"
}
set lane_master [[lindex $lanes 0 1] getMaster]
set lane_w [ord::dbu_to_microns [$lane_master getWidth]]
set lane_h [ord::dbu_to_microns [$lane_master getHeight]]

# Space the lanes on a whole number of grid strap pitches
# Lane origins then sit on the top's TopMetal1 straps, so the straps lie over
# every lane's own vertical Metal5 straps at the same offset.
set lane_pitch [expr {ceil(($lane_w + $lane_gap) / $strap_pitch - 1e-6) * $strap_pitch}]
set lane_x0 [expr {$core_x0 + ceil($west_band / $strap_pitch - 1e-6) * $strap_pitch}]
set lane_row_w [expr {($lane_count - 1) * $lane_pitch + $lane_w}]
set lane_centre [expr {$lane_x0 + $lane_row_w / 2.0}]

# Order the lanes, even ones in the western half
set order {}
foreach entry $lanes {
  if {[lindex $entry 0] % 2 == 0} {
    lappend order $entry
  }
}
foreach entry $lanes {
  if {[lindex $entry 0] % 2 == 1} {
    lappend order $entry
  }
}

# Sample row, flush with the north edge, input gap over the middle of the lanes
set sample_y [expr {$core_y1 - $sample_h}]
set sample_x1 [snap $core_x0 $site_width [expr {$lane_centre - $sample_gap / 2.0 - 2 * $sample_w - $sample_row_gap}]]
set sample_x2 [expr {$sample_x1 + $sample_w + $sample_row_gap + $sample_w + $sample_gap}]
set sample_x2 [snap $core_x0 $site_width $sample_x2]
set sample_x [list $sample_x1 [expr {$sample_x1 + $sample_w + $sample_row_gap}] \
  $sample_x2 [expr {$sample_x2 + $sample_w + $sample_row_gap}]]
set sample_gap_x0 [expr {[lindex $sample_x 1] + $sample_w}]
set sample_gap_x1 $sample_x2
if {$sample_x1 < $core_x0 || [lindex $sample_x 3] + $sample_w > $core_x1} {
  error "floorplan: the sample row does not fit the core"
}

# Lane row under the capture band
set lane_y [snap $core_y0 $row_height [expr {$sample_y - $capture_band - $lane_h}]]

# Posterior rows around the decoder band
# The southern row holds posterior macros 0 to 3 and check-state macros 2
# and 1, the northern row macros 4 to 7 alone. The northern row then ends
# level with the lane row, and east of both the core is open from the
# southern row to the north edge.
set post_pitch [expr {ceil(($post_w + $row_gap) / $site_width - 1e-6) * $site_width}]
set post_x0 [snap $core_x0 $site_width [expr {$core_x0 + $west_band}]]
set south_y $core_y0
set north_y [snap $core_y0 $row_height [expr {$core_y0 + $post_h + $decoder_band}]]
# The lanes have no pins on their south edge and the posterior macros none
# on their north edge, so the channel between them holds no cells and one
# halo serves both.
set channel [expr {$lane_y - ($north_y + $post_h)}]
if {$channel < $halo} {
  error [format "floorplan: %.1f um between lanes and posterior macros, %.1f needed" $channel $halo]
}

if {$post_x0 + 6 * $post_pitch - $row_gap > $core_x1} {
  error "floorplan: the southern macro row does not fit the core"
}

# Collect the rows, west to east: name, x, y, orientation
set sample_west {}
set sample_east {}
for {set m 0} {$m < 4} {incr m} {
  set entry [list u_sample_store/u_sram_$m/u_macro [lindex $sample_x $m] $sample_y R0]
  if {$m < 2} {
    lappend sample_west $entry
  } else {
    lappend sample_east $entry
  }
}
set south_row {}
set north_row {}
for {set m 0} {$m < 4} {incr m} {
  set x [expr {$post_x0 + $m * $post_pitch}]
  lappend south_row [list u_post_array/u_sram_$m/u_macro $x $south_y MX]
  lappend north_row [list u_post_array/u_sram_[expr {$m + 4}]/u_macro $x $north_y R0]
}
lappend south_row [list u_ldpc/u_check_sram_2/u_macro [expr {$post_x0 + 4 * $post_pitch}] $south_y MX]
lappend south_row [list u_ldpc/u_check_sram_1/u_macro [expr {$post_x0 + 5 * $post_pitch}] $south_y MX]

# Put check-state macro 0 at the east edge, level with the lane row
# Its pins face south into the decoder's area east of the rows, across from
# check-state macros 1 and 2, and the units north of the rows keep the area
# west of it. It stands TOP_CHECK_EAST_GAP west of the core's edge, so that
# routes between the east area's north and south parts pass on both sides.
set check_x [snap $core_x0 $site_width [expr {$core_x1 - $post_w - $::env(TOP_CHECK_EAST_GAP)}]]
set check_row [list [list u_ldpc/u_check_sram_0/u_macro $check_x $lane_y R0]]
set lane_row {}
set position 0
foreach entry $order {
  set path [string map {. / \\ {}} [[lindex $entry 1] getName]]
  lappend lane_row [list $path [expr {$lane_x0 + $position * $lane_pitch}] $lane_y R0]
  incr position
}

# Resolve the names to instances
# The gaps between neighbours of one row get soft blockages, the input gap
# between sample macros 1 and 2 does not.
set macro_rows {}
set placements {}
foreach row [list $sample_west $sample_east $south_row $north_row $check_row $lane_row] {
  set instances {}
  foreach entry $row {
    lassign $entry path x y orientation
    if {![dict exists $macros $path]} {
      error "floorplan: no macro instance $path"
    }
    set inst [dict get $macros $path]
    lappend instances $inst
    lappend placements [list $inst $x $y $orientation]
  }
  lappend macro_rows $instances
}
if {[llength $placements] != [dict size $macros]} {
  error "floorplan: [dict size $macros] macros, [llength $placements] placed"
}

# Band edges used by the pins and the clock trunk
set south_row_x1 [expr {$post_x0 + 5 * $post_pitch + $post_w}]
set north_row_x1 [expr {$post_x0 + 3 * $post_pitch + $post_w}]
set lane_row_x1 [expr {$lane_x0 + $lane_row_w}]
if {$check_x - $lane_row_x1 < 2 * $halo} {
  error [format "floorplan: %.1f um between the lane row and check-state macro 0, %.1f needed" \
    [expr {$check_x - $lane_row_x1}] [expr {2 * $halo}]]
}
set decoder_y0 [expr {$south_y + $post_h}]
set decoder_y1 $north_y

set ::floorplan [dict create \
  placements $placements macro_rows $macro_rows halo $halo \
  core [list $core_x0 $core_y0 $core_x1 $core_y1] \
  lane_pitch $lane_pitch lane_x0 $lane_x0 lane_row [list $lane_y [expr {$lane_y + $lane_h}]] \
  lane_count $lane_count lane_row_x1 $lane_row_x1 capture [list [expr {$lane_y + $lane_h}] $sample_y] \
  sample_gap [list $sample_gap_x0 $sample_gap_x1] \
  south_row_x1 $south_row_x1 north_row_x1 $north_row_x1 decoder [list $decoder_y0 $decoder_y1] \
  check [list $check_x $lane_y] \
  channel [list [expr {$north_y + $post_h}] $lane_y]]
puts [format "floorplan: core %.2f x %.2f um, %d lanes at %.2f um, channel %.1f um" \
  [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $lane_count $lane_pitch $channel]
