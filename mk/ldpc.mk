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
