# Layer and via parasitics

# Set the cut resistance of the technology LEF
# Without -corner the values also go into the database, where extraction
# after routing reads them. The platform's 2 ohm a cut read every via a
# tenth of what sign-off reads (run rc-01).
set_layer_rc -via Via1 -resistance 0.020
set_layer_rc -via Via2 -resistance 0.020
set_layer_rc -via Via3 -resistance 0.020
set_layer_rc -via Via4 -resistance 0.020
set_layer_rc -via TopVia1 -resistance 0.004
set_layer_rc -via TopVia2 -resistance 0.0022

# Set layer and wire values for each corner
# Values are in kilohm and picofarad per um, as the libraries count. They
# were measured on the repaired top of run rc-01 against sign-off's typical
# parasitics. Layer resistance is the fit over layers and cuts, which
# matches the extraction rules. Layer capacitance and the wire values were
# fitted, then scaled once so that the estimates from the global routes and
# from the placement summed to sign-off's total over the signal nets.
# Metal1 carries no routed wire, so it takes the rules' resistance and
# Metal2's capacitance.
# Sign-off scales capacitance by 1.12 at the slow corner and 0.88 at the
# fast one, and resistance not at all.
set capacitance_scale [dict create slow 1.12 fast 0.88]
set corner_options [list {}]
if {[info exists ::env(CORNERS)] && [llength $::env(CORNERS)]} {
  set corner_options [lmap corner $::env(CORNERS) {list -corner $corner}]
}
foreach options $corner_options {
  set scale 1.0
  if {[llength $options] && [dict exists $capacitance_scale [lindex $options 1]]} {
    set scale [dict get $capacitance_scale [lindex $options 1]]
  }
  set_layer_rc {*}$options -layer Metal1 -resistance 6.88e-4 -capacitance [expr {1.258e-4 * $scale}]
  set_layer_rc {*}$options -layer Metal2 -resistance 4.39e-4 -capacitance [expr {1.258e-4 * $scale}]
  set_layer_rc {*}$options -layer Metal3 -resistance 4.41e-4 -capacitance [expr {1.937e-4 * $scale}]
  set_layer_rc {*}$options -layer Metal4 -resistance 4.40e-4 -capacitance [expr {1.641e-4 * $scale}]
  set_layer_rc {*}$options -layer Metal5 -resistance 4.40e-4 -capacitance [expr {1.390e-4 * $scale}]
  set_wire_rc {*}$options -signal -resistance 1.770e-3 -capacitance [expr {2.229e-4 * $scale}]
  set_wire_rc {*}$options -clock -resistance 3.769e-3 -capacitance [expr {1.147e-4 * $scale}]
}
