include = "signoff/paroquet_rx.limits.toml"
design = "designs/paroquet_rx_eco.json"
patience = 3

[files]
synth = "build/eco/synth/paroquet_rx/synth.v"
def = "build/eco/results/ihp-sg13g2/paroquet_rx/eco/6_final.def"
gds = "build/eco/results/ihp-sg13g2/paroquet_rx/eco/6_final.gds"

# The ECO adds four gates to each saturation and may move or resize no more
# than 300 cells, none of them in the clock tree. Fill is taken out around
# the new gates and put back, so only fill may leave its place.
[frozen]
start = "build/top/results/ihp-sg13g2/paroquet_rx/base/6_final.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["FILLER_*"]
reason = "fill is removed before the new gates are legalized and placed again after routing"

# Run the kit's main DRC rules, as a release does at this size; the extra
# rules take over an hour on this die and are left to the release run.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/paroquet_rx.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/paroquet_rx.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "prx_fft_lane"
lef = "build/lane/views/prx_fft_lane.lef"
gds = "build/lane/results/ihp-sg13g2/prx_fft_lane/base/6_final.gds"
lib = { slow = "build/lane/views/prx_fft_lane_slow.lib", typical = "build/lane/views/prx_fft_lane_typ.lib", fast = "build/lane/views/prx_fft_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
reason = "scan flops are swapped in and stitched after the floorplan, so the RTL has the ports alone"

# Port budgets in the shift mode, where the locked functional entries do not apply
# The tester drives and samples the scan ports a quarter period from the clock
[[timing.port]]
name = "scan_*"
input_pct = [0, 25]
output_pct = [0, 25]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 40

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 15
