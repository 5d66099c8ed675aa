include = "signoff/paroquet_rx.limits.toml"
design = "designs/paroquet_rx_eco.json"
patience = 3

[files]
synth = "build/eco/synth/paroquet_rx/synth.v"
def = "build/eco/results/ihp-sg13g2/paroquet_rx/eco/6_final.def"
gds = "build/eco/results/ihp-sg13g2/paroquet_rx/eco/6_final.gds"

# The ECO adds five gates to each saturation and may move or resize no more
# than 300 cells, none of them in the clock tree. Its script moves none, and
# the fill around the new gates keeps its place.
[frozen]
start = "build/top/results/ihp-sg13g2/paroquet_rx/base/6_final.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]

# Run the kit's main DRC rules, as a release does at this size. The extra
# rules take over an hour on one core on this die, and a release leaves
# them out too, so they run on their own from paroquet_rx_eco_extra.toml with
# --only drc (run drc-extra-01).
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

# Structure of the final netlist
[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "the slave answers every transfer with OKAY, as the interface specification states"

[[allow]]
what = "unread_input"
names = ["ahb_hsize[2]", "ahb_htrans[0]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register has these bits: transfers are at most a word, NONSEQ and SEQ are served alike, and CONFIG holds PASSES in bits 3:0 and LLR_SCALE in bits 15:8"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.config_ack", "u_regs.status_ack"]
reason = "acknowledge toggles of the configuration and status handshakes, each into a two-flop synchronizer of the other domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.config_req", "u_regs.status_req"]
stages = 3
reason = "request toggles of the configuration and status handshakes, each into a three-flop synchronizer of the other domain, one flop longer than the path of the source's reset"

[[crossing]]
scheme = "qualified"
from = ["u_regs.config_hold", "u_regs.status_hold"]
reason = "holding registers, captured only once the synchronized toggle of their own handshake has arrived and only while the source side is seen out of reset; a reset of the source side, which may leave the register half reloaded and forces a toggle, closes the capture one destination cycle before that toggle can arrive, and otherwise the register is stable from its toggle until it is copied"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "fabric_rst_n"]
reason = "each reset pin reaches only two-flop reset synchronizers, its own domain's and the register crossing's copy in the other domain"
