# Decoder schedule check and unit test

LDPC_BUILD := $(BUILD)/ldpc
LDPC_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
LDPC_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
LDPC_SIM_FILES := -f tests/unit/prx_ldpc.f +define+FUNCTIONAL \
  $(LDPC_SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(LDPC_SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(LDPC_CELL_MODELS)/sg13g2_stdcell.v $(LDPC_CELL_MODELS)/sg13g2_udp.v

.PHONY: schedule test-ldpc ldpc-generated
test: schedule test-ldpc

schedule:
	$(PYTHON) scripts/ldpc_schedule.py

# Regenerate the code table and the cases aside and require the committed ones to match
ldpc-generated:
	@test -n "$(PDK_ROOT)" || { echo "FAIL test-ldpc: PDK_ROOT is not set"; exit 1; }
	mkdir -p $(LDPC_BUILD)/generated
	$(PYTHON) model/ldpc.py check
	$(PYTHON) model/ldpc.py table --out $(LDPC_BUILD)/generated
	$(PYTHON) model/ldpc.py cases --out $(LDPC_BUILD)/generated
	diff -q $(LDPC_BUILD)/generated/prx_ldpc_code.sv rtl/prx_ldpc_code.sv
	diff -rq -x prx_ldpc_code.sv -x bad_order.txt $(LDPC_BUILD)/generated tests/cases/ldpc

test-ldpc: ldpc-generated
	@echo "test-ldpc: four-state simulation"
	$(SIM) $(SIM_FLAGS) $(LDPC_SIM_FILES) --top prx_ldpc_tb --seed 1
	@echo "test-ldpc: Verilator"
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-SPECIFYIGN -Wno-fatal $(LDPC_SIM_FILES) \
	  --top-module prx_ldpc_tb -Mdir $(LDPC_BUILD)/verilator -o prx_ldpc_tb > $(LDPC_BUILD)/verilator.log
	$(LDPC_BUILD)/verilator/prx_ldpc_tb +verilator+seed+1

# Trial synthesis of the decoder alone at the slow corner
# Every port but the clock gets 2 ns outside the unit, the share that the
# top's registers and wires take at either end of a decoder port.
LDPC_SYNTH_DIR ?= $(SYNTH_DIR)/prx_ldpc
LDPC_SYNTH_SOURCES := rtl/prx_clock_gate.sv rtl/prx_sram_tp256x32.sv rtl/prx_post_sat.sv \
  rtl/prx_ldpc_rotate.sv rtl/prx_ldpc_code.sv rtl/prx_ldpc_lane.sv rtl/prx_ldpc.sv

define LDPC_SYNTH_SDC
create_clock -name core_clk -period 7.692 [get_ports core_clk]
set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_case_analysis 0 [get_ports scan_en]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]
set unit_inputs [get_ports {core_rst_n start last_pass post_rd_data[*]}]
set_input_delay -clock core_clk -max 2.0 $$unit_inputs
set_input_delay -clock core_clk -min 0.0 $$unit_inputs
set_output_delay -clock core_clk -max 2.0 [all_outputs]
set_output_delay -clock core_clk -min 0.0 [all_outputs]
endef
export LDPC_SYNTH_SDC

.PHONY: synth-ldpc
synth-ldpc: $(LDPC_SYNTH_DIR)/synth.v

$(LDPC_SYNTH_DIR)/inputs.md5: FORCE
	$(call content_stamp,$(LDPC_SYNTH_SOURCES) mk/ldpc.mk tools/synth.tcl)

$(LDPC_SYNTH_DIR)/synth.v: $(LDPC_SYNTH_DIR)/inputs.md5
	printf '%s\n' "$$LDPC_SYNTH_SDC" > $(@D)/prx_ldpc.sdc
	SYNTH_TOP=prx_ldpc SYNTH_OUTPUT=$(@D) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_LIBERTY="$(STDCELL_SLOW_LIB) $(MACRO_SLOW_LIBS)" \
	SYNTH_TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	SYNTH_LEF="$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(MACRO_LEFS)" \
	SYNTH_KEEP="prx_post_sat" SYNTH_BLACKBOXES="" SYNTH_RESETS="core_rst_n" \
	SYNTH_SOURCES="$(LDPC_SYNTH_SOURCES)" SYNTH_SDC=$(@D)/prx_ldpc.sdc SIGNOFF_MODE=func \
	$(SYNTH_SCRIPT) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(@D)/synth.log
	@cat $(@D)/wns.rpt
