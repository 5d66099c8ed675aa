# FFT lane unit test

LANE_BUILD := $(BUILD)/lane/unit
LANE_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
LANE_SIM_FILES := -f tests/unit/prx_fft_lane.f $(LANE_CELL_MODELS)/sg13g2_stdcell.v $(LANE_CELL_MODELS)/sg13g2_udp.v

.PHONY: test-lane lane-generated
test: test-lane

# regenerate the tables and vectors aside and require the committed ones to match
lane-generated:
	@test -n "$(PDK_ROOT)" || { echo "FAIL test-lane: PDK_ROOT is not set"; exit 1; }
	mkdir -p $(LANE_BUILD)/generated
	$(PYTHON) model/lane.py check
	$(PYTHON) model/lane.py tables --output $(LANE_BUILD)/generated
	$(PYTHON) model/lane.py vectors --output $(LANE_BUILD)/generated/symbols.hex
	diff -q $(LANE_BUILD)/generated/prx_lane_sine_table.sv rtl/prx_lane_sine_table.sv
	diff -q $(LANE_BUILD)/generated/prx_lane_twiddle32_table.sv rtl/prx_lane_twiddle32_table.sv
	diff -q $(LANE_BUILD)/generated/symbols.hex tests/cases/lane/symbols.hex

test-lane: lane-generated
	@echo "test-lane: four-state simulation"
	$(SIM) $(SIM_FLAGS) $(LANE_SIM_FILES) --top prx_fft_lane_tb --seed 1
	@echo "test-lane: Verilator"
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-SPECIFYIGN -Wno-ZERODLY $(LANE_SIM_FILES) \
	  --top-module prx_fft_lane_tb -Mdir $(LANE_BUILD)/verilator -o prx_fft_lane_tb > $(LANE_BUILD)/verilator.log
	$(LANE_BUILD)/verilator/prx_fft_lane_tb +verilator+seed+1
