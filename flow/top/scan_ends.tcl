# Top scan chain ends

# Delay the chain ends that the tree clocks early
# The first and last register of each chain face scan_in and scan_out, so
# sign-off holds them, as port registers, within 0.5 ns of the mean
# register arrival. The chains start and end where the stitching found
# them, under any leaf, and the head of chain 30 arrived 0.495 ns before the
# mean on run top-10. Each end that arrives more than TOP_SCAN_END_WINDOW
# early gets a delay cell on its clock pin, and the setup and hold repair
# that follows sees the shifted clock.
set window $::env(TOP_SCAN_END_WINDOW)
set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set block [ord::get_db_block]

proc scan_end_arrival {pin} {
  sta::redirect_string_begin
  report_arrival -scene slow -digits 4 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Follow a scan port through its buffers to the register at the chain end
proc scan_end_register {bterm} {
  set net [$bterm getNet]
  set output [expr {[$bterm getIoType] eq "OUTPUT"}]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {$output == [$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_sdf* $master]} {
        return $inst
      }
      if {[string match sg13g2_buf* $master]} {
        foreach term [$inst getITerms] {
          if {($output && [$term isInputSignal]) || (!$output && [$term isOutputSignal])} {
            set next [$term getNet]
          }
        }
      }
    }
    set net $next
  }
  return ""
}

# Find the chain ends on the core clock
# Chains that pass through the lanes end inside them, where the lane's own
# tree sets the arrival.
set ends {}
foreach bterm [$block getBTerms] {
  if {![string match {scan_in*} [$bterm getName]] && ![string match {scan_out*} [$bterm getName]]} {
    continue
  }
  set inst [scan_end_register $bterm]
  if {$inst eq "" || [lsearch -exact $ends $inst] >= 0} {
    continue
  }
  if {[scan_end_arrival [get_pins [$inst getName]/CLK]] eq ""} {
    continue
  }
  lappend ends $inst
}
set mean [mean_clock_arrival core_clk slow]
puts [format "scan_ends: %d chain ends on core_clk, mean register arrival %.3f ns" [llength $ends] $mean]

# Delay each early end with the cell that brings it nearest the mean
set count 0
foreach inst $ends {
  set name [$inst getName]
  set before [scan_end_arrival [get_pins $name/CLK]]
  if {$mean - $before <= $window} {
    continue
  }
  set delay [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [get_pins $name/CLK] \
    -buffer_name scan_end_delay -net_name scan_end_clock]
  set best ""
  foreach cell $delay_cells {
    replace_cell $delay $cell
    estimate_parasitics -placement
    set after [scan_end_arrival [get_pins $name/CLK]]
    if {$best eq "" || abs($mean - $after) < abs($mean - [lindex $best 1])} {
      set best [list $cell $after]
    }
  }
  lassign $best cell after
  replace_cell $delay $cell
  set_dont_touch $delay
  incr count
  puts [format "scan_ends: %s from %.3f to %.3f ns with %s" $name $before $after $cell]
}
estimate_parasitics -placement
puts "scan_ends: $count chain ends delayed"
