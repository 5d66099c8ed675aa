# Synthesis of both levels

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SIGNOFF_SDC ?= $(abspath $(dir $(realpath $(shell command -v signoff)))/../sdc.tcl)
SYNTH_DIR ?= $(BUILD)/synth
SYNTH_MACROS ?= RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
export SIGNOFF_SDC

# Source lists come from the design files where they exist
design_files = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null)
LANE_SOURCES ?= $(or $(call design_files,designs/prx_fft_lane.json),$(wildcard rtl/*_pkg.sv) rtl/prx_fft_lane.sv $(wildcard rtl/prx_lane_*.sv) rtl/prx_clock_gate.sv)
TOP_SOURCES ?= $(or $(call design_files,designs/paroquet_rx.json),$(wildcard rtl/*.sv))

STDCELL_SLOW_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACRO_SLOW_LIBS = $(foreach macro,$(SYNTH_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
MACRO_LEFS = $(foreach macro,$(SYNTH_MACROS),$(SRAM_DIR)/lef/$(macro).lef)

# Record the content of a step's inputs
# The stamp is rewritten only when a checksum changes, so a step reruns on
# new content and never on a new date alone.
define content_stamp
	@mkdir -p $(@D)
	@md5sum $(1) > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new
endef

.PHONY: synth-lane synth-top FORCE
FORCE:

synth-lane: $(SYNTH_DIR)/prx_fft_lane/synth.v $(SYNTH_DIR)/prx_fft_lane/units.rpt
synth-top: $(SYNTH_DIR)/paroquet_rx/synth.v $(SYNTH_DIR)/paroquet_rx/units.rpt

$(SYNTH_DIR)/prx_fft_lane/inputs.md5: FORCE
	$(call content_stamp,$(LANE_SOURCES) constraints/prx_fft_lane.sdc tools/synth.tcl)

$(SYNTH_DIR)/paroquet_rx/inputs.md5: FORCE
	$(call content_stamp,$(TOP_SOURCES) constraints/paroquet_rx.sdc tools/synth.tcl)

$(SYNTH_DIR)/prx_fft_lane/synth.v: $(SYNTH_DIR)/prx_fft_lane/inputs.md5
	SYNTH_TOP=prx_fft_lane SYNTH_OUTPUT=$(@D) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_LIBERTY="$(STDCELL_SLOW_LIB)" SYNTH_TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	SYNTH_LEF="$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef" SYNTH_KEEP="" SYNTH_BLACKBOXES="" \
	SYNTH_RESETS="core_rst_n" SYNTH_SOURCES="$(LANE_SOURCES)" \
	SYNTH_SDC=constraints/prx_fft_lane.sdc SIGNOFF_MODE=func \
	$(SYNTH_SCRIPT) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(@D)/synth.log

$(SYNTH_DIR)/paroquet_rx/synth.v: $(SYNTH_DIR)/paroquet_rx/inputs.md5
	SYNTH_TOP=paroquet_rx SYNTH_OUTPUT=$(@D) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_LIBERTY="$(STDCELL_SLOW_LIB) $(SYNTH_TOP_EXTRA_LIBS) $(MACRO_SLOW_LIBS)" \
	SYNTH_TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	SYNTH_LEF="$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(MACRO_LEFS)" \
	SYNTH_KEEP="prx_post_sat" SYNTH_BLACKBOXES="prx_fft_lane" \
	SYNTH_RESETS="core_rst_n fabric_rst_n" SYNTH_SOURCES="$(TOP_SOURCES)" \
	SYNTH_SDC=constraints/paroquet_rx.sdc SIGNOFF_MODE=func \
	$(SYNTH_SCRIPT) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(@D)/synth.log

# Count cells and area by unit
# The top's table needs the lane's abstract, since the lane is a black box.
$(SYNTH_DIR)/paroquet_rx/units.rpt: UNIT_BLOCK_LEFS = $(BUILD)/lane/views/prx_fft_lane.lef
$(SYNTH_DIR)/%/units.rpt: $(SYNTH_DIR)/%/synth.v flow/common/cells_by_unit.tcl
	UNIT_NETLIST=$< UNIT_TOP=$* UNIT_LIBERTY="$(STDCELL_SLOW_LIB) $(MACRO_SLOW_LIBS)" UNIT_BLOCK_LEFS="$(UNIT_BLOCK_LEFS)" \
	$(PNR_BATCH) flow/common/cells_by_unit.tcl > $@.log 2>&1 || { tail $@.log; exit 1; }
	@mv $(@D)/units.new $@
	@cat $@
