# Top-level layout flow

TOP_WORK ?= $(BUILD)/top
TOP_VARIANT ?= base
TOP_NETLIST ?= $(BUILD)/synth/paroquet_rx/synth.v
TOP_SDC ?= constraints/paroquet_rx.sdc
TOP_LANE_SOURCE ?= $(BUILD)/lane/views
TOP_LANE_GDS ?= $(or $(wildcard $(TOP_LANE_SOURCE)/prx_fft_lane.gds),$(BUILD)/lane/results/ihp-sg13g2/prx_fft_lane/base/6_final.gds)
TOP_CORES ?= 8
TOP_CPUS ?= 7-14
TOP_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/paroquet_rx/$(TOP_VARIANT)
TOP_REPORTS = $(TOP_WORK)/reports/ihp-sg13g2/paroquet_rx/$(TOP_VARIANT)
TOP_OUT = $(TOP_WORK)/$(TOP_VARIANT)
TOP_LANE_VIEWS = $(TOP_OUT)/lane_views

# The flow runs from its own Makefile on the copied netlist, with the
# synthesis targets marked as made so that it never resynthesizes.
# It runs pinned to its own cores, since other flows share the machine.
TOP_FLOW = taskset -c $(TOP_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/top/config.mk) WORK_HOME=$(abspath $(TOP_WORK)) \
  FLOW_VARIANT=$(TOP_VARIANT) NUM_CORES=$(TOP_CORES) OPENROAD_EXE=$(PNR_EXE) \
  SYNTH_NETLIST_FILES=$(abspath $(TOP_NETLIST)) LANE_VIEWS=$(abspath $(TOP_LANE_VIEWS)) \
  SDC_FILE=$(abspath $(TOP_SDC)) SIGNOFF_SDC=$(SIGNOFF_SDC) $(TOP_PNR_SETTINGS) \
  RCX_RULES=$(abspath $(RC_RULES_DIR))/max.rules \
  -o $(abspath $(TOP_RESULTS))/1_1_yosys_canonicalize.rtlil \
  -o $(abspath $(TOP_RESULTS))/1_2_yosys.v -o $(abspath $(TOP_RESULTS))/1_2_yosys.sdc

TOP_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(foreach sram,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist,\
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(sram).lef) \
  $(TOP_LANE_VIEWS)/prx_fft_lane.lef

.PHONY: top-netlist top-floorplan top-place top-cts top-grt top-route top-finish top-repair top-repair-round check-floorplan top-place-def \
  check-floorplan-selftest top-utilization top-sram-capture top-paths top-picture top-clock-check \
  top-clock-check-selftest

# Copy the netlist, constraints and lane views in
# The lane's views are copied once for each run, so that every later check
# reads the abstract that the layout was made with.
top-netlist: rc-rules
	@mkdir -p $(TOP_RESULTS) $(TOP_OUT) $(TOP_LANE_VIEWS)
	cp -p $(TOP_LANE_SOURCE)/prx_fft_lane.lef $(TOP_LANE_SOURCE)/prx_fft_lane_*.lib $(TOP_LANE_VIEWS)/
	cp -p $(TOP_LANE_GDS) $(TOP_LANE_VIEWS)/prx_fft_lane.gds
	cp -p $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp -p $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc

# Run the flow to a stage and export its layout as DEF
define top_stage
top-$(1): top-netlist
	$$(TOP_FLOW) $(1) > $$(TOP_OUT)/$(1).log 2>&1 || { tail -30 $$(TOP_OUT)/$(1).log; exit 1; }
	TOP_DB=$$(TOP_RESULTS)/$(2).odb TOP_DEF=$$(TOP_OUT)/$(1).def \
	  $$(PNR_EXE) -no_init -exit flow/top/export_def.tcl > $$(TOP_OUT)/$(1)_def.log 2>&1
	@echo "top: $(1) written to $$(TOP_OUT)/$(1).def"
endef
$(eval $(call top_stage,floorplan,2_floorplan))
$(eval $(call top_stage,place,3_place))
$(eval $(call top_stage,cts,4_cts))
$(eval $(call top_stage,grt,5_1_grt))
$(eval $(call top_stage,route,5_route))
$(eval $(call top_stage,finish,6_final))

# Repair the routed top on sign-off's parasitics
# Each round has sign-off extract the routed top (its parasitics item
# alone), keeps the database that it starts from as 6_routed_N.odb, repairs
# on those parasitics, writes the fill stage again and has the flow write
# the final views from it. The repair reads the project's constraints
# itself, after the parasitics. Run 09 needed three rounds, since the
# flow's own extraction read setup up to 1.1 ns better than sign-off. With
# the cut resistance and corner scaling of sign-off (run rc-01) the flow's
# routed top read setup 0.027 ns and hold 0.034 ns from sign-off's figures
# before any round (trial 12a), so one round serves.
TOP_PARASITICS_OUT = $(BUILD)/signoff/top-parasitics
TOP_REPAIR_JOBS ?= 3
TOP_REPAIR_ROUNDS ?= 1
TOP_SIGNOFF_CONFIG ?= signoff/paroquet_rx.toml

