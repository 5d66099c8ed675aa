# Lane netlists for the hand-off

set out $::env(HANDOFF_OUT)
read_db $::env(HANDOFF_LANE_DB)

# Write the netlists as for the top
set physical_only {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_antennanp}
write_verilog -remove_cells $physical_only $out/prx_fft_lane.v
write_verilog -include_pwr_gnd $out/prx_fft_lane.pg.v
puts "handoff: wrote $out/prx_fft_lane.v and $out/prx_fft_lane.pg.v"
