include = "signoff/paroquet_rx.limits.toml"
design = "designs/paroquet_rx.json"
patience = 10

# The kit's extra DRC rules, which a full sign-off run leaves out at this
# size, since they take over an hour on one core. Run with --only drc.
[files]
synth = "build/synth/paroquet_rx/synth.v"
def = "build/top/results/ihp-sg13g2/paroquet_rx/base/6_final.def"
gds = "build/top/results/ihp-sg13g2/paroquet_rx/base/6_final.gds"

[decks]
extra_rules = true

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "prx_fft_lane"
lef = "build/lane/views/prx_fft_lane.lef"
gds = "build/lane/results/ihp-sg13g2/prx_fft_lane/base/6_final.gds"
lib = { slow = "build/lane/views/prx_fft_lane_slow.lib", typical = "build/lane/views/prx_fft_lane_typ.lib", fast = "build/lane/views/prx_fft_lane_fast.lib" }