top-repair:
	@test -f $(TOP_RESULTS)/6_final.odb || { echo "top-repair: no routed top"; exit 1; }
	rm -f $(TOP_REPORTS)/signoff_repair.rpt
	@for round in $(TOP_REPAIR_ROUNDS); do \
	  $(MAKE) --no-print-directory top-repair-round TOP_REPAIR_ROUND=$$round || exit 1; \
	done
	TOP_DB=$(TOP_RESULTS)/6_final.odb TOP_DEF=$(TOP_OUT)/finish.def \
	  $(PNR_EXE) -no_init -exit flow/top/export_def.tcl > $(TOP_OUT)/finish_def.log 2>&1
	@cat $(TOP_REPORTS)/signoff_repair.rpt

top-repair-round:
	signoff run $(TOP_SIGNOFF_CONFIG) --only parasitics -j $(TOP_REPAIR_JOBS) --out $(TOP_PARASITICS_OUT) \
	  > $(TOP_OUT)/parasitics_$(TOP_REPAIR_ROUND).log 2>&1 || { tail -20 $(TOP_OUT)/parasitics_$(TOP_REPAIR_ROUND).log; exit 1; }
	cp -p $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_routed_$(TOP_REPAIR_ROUND).odb
	cp -p $(TOP_RESULTS)/6_final.sdc $(TOP_RESULTS)/6_routed.sdc
	cp -p $(TOP_SDC) $(TOP_RESULTS)/6_repair.sdc
	echo "round $(TOP_REPAIR_ROUND)" >> $(TOP_REPORTS)/signoff_repair.rpt
	REPAIR_BASE_DB=6_routed_$(TOP_REPAIR_ROUND).odb REPAIR_BASE_SDC=6_repair.sdc \
	  REPAIR_SPEF_SLOW=$(abspath $(TOP_PARASITICS_OUT))/parasitics/slow_1p08V_125C.spef \
	  REPAIR_SPEF_FAST=$(abspath $(TOP_PARASITICS_OUT))/parasitics/fast_1p32V_m40C.spef \
	  REPAIR_REPORT=$(abspath $(TOP_REPORTS))/signoff_repair.rpt REPAIR_REPORTS=$(abspath $(TOP_REPORTS)) \
	  $(TOP_FLOW) run RUN_SCRIPT=$(abspath flow/top/signoff_repair.tcl) RUN_LOG_NAME_STEM=signoff_repair_$(TOP_REPAIR_ROUND) \
	  > $(TOP_OUT)/repair_$(TOP_REPAIR_ROUND).log 2>&1 || { tail -30 $(TOP_OUT)/repair_$(TOP_REPAIR_ROUND).log; exit 1; }
	cp -p $(TOP_RESULTS)/6_routed.sdc $(TOP_RESULTS)/6_1_fill.sdc
	$(TOP_FLOW) do-6_report do-gds > $(TOP_OUT)/repair_final_$(TOP_REPAIR_ROUND).log 2>&1 \
	  || { tail -30 $(TOP_OUT)/repair_final_$(TOP_REPAIR_ROUND).log; exit 1; }

TOP_STAGE ?= place
TOP_DEF ?= $(TOP_OUT)/$(TOP_STAGE).def
TOP_LANE_DEF ?=
# The lane's figures are read where they are used. A make that starts
# before the lane's synthesis, as make signoff does, would otherwise export
# them empty to every make below it.
TOP_LANE_AREA_UM2 = $(shell awk '/^area/ {print $$2}' $(BUILD)/synth/prx_fft_lane/area.rpt 2>/dev/null)
# A lane's two chains share its registers, so each counts half of them
TOP_LANE_CHAIN_FLOPS = $(shell awk '/^total/ {print int(($$3 + 1) / 2)}' $(BUILD)/synth/prx_fft_lane/units.rpt 2>/dev/null)
export TOP_LANE_DEF TOP_LANE_AREA_UM2 TOP_LANE_CHAIN_FLOPS

# Hold the layout to the floorplan
# Write the placement's DEF from its database, where only later stages ran
top-place-def:
	TOP_DB=$(TOP_RESULTS)/3_place.odb TOP_DEF=$(TOP_OUT)/place.def \
	  $(PNR_EXE) -no_init -exit flow/top/export_def.tcl > $(TOP_OUT)/place_def.log 2>&1 \
	  || { tail $(TOP_OUT)/place_def.log; exit 1; }

