# Paroquet-RX top level

export DESIGN_NAME = paroquet_rx
export DESIGN_NICKNAME = paroquet_rx
export PLATFORM = ihp-sg13g2
export LOAD_ADDITIONAL_FILES = 0

export TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(TOP_FLOW_DIR)/../..)

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/paroquet_rx/synth.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/paroquet_rx.sdc

# SRAMs and the lane partition
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
LANE_VIEWS ?= $(PROJECT_DIR)/build/lane/views
export ADDITIONAL_LEFS = $(SRAM_LEFS) $(LANE_VIEWS)/prx_fft_lane.lef
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib) \
  $(LANE_VIEWS)/prx_fft_lane_slow.lib
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib) \
  $(LANE_VIEWS)/prx_fft_lane_fast.lib
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib) \
  $(wildcard $(LANE_VIEWS)/prx_fft_lane_typ.lib)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds) \
  $(wildcard $(LANE_VIEWS)/prx_fft_lane.gds)
export CORNERS = slow fast

# Floorplan bands, north to south, and gaps
export TOP_HALO ?= 20
export TOP_ROW_GAP ?= 50
# The gaps between the sample macros of each pair are the only way from the
# capture band onto the free Metal5 over the macros, and the read buses of
# macros 2 and 3 meet in theirs. At 50 um the global router overflowed its
# mouth at 133% (trial 12a).
export TOP_SAMPLE_ROW_GAP ?= 100
export TOP_SAMPLE_GAP ?= 150
# The capture band over the lanes carries the sample read and write buses,
# the phases and the bins along the row, and only its own height serves
# them, since the lanes close all five layers and the sample macros all
# but Metal5. At 60 and 80 um its horizontal tracks ran out.
# The outline was frozen with a band of 103 um and one halo of 20 um under
# the lanes, and its rounding left the channel over the posterior row at
# 29.4 um. The band takes two of those rows, since the global router
# overflowed it and climbed to Metal5 over the sample macros through their
# gaps (trial 10e). The channel keeps 21.8 um, still a halo, and the outline
# counts the band's two rows out of TOP_LANE_CHANNEL, so that it stays as
# frozen. Since run top-13 the band has two more rows, taken from the decoder
# band so that the outline stays the same: with the supply stacks thinned,
# every gcell row of the band between sample macros 2 and 3 was still full,
# and with the two rows the band's overflow fell to 17 tracks or less
# (runs/grt-02.rst, trials t1, t3 and t5 to t6).
export TOP_CAPTURE_BAND ?= 118.12
export TOP_LANE_CHANNEL ?= 12.44
# The decoder band holds the decoder with its logic, with the area east of
# the northern row. At 330 and 340 um the fence grew too dense and repair
# missed by 1.1 to 4.5 ns. At 344.88 um setup missed by 0.53 ns after the
# clock tree (trial t4); at 352.44 um it read +0.45 ns (t9).
export TOP_DECODER_BAND ?= 352.44
export TOP_WEST_BAND ?= 240
export TOP_LANE_GAP ?= 0
# Check-state macro 0 stands this far west of the core's east edge. Flush
# with it, the only gap beside the macro's east side was the die's 9.6 um
# margin, a partial gcell whose vertical tracks the global router overfilled
# by 190 (trial 16c); with the halo as a gap that column read 1 (trial 16e).
export TOP_CHECK_EAST_GAP ?= 20

# Outline
# The core is sized from the flat logic area (standard cells of every level)
# and the SRAMs' area at the starting utilization, as a 4:1 rectangle, but
# never lower than its five bands. The logic area is taken from the top's
# unit report and the lane's synthesized area. Each top register grows by
# the scan flop's extra area (sg13g2_sdfrbpq_1 against sg13g2_dfrbpq_1).
# The outline was fixed at RTL freeze, so the logic area is held at that
# synthesis' figure (run 04), and later RTL only raises the utilization.
export TOP_LOGIC_AREA_UM2 ?= 1862100
export TOP_UTILIZATION ?= 0.57
export TOP_ASPECT ?= 4
export TOP_MARGIN_X ?= 9.60
export TOP_MARGIN_Y ?= 11.34
export TOP_SCAN_FLOP_EXTRA_UM2 ?= 14.52
TOP_OUTLINE_ARGS = $(SYNTH_NETLIST_FILES) $(SRAM_LEFS) $(LANE_VIEWS)/prx_fft_lane.lef
export DIE_AREA := $(shell tclsh $(TOP_FLOW_DIR)/outline.tcl die $(TOP_OUTLINE_ARGS))
export CORE_AREA := $(shell tclsh $(TOP_FLOW_DIR)/outline.tcl core $(TOP_OUTLINE_ARGS))

