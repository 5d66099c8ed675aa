# Top power grid

# Join cells, SRAMs and lanes to the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid with its pins on TopMetal1
# Metal1 rails run parallel to Metal5, so every rail is joined straight up
# to the TopMetal1 straps by via stacks. Metal5 straps in the core would only
# block those stacks (PDN-0179) and signal tracks, so Metal5 carries supply
# only where it crosses the SRAMs. A stack as wide as the strap closed the
# eight Metal2 and Metal4 tracks under it; TOP_STACK_COLUMNS cuts a via
# keep it about a micron wide (runs/grt-02.rst). The stacks are thinned
# between the lane row's ends afterwards (rail_stacks.tcl).
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(TOP_STRAP_WIDTH) \
  -pitch $::env(TOP_STRAP_PITCH) -offset $::env(TOP_STRAP_OFFSET)
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $::env(TOP_STACK_COLUMNS)

# Cross the SRAMs' Metal4 supply pins with Metal5 straps
# The straps' pitch puts at least one pair over the periphery's VDD! pins,
# which cover only the lowest 39 um of a macro. The grid has no halo of its
# own, because the rows next to a macro still need their vias up.
define_pdn_grid -name sram -macro -voltage_domains CORE \
  -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} -halo 0
add_pdn_stripe -grid sram -layer Metal5 -width $::env(TOP_SRAM_M5_WIDTH) \
  -pitch $::env(TOP_SRAM_M5_PITCH) -offset $::env(TOP_SRAM_M5_OFFSET)
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