check-floorplan:
	TOP_DEF=$(TOP_DEF) TOP_LEFS="$(TOP_LEFS)" TOP_FLOW_SETTINGS=flow/top/config.mk \
	  TOP_STAGE=$(TOP_STAGE) openroad -no_init -exit scripts/check_floorplan.tcl

# Report flat utilization with each lane's own density
top-utilization:
	TOP_DEF=$(TOP_DEF) TOP_LEFS="$(TOP_LEFS)" \
	  openroad -no_init -exit scripts/utilization.tcl > $(TOP_OUT)/utilization.log 2>&1 \
	  || { tail $(TOP_OUT)/utilization.log; exit 1; }
	@grep "^utilization:" $(TOP_OUT)/utilization.log | tee $(TOP_OUT)/utilization.rpt

# Name a stage's database and constraints as the flow names them
TOP_DB_STAGE = $(or $(filter-out place cts grt route finish,$(TOP_STAGE)),$(TOP_DB_STAGE_$(TOP_STAGE)))
TOP_DB_STAGE_place = 3_place
TOP_DB_STAGE_cts = 4_cts
TOP_DB_STAGE_grt = 5_1_grt
TOP_DB_STAGE_route = 5_route
TOP_DB_STAGE_finish = 6_final
TOP_SDC_STAGE = $(TOP_DB_STAGE)
TOP_PARASITICS = $(if $(filter place cts,$(TOP_STAGE)),placement,$(if $(filter finish,$(TOP_STAGE)),extracted,global_routing))
export TOP_STAGE_SPEF = $(abspath $(TOP_RESULTS))/6_final.spef

# Report each SRAM output's distance to its capture register and the read slack
TOP_CAPTURE_LIMIT_UM ?= 100

top-sram-capture:
	TOP_STAGE_DB=$(TOP_DB_STAGE).odb TOP_STAGE_SDC=$(TOP_SDC_STAGE).sdc TOP_CAPTURE_LIMIT_UM=$(TOP_CAPTURE_LIMIT_UM) \
	  TOP_PARASITICS=$(TOP_PARASITICS) \
	  TOP_REPORT=$(abspath $(TOP_OUT))/sram_capture.rpt \
	  $(TOP_FLOW) run RUN_SCRIPT=$(abspath scripts/sram_capture.tcl) RUN_LOG_NAME_STEM=sram_capture \
	  > $(TOP_OUT)/sram_capture.log 2>&1 || { tail -30 $(TOP_OUT)/sram_capture.log; exit 1; }
	@grep -A40 "^macro " $(TOP_OUT)/sram_capture.rpt

# Time each reset pin to its request register and to the other domain's reset synchronizer
RESET_REACH_REPORT ?= $(TOP_OUT)/reset_reach.rpt
top-reset-reach:
	@mkdir -p $(TOP_OUT)
	TOP_STAGE_DB=6_final.odb TOP_STAGE_SDC=6_final.sdc TOP_REPORT=$(abspath $(RESET_REACH_REPORT)) \
	  $(TOP_FLOW) run RUN_SCRIPT=$(abspath scripts/reset_reach.tcl) RUN_LOG_NAME_STEM=reset_reach \
	  > $(RESET_REACH_REPORT:.rpt=.log) 2>&1 || { tail -30 $(RESET_REACH_REPORT:.rpt=.log); exit 1; }
	@cat $(RESET_REACH_REPORT)
	@grep -q "^reset_reach: 2 passed" $(RESET_REACH_REPORT)

# Show that the reset reach check fails when the allowed lag is taken away
top-reset-reach-selftest:
	rm -f $(TOP_OUT)/reset_reach_bad.rpt
	if $(MAKE) --no-print-directory top-reset-reach RESET_REACH_MARGIN=30 RESET_REACH_REPORT=$(TOP_OUT)/reset_reach_bad.rpt; then \
	  echo "FAIL top-reset-reach-selftest: the check passed with no lag allowed"; exit 1; fi
	@grep -q "^reset_reach: 2 failed" $(TOP_OUT)/reset_reach_bad.rpt \
	  || { echo "FAIL top-reset-reach-selftest: the check did not judge both pins"; exit 1; }
	@echo "PASS top-reset-reach-selftest"

# Report the decoder forward first, then the worst paths
TOP_FORWARD_FROM ?= u_ldpc.forward_* u_post_array.u_sram_*.rd_data*
TOP_FORWARD_TO ?= u_ldpc.g_lane*
top-paths:
	TOP_STAGE_DB=$(TOP_DB_STAGE).odb TOP_STAGE_SDC=$(TOP_SDC_STAGE).sdc TOP_PARASITICS=$(TOP_PARASITICS) \
	  TOP_FORWARD_FROM="$(TOP_FORWARD_FROM)" TOP_FORWARD_TO="$(TOP_FORWARD_TO)" \
	  TOP_REPORT=$(abspath $(TOP_OUT))/paths_$(TOP_STAGE).rpt \
	  $(TOP_FLOW) run RUN_SCRIPT=$(abspath flow/top/report_paths.tcl) RUN_LOG_NAME_STEM=report_paths \
	  > $(TOP_OUT)/paths_$(TOP_STAGE).log 2>&1 || { tail -30 $(TOP_OUT)/paths_$(TOP_STAGE).log; exit 1; }
	@grep -m1 -B2 -A3 "slack" $(TOP_OUT)/paths_$(TOP_STAGE).rpt

