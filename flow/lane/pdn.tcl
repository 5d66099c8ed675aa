# Lane power grid

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Turn Metal5 upright for the grid
# The kit's Metal5 is horizontal and pdngen draws straps in a layer's own
# direction. The lane routes no signal on Metal5, so the direction is
# changed only while the grid is built, and POST_PDN_TCL turns it back.
set metal5 [[ord::get_db_tech] findLayer Metal5]
$metal5 setDirection VERTICAL

# Rails and straps
# VDD straps are centered at 11.34 um and VSS straps at 34.02 um within every
# 45.36 um pitch, so the top's TopMetal1 straps can lie over them. The straps
# are the lane's supply pins. A 90.72 um pitch left 68 um of rail beyond the
# outer straps and dropped 0.78% on VSS, over the lane's 0.6%.
define_pdn_grid -name lane -voltage_domains CORE -pins Metal5
add_pdn_stripe -grid lane -layer Metal1 -width 0.44 -followpins
set strap_width 2.2
set core_x0 [expr {[[[ord::get_db_block] getCoreArea] xMin] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
add_pdn_stripe -grid lane -layer Metal5 -width $strap_width -pitch 45.36 \
  -offset [expr {11.34 - $core_x0}] -spacing [expr {22.68 - $strap_width}] \
  -starts_with POWER -extend_to_boundary
add_pdn_connect -grid lane -layers {Metal1 Metal5}
