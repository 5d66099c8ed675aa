# Lane flow settings

export DESIGN_NAME = prx_fft_lane
export DESIGN_NICKNAME = prx_fft_lane
export PLATFORM = ihp-sg13g2

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(LANE_NETLIST)
export SDC_FILE = $(PROJECT_ROOT)/constraints/prx_fft_lane.sdc
export LANE_SDC = $(SDC_FILE)
export FLOW_COMMON = $(PROJECT_ROOT)/flow/common
LANE_FLOW = $(PROJECT_ROOT)/flow/lane

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# Floorplan
include $(LANE_DIE)
export FOOTPRINT_TCL = $(LANE_FLOW)/pins.tcl
export LOAD_ADDITIONAL_FILES = 0
export MAKE_TRACKS = $(LANE_FLOW)/tracks.tcl
export POST_FLOORPLAN_TCL = $(LANE_FLOW)/floorplan.tcl
export PDN_TCL = $(LANE_FLOW)/pdn.tcl
export POST_PDN_TCL = $(LANE_FLOW)/pdn_done.tcl

# Placement
export PLACE_DENSITY = 0.72
export POST_GLOBAL_PLACE_TCL = $(LANE_FLOW)/stitch.tcl
export TNS_END_PERCENT = 100

# Clock tree
# The kit's fanout limit of 8 binds the tree too, and the skew bound keeps
# the port registers near the mean arrival that the budgets count from.
export CTS_ARGS = -sink_clustering_size 8 -distance_between_buffers 100 -max_skew 0.15 -repair_clock_nets
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LANE_FLOW)/cts.tcl
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal4
export FASTROUTE_TCL = $(LANE_FLOW)/fastroute.tcl

# Finish
# Decap cells break Metal1 spacing, so only fill cells are used.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
