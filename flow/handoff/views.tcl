# Hand-off views of the top for one corner

set corner $::env(HANDOFF_CORNER)
set database $::env(HANDOFF_DB)
set spef $::env(HANDOFF_SPEF)
set lane_views $::env(HANDOFF_LANE_VIEWS)
set out $::env(HANDOFF_OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set suffix [dict get {
  slow slow_1p08V_125C
  typ typ_1p20V_25C
  fast fast_1p32V_m40C
} $corner]
set sram_suffix [dict get {
  slow slow_1p08V_125C
  typ typ_1p20V_25C
  fast fast_1p32V_m55C
} $corner]
puts "handoff: $corner corner from $database"

# Load the routed top with this corner alone
read_liberty $platform/lib/sg13g2_stdcell_$suffix.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $sram_lib/${macro}_$sram_suffix.lib
}
read_liberty $lane_views/prx_fft_lane_$corner.lib
read_db $database
read_spef $spef

# Constrain as the chip sees the block
# The port drivers stay out, since the model would count them into every arc.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
set ::env(HANDOFF_NO_DRIVERS) 1
source $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Report what the model carries
report_clock_latency -clock core_clk
report_worst_slack -max
report_worst_slack -min

# Write the timing view, and the abstract and netlist once
write_timing_model -library_name paroquet_rx_$corner $out/paroquet_rx_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/paroquet_rx.lef
  write_verilog $out/paroquet_rx.v
}
puts "handoff: written to $out"
