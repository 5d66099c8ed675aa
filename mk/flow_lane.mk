# Lane place and route

LANE_WORK ?= $(BUILD)/lane
LANE_RESULTS = $(LANE_WORK)/results/ihp-sg13g2/prx_fft_lane/base
LANE_LOGS = $(LANE_WORK)/logs/ihp-sg13g2/prx_fft_lane/base
LANE_REPORTS = $(LANE_WORK)/reports/ihp-sg13g2/prx_fft_lane/base
LANE_STAMPS = $(LANE_WORK)/stamps
# At 0.67 the core's three-site margins (flow/lane/die.tcl) round the rows up
# from 73.97 to 74.06, and the 75th row would take 3.78 um from the top's
# channel under the lanes, which then falls under the macros' halo. At 0.671
# the lane keeps 74 rows and its 816.48 by 287.28 um.
LANE_DENSITY ?= 0.671
LANE_PITCHES ?= 18
SYNTH_DIR ?= $(BUILD)/synth
LANE_SYNTH = $(SYNTH_DIR)/prx_fft_lane
NUM_CORES ?= 4

LANE_FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/lane/config.mk \
	WORK_HOME=$(abspath $(LANE_WORK)) \
	PROJECT_ROOT=$(CURDIR) \
	LANE_NETLIST=$(abspath $(LANE_SYNTH)/synth.v) \
	LANE_DIE=$(abspath $(LANE_WORK)/die.mk) \
	OPENROAD_EXE=$(PNR_EXE) \
	NUM_CORES=$(NUM_CORES) \
	SIGNOFF_SDC=$(SIGNOFF_SDC) \
	-o $(abspath $(LANE_RESULTS)/1_2_yosys.v) \
	-o $(abspath $(LANE_RESULTS)/1_2_yosys.sdc)

.PHONY: lane-inputs lane-floorplan lane-place lane-cts lane-route lane-final lane-views

# Size the die from the synthesized area
$(LANE_WORK)/die.mk: $(LANE_SYNTH)/units.rpt flow/lane/die.tcl FORCE
	@mkdir -p $(@D)
	tclsh flow/lane/die.tcl $< $@.new $(LANE_DENSITY) $(LANE_PITCHES)
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

# Hand the netlist and constraints to the flow when their content changes
$(LANE_RESULTS)/1_2_yosys.v: $(LANE_SYNTH)/synth.v
	@mkdir -p $(@D)
	cmp -s $< $@ || cp $< $@

$(LANE_RESULTS)/1_2_yosys.sdc: constraints/prx_fft_lane.sdc
	@mkdir -p $(@D)
	cmp -s $< $@ || cp $< $@

# Restart each stage whose own settings changed
# A stage's first database is removed when the checksum of its scripts
# changes, and the flow then redoes that stage and those after it.
LANE_STAGE_FILES_synth = $(LANE_SYNTH)/synth.v constraints/prx_fft_lane.sdc
LANE_STAGE_FILES_floorplan = flow/lane/config.mk flow/lane/pins.tcl flow/lane/tracks.tcl flow/lane/floorplan.tcl flow/lane/pdn.tcl flow/lane/pdn_done.tcl flow/common/scan.tcl $(LANE_WORK)/die.mk
LANE_STAGE_FILES_place = flow/lane/stitch.tcl
LANE_STAGE_FILES_cts = flow/lane/cts.tcl
LANE_STAGE_FILES_grt = flow/lane/fastroute.tcl
LANE_STAGE_OUTPUT_synth = 1_synth.odb
LANE_STAGE_OUTPUT_floorplan = 2_1_floorplan.odb
LANE_STAGE_OUTPUT_place = 3_1_place_gp_skip_io.odb
LANE_STAGE_OUTPUT_cts = 4_1_cts.odb
LANE_STAGE_OUTPUT_grt = 5_1_grt.odb

LANE_STAGES = synth floorplan place cts grt

$(LANE_STAMPS)/%.md5: FORCE
	$(call content_stamp,$(LANE_STAGE_FILES_$*))

lane-inputs: $(LANE_RESULTS)/1_2_yosys.v $(LANE_RESULTS)/1_2_yosys.sdc $(LANE_WORK)/die.mk \
		$(foreach stage,$(LANE_STAGES),$(LANE_STAMPS)/$(stage).md5)
	@for stage in $(LANE_STAGES); do \
	  case $$stage in \
	    synth) output=$(LANE_STAGE_OUTPUT_synth);; \
	    floorplan) output=$(LANE_STAGE_OUTPUT_floorplan);; \
	    place) output=$(LANE_STAGE_OUTPUT_place);; \
	    cts) output=$(LANE_STAGE_OUTPUT_cts);; \
	    grt) output=$(LANE_STAGE_OUTPUT_grt);; \
	  esac; \
	  if [ -f $(LANE_RESULTS)/$$output ] && [ $(LANE_STAMPS)/$$stage.md5 -nt $(LANE_RESULTS)/$$output ]; then \
	    echo "lane: $$stage settings changed, redoing from $$output"; \
	    rm -f $(LANE_RESULTS)/$$output; \
	  fi; \
	done

lane-floorplan: lane-inputs
	$(LANE_FLOW_MAKE) floorplan
lane-place: lane-inputs
	$(LANE_FLOW_MAKE) place
lane-cts: lane-inputs
	$(LANE_FLOW_MAKE) cts
lane-route: lane-inputs
	$(LANE_FLOW_MAKE) route
lane-final: lane-inputs
	$(LANE_FLOW_MAKE) finish

# Write the abstract and one timing view a corner, each in its own session
LANE_VIEWS = $(LANE_WORK)/views
lane-views: $(LANE_RESULTS)/6_final.odb flow/lane/views.tcl
	@mkdir -p $(LANE_VIEWS)
	for corner in slow typ fast; do \
	  LANE_CORNER=$$corner LANE_RESULTS=$(LANE_RESULTS) LANE_VIEWS=$(LANE_VIEWS) \
	  LANE_SDC=constraints/prx_fft_lane.sdc SIGNOFF_SDC=$(SIGNOFF_SDC) \
	  $(PNR_BATCH) flow/lane/views.tcl > $(LANE_VIEWS)/$$corner.log 2>&1 || { tail $(LANE_VIEWS)/$$corner.log; exit 1; }; \
	done
	@ls -l $(LANE_VIEWS)

# Trace the scan chains of the routed lane
.PHONY: lane-scan-check
lane-scan-check: $(LANE_RESULTS)/6_final.odb
	LANE_RESULTS=$(LANE_RESULTS) FLOW_COMMON=flow/common $(PNR_BATCH) flow/lane/scan_check.tcl
