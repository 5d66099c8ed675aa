include = "signoff/prx_fft_lane.limits.toml"
design = "designs/prx_fft_lane.json"
patience = 3

# The kit's extra DRC rules, which a full sign-off run leaves out at this
# size, since they take over an hour on one core. Run with --only drc.
[files]
synth = "build/synth/prx_fft_lane/synth.v"
def = "build/lane/results/ihp-sg13g2/prx_fft_lane/base/6_final.def"
gds = "build/lane/results/ihp-sg13g2/prx_fft_lane/base/6_final.gds"

[decks]
extra_rules = true

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