export MAKE_TRACKS = $(TOP_FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(TOP_FLOW_DIR)/fastroute.tcl
# On run top-12 the global router's congestion loop was still removing 30 to
# 60 tracks of overflow an iteration at its 30th and last; with 150 allowed
# it went from 1,580 to 718 tracks on the same placement (runs/grt-02.rst,
# trials g0 and g1), in about a minute.
export GLOBAL_ROUTE_ARGS ?= -congestion_iterations 150 -congestion_report_iter_step 50 -verbose
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/pre_global_route.tcl
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)/fences.tcl
# The fences stop two rows short of the lanes' halo, which keeps those rows
# of the sample capture band for the north clock trunk and repair buffers.
export TOP_CAPTURE_DEPTH ?= 12
# The decoder lanes, the rotators, the forward and the posterior array's
# logic are fenced into the band and as much of the area east of the rows
# as TOP_LANE_DENSITY needs (lane_fence.tcl). At 0.72 with the west strip
# included (run 08b) and at 0.68 without timing-driven placement (08c),
# global routing overflowed.
export TOP_LANE_FENCE ?= 1
# With each lane's staging fenced (below), the decoder band's middle column
# was the most overflowed part of the global route. Over fence densities of
# 0.64, 0.68, 0.72 and 0.76 the global route's overflow read 2,880, 1,866,
# 1,580 and 559 tracks, the decoder band's share 2,042, 1,667, 870 and 342,
# and the die's share above what detailed routing can fill 18.7%, 16.6%,
# 15.4% and 14.4% (16d without the gap east of check-state macro 0): a
# shorter fence shortens the rotators' crossing. At 0.76
# setup missed by 0.64 ns after the clock tree's repair (+0.35 ns at 0.72),
# so the fence holds 0.72 (trials 16d to 16g).
export TOP_LANE_DENSITY ?= 0.72
# Each lane's staging and phase registers are fenced over the lane
# (staging_fence.tcl). On the same lane views, the global route's overflow
# fell from 8,252 to 1,307 tracks with it, the capture band's from 4,810 to
# 184, and the share of the die above what detailed routing can fill from
# 20.0% to 16.2% (trials 16a and 16c).
export TOP_STAGING_FENCE ?= 1
export TOP_STAGING_ROWS ?= 2
export TAPCELL_TCL = $(TOP_FLOW_DIR)/rows.tcl
# The halo is kept by cutting the rows, so the macro placer, which only
# skips the fixed macros, is told to add no halo blockages of its own.
export MACRO_PLACE_HALO = 0 0

# Power grid
# A lane's own Metal5 straps repeat at TOP_STRAP_PITCH, VDD at
# TOP_STRAP_OFFSET from its west edge and VSS half a pitch further.
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/post_pdn.tcl
# Each Metal1 rail joins the TopMetal1 straps by via stacks of at most
# TOP_STACK_COLUMNS cuts a row, and between the lane row's ends only under
# every TOP_STACK_STEP-th strap pair (pdn.tcl, rail_stacks.tcl). On run
# top-12's placement the thinning alone took the global route's overflow
# from 718 to 112 tracks (trials g1 and g3), and in whole-flow trials the
# narrower stacks from 153 to 104 (t6, t9). Each rail stays joined every
# 90.72 um; sign-off's IR drop check judges the grid.
export TOP_STACK_STEP ?= 2
export TOP_STACK_COLUMNS ?= 3
export TOP_STRAP_PITCH ?= 45.36
export TOP_STRAP_OFFSET ?= 11.34
export TOP_STRAP_WIDTH ?= 4.00
export TOP_SRAM_M5_PITCH ?= 20.00
export TOP_SRAM_M5_OFFSET ?= 5.00
export TOP_SRAM_M5_WIDTH ?= 2.00

# Saturation instances kept as synthesized
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/saturation.tcl

# Scan
export FLOW_COMMON = $(PROJECT_DIR)/flow/common
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/global_placed.tcl

# Placement
# The decoder packs closer in its band at 0.70, so that less of its logic
# spreads north of the posterior row, across which global routing fails.
export PLACE_DENSITY ?= 0.70
# Timing-driven placement pulls the decoder lanes towards the macro
# columns that they read. Without it the lane fence's placement missed
# setup by 1.21 ns after the tree and overflowed global routing (run 08c).
export GPL_TIMING_DRIVEN ?= 1
export GPL_ROUTABILITY_DRIVEN ?= 1
# Setup repair on the placement (place_repair.tcl), after the repair of
# slew, capacitance and fanout. Without it the placed top missed the period
# by 5.72 ns (run 08k) on the scan enable, the reset tree and long wires
# behind single-strength gates, which only the repair after the tree closed.
# With it placed setup came to +0.17 ns (run 09).
export POST_RESIZE_TCL = $(TOP_FLOW_DIR)/place_repair.tcl

