# Demapper, re-estimator and hop table unit tests

PASS_BUILD := $(BUILD)/pass
PASS_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
PASS_CELLS := -v $(PASS_CELL_MODELS)/sg13g2_stdcell.v -v $(PASS_CELL_MODELS)/sg13g2_udp.v
PASS_VERILATOR_FLAGS := --binary --timing --assert --timescale 1ns/1ps -Wno-SPECIFYIGN -Wno-fatal

# demapper runs: LANES, lane latency, and bins every other cycle (1), back to
# back (0), or back to back with the last one just before the next symbol (2)
DEMAP_RUN_8 := -G LANES=8 -G LATENCY=46 -G SPREAD=1
DEMAP_RUN_6 := -G LANES=6 -G LATENCY=70 -G SPREAD=0
DEMAP_RUN_7 := -G LANES=7 -G LATENCY=46 -G SPREAD=2

.PHONY: test-demapper test-reestimator pass-vectors
test: test-demapper test-reestimator

# regenerate the vectors aside and require the committed ones to match
pass-vectors:
	@test -n "$(PDK_ROOT)" || { echo "FAIL pass tests: PDK_ROOT is not set"; exit 1; }
	mkdir -p $(PASS_BUILD)/vectors
	$(PYTHON) model/demapper.py --vectors $(PASS_BUILD)/vectors
	$(PYTHON) model/reestimator.py --vectors $(PASS_BUILD)/vectors
	diff -rq $(PASS_BUILD)/vectors tests/cases/pass

test-demapper: pass-vectors
	@echo "test-demapper: four-state simulation, LANES 8"
	$(SIM) $(SIM_FLAGS) -f tests/unit/prx_demapper_tb.f $(PASS_CELLS) --top prx_demapper_tb $(DEMAP_RUN_8) --seed 1
	@echo "test-demapper: four-state simulation, LANES 6"
	$(SIM) $(SIM_FLAGS) -f tests/unit/prx_demapper_tb.f $(PASS_CELLS) --top prx_demapper_tb $(DEMAP_RUN_6) --seed 1
	@echo "test-demapper: four-state simulation, LANES 7"
	$(SIM) $(SIM_FLAGS) -f tests/unit/prx_demapper_tb.f $(PASS_CELLS) --top prx_demapper_tb $(DEMAP_RUN_7) --seed 1
	@echo "test-demapper: Verilator, LANES 8"
	$(VERILATOR) $(PASS_VERILATOR_FLAGS) -f tests/unit/prx_demapper_tb.f $(PASS_CELLS) $(subst -G ,-G,$(DEMAP_RUN_8)) \
	  --top-module prx_demapper_tb -Mdir $(PASS_BUILD)/demapper_8 -o prx_demapper_tb > $(PASS_BUILD)/demapper_8.log
	$(PASS_BUILD)/demapper_8/prx_demapper_tb +verilator+seed+1
	@echo "test-demapper: Verilator, LANES 6"
	$(VERILATOR) $(PASS_VERILATOR_FLAGS) -f tests/unit/prx_demapper_tb.f $(PASS_CELLS) $(subst -G ,-G,$(DEMAP_RUN_6)) \
	  --top-module prx_demapper_tb -Mdir $(PASS_BUILD)/demapper_6 -o prx_demapper_tb > $(PASS_BUILD)/demapper_6.log
	$(PASS_BUILD)/demapper_6/prx_demapper_tb +verilator+seed+1
	@echo "test-demapper: Verilator, LANES 7"
	$(VERILATOR) $(PASS_VERILATOR_FLAGS) -f tests/unit/prx_demapper_tb.f $(PASS_CELLS) $(subst -G ,-G,$(DEMAP_RUN_7)) \
	  --top-module prx_demapper_tb -Mdir $(PASS_BUILD)/demapper_7 -o prx_demapper_tb > $(PASS_BUILD)/demapper_7.log
	$(PASS_BUILD)/demapper_7/prx_demapper_tb +verilator+seed+1

test-reestimator: pass-vectors
	@echo "test-reestimator: four-state simulation"
	$(SIM) $(SIM_FLAGS) -f tests/unit/prx_reestimator_tb.f $(PASS_CELLS) --top prx_reestimator_tb --seed 1
	@echo "test-reestimator: Verilator"
	$(VERILATOR) $(PASS_VERILATOR_FLAGS) -f tests/unit/prx_reestimator_tb.f $(PASS_CELLS) \
	  --top-module prx_reestimator_tb -Mdir $(PASS_BUILD)/reestimator -o prx_reestimator_tb > $(PASS_BUILD)/reestimator.log
	$(PASS_BUILD)/reestimator/prx_reestimator_tb +verilator+seed+1

