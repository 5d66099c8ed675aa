include = "signoff/prx_fft_lane.limits.toml"
design = "designs/prx_fft_lane.json"

[files]
synth = "build/synth/prx_fft_lane/synth.v"
def = "build/lane/results/ihp-sg13g2/prx_fft_lane/base/6_final.def"
gds = "build/lane/results/ihp-sg13g2/prx_fft_lane/base/6_final.gds"

# The bench is the top's, so the top's memories need their models here too
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/prx_fft_lane.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/prx_fft_lane.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# The lane's own bench checks every bin bit-exactly, which the top's
# decoded blocks cannot show for small errors in the bins
[[extra_bench]]
top = "prx_fft_lane_tb"
files = ["tests/unit/prx_fft_lane_tb.sv"]
plusargs = ["+vectors=tests/cases/lane/symbols.hex"]
timescale = "1ns/1ps"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
reason = "scan flops are swapped in and stitched after the floorplan, so the RTL has the ports alone"

# Lane port budgets, as the top places the lane: the sample band registers
# sit next to it, the bins travel to the east end of the die.
[[timing.port]]
name = "core_rst_n"
input_pct = [0, 50]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "bin_*"
output_pct = [0, 65]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
input_pct = [0, 30]
driver = "sg13g2_buf_4"
load_ff = 10
