# Top scan flops

# Swap the flops for scan flops before the grid and placement
# The swap reconnects each flop's data pin, which a net kept out of repair
# refuses, so the saturations' port nets are released for it and kept again.
source $::env(FLOW_COMMON)/scan.tcl
set kept {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend kept $net
  }
}
scan::swap_flops scan_en
foreach net $kept {
  $net setDoNotTouch 1
}
puts "scan: [llength $kept] nets kept out of repair again after the swap"