# Draw the layout
# The global router's overflow is drawn over the layout where TOP_CONGESTION
# names its report.
TOP_CONGESTION ?=
top-picture:
	TOP_DEF=$(TOP_DEF) TOP_LEFS="$(TOP_LEFS)" TOP_IMAGE=$(TOP_OUT)/$(TOP_STAGE)$(if $(TOP_CONGESTION),_congestion).png \
	  TOP_CONGESTION=$(TOP_CONGESTION) \
	  klayout -zz -r flow/top/picture.py

# Show that the check fails on a bad layout
# Posterior macro 0 is turned to face south and one sample pin is moved onto
# the west edge, so at least two checks must fail.
check-floorplan-selftest:
	sed -e '/u_post_array.u_sram_0.u_macro RM_/s/) FS ;/) N ;/' \
	  -e '/- s_axis_tdata\[5\] + NET/,/FIXED/s/FIXED ( [0-9]* [0-9]* )/FIXED ( 500 700000 )/' \
	  $(TOP_DEF) > $(TOP_OUT)/selftest.def
	@if $(MAKE) --no-print-directory check-floorplan TOP_DEF=$(TOP_OUT)/selftest.def \
	    > $(TOP_OUT)/selftest.log 2>&1; then \
	  echo "check_floorplan: the bad layout passed"; exit 1; fi
	@grep "FAIL" $(TOP_OUT)/selftest.log
	@echo "check_floorplan: the bad layout failed as it must"

# Port register arrival targets agreed with the neighbours, by corner (ns)
TOP_PORT_TARGET ?= 2.7
TOP_PORT_TOLERANCE ?= 0.3
TOP_PORT_TARGET_FAST ?= 1.25
TOP_PORT_TOLERANCE_FAST ?= 0.15

# Check the core clock's arrival at every register, SRAM and lane
# With TOP_CLOCK_SIGNOFF set to a sign-off run's folder, the check reads
# that run's slow and fast parasitics instead of the flow's extraction.
TOP_CLOCK_SIGNOFF ?=
TOP_CLOCK_SPEFS = $(if $(TOP_CLOCK_SIGNOFF),TOP_CLOCK_SPEF_SLOW=$(abspath $(TOP_CLOCK_SIGNOFF))/parasitics/slow_1p08V_125C.spef \
  TOP_CLOCK_SPEF_FAST=$(abspath $(TOP_CLOCK_SIGNOFF))/parasitics/fast_1p32V_m40C.spef)
top-clock-check:
	$(TOP_CLOCK_SPEFS) TOP_STAGE_DB=$(TOP_DB_STAGE).odb TOP_STAGE_SDC=$(TOP_SDC_STAGE).sdc TOP_PARASITICS=$(TOP_PARASITICS) \
	  TOP_CLOCK_LIMIT=3.0 TOP_PORT_TARGET=$(TOP_PORT_TARGET) TOP_PORT_TOLERANCE=$(TOP_PORT_TOLERANCE) \
	  TOP_PORT_TARGET_FAST=$(TOP_PORT_TARGET_FAST) TOP_PORT_TOLERANCE_FAST=$(TOP_PORT_TOLERANCE_FAST) \
	  $(TOP_FLOW) run RUN_SCRIPT=$(abspath scripts/clock_check.tcl) RUN_LOG_NAME_STEM=clock_check \
	  > $(TOP_OUT)/clock_check_$(TOP_STAGE).log 2>&1; status=$$?; \
	  grep "^clock_check:" $(TOP_OUT)/clock_check_$(TOP_STAGE).log; \
	  if [ $$status -ne 0 ] || ! grep -q "^clock_check: all passed" $(TOP_OUT)/clock_check_$(TOP_STAGE).log; then exit 1; fi

# Show that the check fails on a layout with no clock tree
top-clock-check-selftest:
	@if $(MAKE) --no-print-directory top-clock-check TOP_STAGE=place > $(TOP_OUT)/clock_check_selftest.log 2>&1; then \
	  echo "clock_check: the placement without a tree passed"; exit 1; fi
	@grep "FAIL" $(TOP_OUT)/clock_check_selftest.log
	@echo "clock_check: the placement without a tree failed as it must"
