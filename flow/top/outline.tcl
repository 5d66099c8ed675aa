# Top outline from area

# Read the arguments
# The first names the rectangle to print, die or core.
lassign $argv rectangle netlist logic_area utilization aspect margin_x margin_y
set lefs [lrange $argv 7 end]

set site_width 0.48
set row_height 3.78

# Read each SRAM's size from its LEF
set sizes {}
foreach lef $lefs {
  set text [read [set channel [open $lef]]]
  close $channel
  foreach {match name width height} [regexp -all -inline {MACRO\s+(\S+).*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text] {
    dict set sizes $name [list $width $height]
  }
}

# Count the SRAMs in the netlist
set text [read [set channel [open $netlist]]]
close $channel
set macro_area 0.0
dict for {name size} $sizes {
  set count [llength [regexp -all -inline "\\m$name\\s" $text]]
  set macro_area [expr {$macro_area + $count * [lindex $size 0] * [lindex $size 1]}]
}

# Size the core at the starting utilization, long side east to west
set core_area [expr {($logic_area + $macro_area) / $utilization}]
set height [expr {sqrt($core_area / $aspect)}]
set rows [expr {int(round($height / $row_height))}]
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
