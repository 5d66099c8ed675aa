# Top-level testbench

TB_BUILD := $(BUILD)/tb
TB_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TB_KIT_MODELS := +define+FUNCTIONAL \
  $(TB_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(TB_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(TB_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(TB_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(TB_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(TB_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v

# RTL sources from the design description where it exists
tb_json_files = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null)
TB_RTL ?= $(or $(call tb_json_files,designs/paroquet_rx.json),$(wildcard rtl/*.sv))
TB_SOURCES := tb/prx_bench.sv tb/paroquet_rx_tb.sv
TB_VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-SPECIFYIGN -Wno-ZERODLY -Wno-MULTIDRIVEN -j $(NPROC)

# Runs of the sign-off bench, one plusargs set each
TB_RUNS := workload core_reset_input core_reset_output fabric_reset backpressure \
  framing_short malformed config_sweep passes registers crafted reset_release
TB_SEED ?= 1

# LANES 6 does not divide 128, so its own top runs the workload and a framing case
LANES6_RUNS := workload framing_short

.PHONY: test-bench test-lanes6 bench-verilator bench-sim bench-sweep-bad
test: test-bench

test-bench: bench-verilator bench-sim bench-sweep-bad

# Build once in Verilator, then run every case and time them together
bench-verilator:
	@test -n "$(PDK_ROOT)" || { echo "FAIL bench: PDK_ROOT is not set"; exit 1; }
	mkdir -p $(TB_BUILD)/verilator
	$(VERILATOR) $(TB_VERILATOR_FLAGS) $(TB_KIT_MODELS) $(TB_RTL) $(TB_SOURCES) \
	  --top-module paroquet_rx_tb -Mdir $(TB_BUILD)/verilator -o bench > $(TB_BUILD)/verilator.log 2>&1 \
	  || { grep -m 20 "%Error" $(TB_BUILD)/verilator.log; exit 1; }
	@total=0; failed=0; \
	for run in $(TB_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(TB_BUILD)/verilator/bench +test=$$run +seed=$(TB_SEED) +period_ns=7.692 > $(TB_BUILD)/$$run.verilator.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); total=$$(echo "$$total + $$seconds" | bc); \
	  verdict=$$(grep -v "^- \|^FIGURE\|^$$" $(TB_BUILD)/$$run.verilator.log | tail -1); \
	  printf "bench %-18s Verilator %6.1f s  %s\n" $$run $$seconds "$$verdict"; \
	  grep "^FIGURE" $(TB_BUILD)/$$run.verilator.log || true; \
	  grep -q "ERROR\|%Error\|Assertion\|assertion failed" $(TB_BUILD)/$$run.verilator.log && verdict="errors in the log"; \
	  test "$$verdict" = "BENCH PASS" || { failed=$$((failed + 1)); grep -m 5 "ERROR\|%Error\|Assertion\|assertion failed" $(TB_BUILD)/$$run.verilator.log; }; \
	done; \
	printf "bench: all runs took %.1f s in Verilator\n" $$total; \
	test $$failed -eq 0 || { echo "bench: $$failed runs failed in Verilator"; exit 1; }

# Every case again in the four-state simulator
bench-sim:
	@test -n "$(PDK_ROOT)" || { echo "FAIL bench: PDK_ROOT is not set"; exit 1; }
	mkdir -p $(TB_BUILD)
	@failed=0; \
	for run in $(TB_RUNS); do \
	  $(SIM) $(SIM_FLAGS) $(TB_KIT_MODELS) $(TB_RTL) $(TB_SOURCES) --top paroquet_rx_tb --seed $(TB_SEED) \
	    +test=$$run +seed=$(TB_SEED) +period_ns=7.692 > $(TB_BUILD)/$$run.sim.log 2>&1; \
	  verdict=$$(grep -v "^FIGURE\|^$$" $(TB_BUILD)/$$run.sim.log | tail -1); \
	  printf "bench %-18s simulator  %s\n" $$run "$$verdict"; \
	  grep -q "ERROR\|Assertion\|assertion failed" $(TB_BUILD)/$$run.sim.log && verdict="errors in the log"; \
	  test "$$verdict" = "BENCH PASS" || { failed=$$((failed + 1)); grep -m 5 "ERROR\|Assertion\|assertion failed" $(TB_BUILD)/$$run.sim.log; }; \
	done; \
	test $$failed -eq 0 || { echo "bench: $$failed runs failed in the simulator"; exit 1; }

# Show the crafted run failing on a sweep record with one wrong bit
TB_SWEEP_BAD := $(TB_BUILD)/sweep_bad

bench-sweep-bad: bench-verilator
	rm -rf $(TB_SWEEP_BAD)
	mkdir -p $(TB_SWEEP_BAD)
	cp tests/cases/top/*.hex tests/cases/top/*.blocks tests/cases/top/*.beats $(TB_SWEEP_BAD)/
	cp tests/cases/sweep_bad/sweep.blocks $(TB_SWEEP_BAD)/
	-$(TB_BUILD)/verilator/bench +test=crafted +seed=$(TB_SEED) +period_ns=7.692 +vectors=$(TB_SWEEP_BAD) \
	  > $(TB_SWEEP_BAD)/crafted.log 2>&1
	@grep -m 3 "ERROR\|^  beat" $(TB_SWEEP_BAD)/crafted.log || true
	@grep -q "^BENCH FAIL" $(TB_SWEEP_BAD)/crafted.log && grep -q "input 0 burst 5, flags" $(TB_SWEEP_BAD)/crafted.log \
	  || { echo "bench: the bad sweep record did not fail at vector 5"; exit 1; }
	@echo "bench: the bad sweep record failed at vector 5, as it must"

# The same bench at LANES 6, in Verilator
test-lanes6:
	@test -n "$(PDK_ROOT)" || { echo "FAIL lanes6: PDK_ROOT is not set"; exit 1; }
	mkdir -p $(TB_BUILD)/lanes6
	$(VERILATOR) $(TB_VERILATOR_FLAGS) $(TB_KIT_MODELS) $(TB_RTL) tb/prx_bench.sv tests/lanes6/prx_lanes6_tb.sv \
	  --top-module prx_lanes6_tb -Mdir $(TB_BUILD)/lanes6 -o bench > $(TB_BUILD)/lanes6/verilator.log 2>&1 \
	  || { grep -m 20 "%Error" $(TB_BUILD)/lanes6/verilator.log; exit 1; }
	@failed=0; \
	for run in $(LANES6_RUNS); do \
	  $(TB_BUILD)/lanes6/bench +test=$$run +seed=$(TB_SEED) +period_ns=7.692 > $(TB_BUILD)/lanes6/$$run.log 2>&1; \
	  verdict=$$(grep -v "^- \|^FIGURE\|^$$" $(TB_BUILD)/lanes6/$$run.log | tail -1); \
	  printf "lanes6 %-18s %s\n" $$run "$$verdict"; \
	  grep "^FIGURE" $(TB_BUILD)/lanes6/$$run.log || true; \
	  grep -q "ERROR\|%Error\|Assertion\|assertion failed" $(TB_BUILD)/lanes6/$$run.log && verdict="errors in the log"; \
	  test "$$verdict" = "BENCH PASS" || { failed=$$((failed + 1)); grep -m 5 "ERROR\|%Error\|Assertion\|assertion failed" $(TB_BUILD)/lanes6/$$run.log; }; \
	done; \
	test $$failed -eq 0
