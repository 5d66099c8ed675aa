# Lane die from the synthesized area

# Read the synthesized total from the cells-by-unit table
lassign $argv units_report output density pitches
set total ""
set channel [open $units_report]
while {[gets $channel line] >= 0} {
  if {[lindex $line 0] eq "total"} {
    set total $line
  }
}
close $channel
if {$total eq ""} {
  error "die: no total line in $units_report"
}
lassign $total label cells flops unreset area

# Add the scan flops and the tie cells
# sg13g2_sdfrbpq_1 is 3.84 um wider than sg13g2_dfrbpq_1, one row high. The
# flow gives each flop without reset its own sg13g2_tiehi, 1.92 um wide.
set scan_area [expr {$area + $flops * 3.84 * 3.78 + $unreset * 1.92 * 3.78}]

# Fix the width on the strap pitch and find the rows
# The die is a whole number of strap pitches of 45.36 um wide, a multiple of
# both the site width and the row height. The core keeps three sites clear on
# each side and one row at the top and bottom. A row's n-well reaches 0.24 um
# past its first and last cell, so with two sites it ended 0.72 um inside the
# die, and two abutted lanes left 1.44 um of p-well between their n-wells,
# under the 1.80 um of the kit's rule NW.b1 (111 markers at the three
# abutments of run top-11). With three sites the gap is 2.40 um.
set pitch 45.36
set die_width [expr {$pitches * $pitch}]
set site 0.48
set row 3.78
set core_x0 [expr {3 * $site}]
set core_width [expr {floor(($die_width - 6 * $site) / $site) * $site}]
set rows [expr {int(ceil($scan_area / $density / $core_width / $row))}]
set core_y0 $row
set die_height [expr {($rows + 2) * $row}]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $rows * $row}]

# Write the make fragment
set channel [open $output w]
puts $channel [format "export DIE_AREA = 0 0 %.2f %.2f" $die_width $die_height]
puts $channel [format "export CORE_AREA = %.2f %.2f %.2f %.2f" $core_x0 $core_y0 $core_x1 $core_y1]
puts $channel [format "LANE_CELL_AREA = %.1f" $scan_area]
close $channel
puts [format "die: %d cells, %d flops, %.0f um2 with scan, %d rows, die %.2f x %.2f um, density %.3f" \
  $cells $flops $scan_area $rows $die_width $die_height [expr {$scan_area / ($core_width * $rows * $row)}]]