# Clock tree and repair
# The trunk and its branches are built by cts.tcl before the tree builder,
# which then only clusters the sinks under each branch. The kit's fanout
# limit of 8 binds the leaves. Repair runs after the SDC is read again with
# the built tree, so that the port budgets count from the real arrival.
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/cts.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC_FILE := $(SDC_FILE)
export TOP_TRUNK_CELL ?= sg13g2_buf_16
# On Metal4 and Metal5 a buffer every 1.25 mm keeps the edges sharp, and
# each buffer less takes about 0.1 ns off the insertion delay.
export TOP_TRUNK_STEP ?= 1250
export TOP_TRUNK_LEVELS ?= 4
# The port branches' delay cells bring their registers to the neighbours'
# 2.7 ns, read on sign-off's parasitics. With the gate copies and the split
# leaves the nodes came later, and two cells put the sample port registers
# at 3.19 to 3.28 ns and the block port registers at 2.91 ns (run 08i), so
# each branch has one less. On the placement of run 09, read on sign-off's
# parasitics, a dlygate4sd3 on each branch put the sample port registers
# at 3.00 to 3.06 ns and the block port registers at 3.01 to 3.03 ns (1.41
# to 1.45 ns fast), where the flow's own extraction had read 2.73 and
# 2.76 ns, so both branches take the dlygate4sd2, about 0.29 ns shorter.
# Two sample port registers had been left 1.8 mm east of their pins, and
# the branch's tree spread over that distance. With them under their pins
# and a dlygate4sd1, the sample port registers came to 2.35 to 2.39 ns
# (1.10 to 1.12 ns fast), under the window (trial 12a), so that branch
# takes the dlygate4sd3, about 0.3 ns longer at the slow corner.
export TOP_SAMPLE_PORT_DELAY ?= sg13g2_dlygate4sd3_1
export TOP_BLOCK_PORT_DELAY ?= sg13g2_dlygate4sd2_1
export TOP_LEAF_SKEW ?= 0.15
export TOP_CLOCK_SPLIT_CELL ?= sg13g2_buf_8
# Loads that a trunk node drives beside its two branches (fanout limit 8)
export TOP_NODE_GATES ?= 6
# Gates with more registers under a node than this stay on the node
export TOP_BRANCH_GATE_LOADS ?= 64
# Main trunk level whose nodes clock the gate copies (leaves are level 0)
export TOP_GATE_NODE_LEVEL ?= 3
# A node's loads of one gate take two copies where a gap in y is wider (um)
export TOP_GATE_SPLIT_GAP ?= 250
# Scan chain ends that arrive this much before the mean get a delay cell
# (scan_ends.tcl)
export TOP_SCAN_END_WINDOW ?= 0.25
export HOLD_SLACK_MARGIN ?= 0.1
export SETUP_SLACK_MARGIN ?= 0.0
export TNS_END_PERCENT ?= 100

# Repair on sign-off's parasitics after routing (signoff_repair.tcl)
# Sign-off read setup 1.1 ns worse than the flow's own extraction, so the
# margins stay small and only cover the stale parasitics of the nets that
# the repair itself changes.
# On run 09 sign-off read 320.8 fF, against a limit of 300, on a net that
# the second round had buffered to its estimate within the 10% margin, so
# the capacitance margin is 20%.
export TOP_REPAIR_SLEW_MARGIN ?= 10
export TOP_REPAIR_CAP_MARGIN ?= 20
export TOP_REPAIR_SETUP_MARGIN ?= 0.1
export TOP_REPAIR_HOLD_MARGIN ?= 0.05

# Parasitics
# The platform sets every cut to 2 ohm and extracts once at nominal, where
# sign-off reads the technology LEF's 20 ohm and scales capacitance by 1.12
# at the slow corner. The flow then read setup 0.8 ns better than sign-off
# on the routed top, whose repair needed three rounds on sign-off's
# parasitics (run rc-01). The flow extracts with the rules scaled to the
# slow corner, at both corners, since it reads one file. The platform sets
# RCX_RULES after this file, so mk/flow_top.mk passes the scaled rules on
# the flow's command line.
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/common/rc.tcl

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Finish
# Decap cells break Metal1 spacing, so only fill cells are used.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
