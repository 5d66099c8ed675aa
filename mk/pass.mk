# Demapper, re-estimator and hop table unit tests

PASS_BUILD := $(BUILD)/pass
PASS_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
PASS_CELLS := -v $(PASS_CELL_MODELS)/sg13g2_stdcell.v -v $(PASS_CELL_MODELS)/sg13g2_udp.v
PASS_VERILATOR_FLAGS := --binary --timing --assert --timescale 1ns/1ps -Wno-SPECIFYIGN -Wno-fatal

# demapper runs: LANES, lane latency, bins every other cycle (1) or back to back (0)
DEMAP_RUN_8 := -G LANES=8 -G LATENCY=46 -G SPREAD=1
DEMAP_RUN_6 := -G LANES=6 -G LATENCY=70 -G SPREAD=0
DEMAP_RUN_7 := -G LANES=7 -G LATENCY=46 -G SPREAD=1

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

test-reestimator: pass-vectors
	@echo "test-reestimator: four-state simulation"
	$(SIM) $(SIM_FLAGS) -f tests/unit/prx_reestimator_tb.f $(PASS_CELLS) --top prx_reestimator_tb --seed 1
	@echo "test-reestimator: Verilator"
	$(VERILATOR) $(PASS_VERILATOR_FLAGS) -f tests/unit/prx_reestimator_tb.f $(PASS_CELLS) \
	  --top-module prx_reestimator_tb -Mdir $(PASS_BUILD)/reestimator -o prx_reestimator_tb > $(PASS_BUILD)/reestimator.log
	$(PASS_BUILD)/reestimator/prx_reestimator_tb +verilator+seed+1
