# Top pin order

# North edge, west to east, facing the channelizer
set pin_order(north) {s_axis_tvalid s_axis_tready s_axis_tlast}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend pin_order(north) "s_axis_tuser\[$bit\]"
}
for {set bit 0} {$bit < 64} {incr bit} {
  lappend pin_order(north) "s_axis_tdata\[$bit\]"
}

# South edge, west to east, facing the frame processor
set pin_order(south) {m_axis_tvalid m_axis_tready m_axis_tlast}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend pin_order(south) "m_axis_tdata\[$bit\]"
}

# West edge, south to north: AHB-Lite slave and its clock
set pin_order(west_ahb) {ahb_hsel ahb_hready ahb_hwrite}
for {set bit 0} {$bit < 2} {incr bit} {
  lappend pin_order(west_ahb) "ahb_htrans\[$bit\]"
}
for {set bit 0} {$bit < 3} {incr bit} {
  lappend pin_order(west_ahb) "ahb_hsize\[$bit\]"
}
for {set bit 0} {$bit < 12} {incr bit} {
  lappend pin_order(west_ahb) "ahb_haddr\[$bit\]"
}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend pin_order(west_ahb) "ahb_hwdata\[$bit\]" "ahb_hrdata\[$bit\]"
}
lappend pin_order(west_ahb) ahb_hreadyout ahb_hresp fabric_rst_n fabric_clk

# West edge, south to north: core clock and reset at the trunk
set pin_order(west_clock) {core_rst_n core_clk}

# West edge, south to north: scan, beside the lanes
set pin_order(west_scan) {scan_mode scan_en}
for {set chain 0} {$chain < 32} {incr chain} {
  lappend pin_order(west_scan) "scan_in\[$chain\]" "scan_out\[$chain\]"
}
