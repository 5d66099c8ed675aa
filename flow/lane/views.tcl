# Lane timing view and abstract for one corner

set corner $::env(LANE_CORNER)
set results $::env(LANE_RESULTS)
set views $::env(LANE_VIEWS)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set liberty [dict get {
  slow sg13g2_stdcell_slow_1p08V_125C.lib
  typ sg13g2_stdcell_typ_1p20V_25C.lib
  fast sg13g2_stdcell_fast_1p32V_m40C.lib
} $corner]
puts "views: $corner corner from $results"

# Load the routed lane with this corner alone
read_liberty $platform/lib/$liberty
read_db $results/6_final.odb
read_spef $results/6_final.spef

# Constrain as the top will see the lane
# The drivers stay out, since the model would count them into every arc.
set ::clock_tree_built 1
set ::env(LANE_NO_DRIVERS) 1
set ::env(SIGNOFF_MODE) func
source $::env(LANE_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Report the clock arrival that the model carries
report_clock_latency -clock core_clk
report_worst_slack -max
report_worst_slack -min

# Write the views
write_timing_model -library_name prx_fft_lane_$corner $views/prx_fft_lane_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/prx_fft_lane.lef
}
puts "views: written to $views"