# Demapper synthesis at the slow corner
# The unit has no constraint file of its own. The SDC below places every
# port 2 ns from the mean clock arrival, which is about what the bins take
# from the lane row and the posterior array's capture registers need.
DEMAP_SYNTH_DIR := $(SYNTH_DIR)/prx_demapper
DEMAP_SOURCES := rtl/prx_clock_gate.sv rtl/prx_demap_lane.sv rtl/prx_demapper.sv

define DEMAP_SDC
create_clock -name core_clk -period 7.692 [get_ports core_clk]
set_clock_uncertainty -setup 0.23 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_case_analysis 0 [get_ports scan_en]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]
set data_inputs [delete_from_list [all_inputs] [get_ports {core_clk scan_en}]]
set_input_delay -clock core_clk -max 2.0 $$data_inputs
set_input_delay -clock core_clk -min 0.0 $$data_inputs
set_output_delay -clock core_clk -max 2.0 [all_outputs]
set_output_delay -clock core_clk -min 0.0 [all_outputs]
endef

.PHONY: synth-demapper
synth-demapper: $(DEMAP_SYNTH_DIR)/synth.v $(DEMAP_SYNTH_DIR)/units.rpt

$(DEMAP_SYNTH_DIR)/inputs.md5: FORCE
	$(call content_stamp,$(DEMAP_SOURCES) mk/pass.mk tools/synth.tcl)

$(DEMAP_SYNTH_DIR)/synth.v: $(DEMAP_SYNTH_DIR)/inputs.md5
	$(file > $(@D)/demapper.sdc,$(DEMAP_SDC))
	@echo "synth-demapper: LANES 8 at the slow corner"
	SYNTH_TOP=prx_demapper SYNTH_OUTPUT=$(@D) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_LIBERTY="$(STDCELL_SLOW_LIB)" SYNTH_TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	SYNTH_LEF="$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef" SYNTH_KEEP="" SYNTH_BLACKBOXES="" \
	SYNTH_RESETS="core_rst_n" SYNTH_SOURCES="$(DEMAP_SOURCES)" \
	SYNTH_SDC=$(@D)/demapper.sdc SIGNOFF_MODE=func \
	$(SYNTH_SCRIPT) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(@D)/synth.log

# Re-estimator synthesis at the slow corner
# Every port is placed 2 ns from the mean clock arrival. That is about what
# the read data needs from the posterior array's capture registers, and what
# the estimate port takes through the hop table's select.
REEST_SYNTH_DIR := $(SYNTH_DIR)/prx_reestimator
REEST_SOURCES := rtl/prx_clock_gate.sv rtl/prx_reest_cordic.sv rtl/prx_reestimator.sv

define REEST_SDC
create_clock -name core_clk -period 7.692 [get_ports core_clk]
set_clock_uncertainty -setup 0.23 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_case_analysis 0 [get_ports scan_en]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]
set data_inputs [delete_from_list [all_inputs] [get_ports {core_clk scan_en}]]
set_input_delay -clock core_clk -max 2.0 $$data_inputs
set_input_delay -clock core_clk -min 0.0 $$data_inputs
set_output_delay -clock core_clk -max 2.0 [all_outputs]
set_output_delay -clock core_clk -min 0.0 [all_outputs]
endef

.PHONY: synth-reestimator
synth-reestimator: $(REEST_SYNTH_DIR)/synth.v $(REEST_SYNTH_DIR)/units.rpt

$(REEST_SYNTH_DIR)/inputs.md5: FORCE
	$(call content_stamp,$(REEST_SOURCES) mk/pass.mk tools/synth.tcl)

$(REEST_SYNTH_DIR)/synth.v: $(REEST_SYNTH_DIR)/inputs.md5
	$(file > $(@D)/reestimator.sdc,$(REEST_SDC))
	@echo "synth-reestimator: slow corner, 2 ns port budgets"
	SYNTH_TOP=prx_reestimator SYNTH_OUTPUT=$(@D) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_LIBERTY="$(STDCELL_SLOW_LIB)" SYNTH_TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	SYNTH_LEF="$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef" SYNTH_KEEP="" SYNTH_BLACKBOXES="" \
	SYNTH_RESETS="core_rst_n" SYNTH_SOURCES="$(REEST_SOURCES)" \
	SYNTH_SDC=$(@D)/reestimator.sdc SIGNOFF_MODE=func \
	$(SYNTH_SCRIPT) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(@D)/synth.log
