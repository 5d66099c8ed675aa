# System model, slot table, smoke and trace comparison

INTEG_BUILD := $(BUILD)/integ
INTEG_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
INTEG_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
INTEG_SIM_FILES := +define+FUNCTIONAL \
  $(INTEG_SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(INTEG_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(INTEG_SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(INTEG_SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(INTEG_CELL_MODELS)/sg13g2_stdcell.v $(INTEG_CELL_MODELS)/sg13g2_udp.v \
  -f tests/unit/paroquet_rx.f tests/unit/paroquet_rx_smoke_tb.sv
INTEG_CASES := tests/cases/top

# Smoke runs as name=plusargs, with commas for spaces
INTEG_SMOKE_RUNS ?= \
  sustained=+bursts=4 \
  passes_1=+bursts=1,+passes=1 \
  scale_ends=+bursts=2,+passes=8,+llr_scale=255 \
  malformed=+beats=$(INTEG_CASES)/malformed.beats,+blocks_file=$(INTEG_CASES)/malformed.blocks,+blocks=6 \
  soft=+bursts=1,+samples=soft.hex,+records=soft.blocks,+first_vector=9

# Revision of the unrestructured decoder loop
# The commit is named by its hash, since a clone need not carry the tag
# unrestructured that marks it.
TRACE_REVISION ?= 2b8d07e0954ad10308cd6c2506d31b58402dc253

# Functional changes made after that revision, applied to its copy in order
TRACE_PATCHES ?= tests/cases/trace/register_crossing.patch tests/cases/trace/soft_reestimator.patch

.PHONY: test-integ slot-table top-vectors smoke smoke-lanes trace-compare
test: test-integ
test-integ: slot-table top-vectors smoke smoke-lanes

slot-table:
	$(PYTHON) scripts/slot_table.py --self-test

# Regenerate the top-level vectors aside and require the committed ones to match
top-vectors:
	mkdir -p $(INTEG_BUILD)/vectors
	$(PYTHON) model/gen_cases.py --out $(INTEG_BUILD)/vectors
	diff -rq $(INTEG_BUILD)/vectors $(INTEG_CASES) -x README.rst

# Play each run in both simulators
smoke:
	@test -n "$(PDK_ROOT)" || { echo "FAIL smoke: PDK_ROOT is not set"; exit 1; }
	mkdir -p $(INTEG_BUILD)/smoke
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	  $(INTEG_SIM_FILES) --top-module paroquet_rx_smoke_tb -Mdir $(INTEG_BUILD)/smoke/verilator \
	  -o smoke -j $(NPROC) > $(INTEG_BUILD)/smoke/verilator.log
	@for run in $(INTEG_SMOKE_RUNS); do \
	  name=$${run%%=*}; args=$$(echo $${run#*=} | tr , ' '); \
	  echo "smoke: $$name in Verilator"; \
	  $(INTEG_BUILD)/smoke/verilator/smoke $$args > $(INTEG_BUILD)/smoke/$$name.verilator.log 2>&1 \
	    || { tail -20 $(INTEG_BUILD)/smoke/$$name.verilator.log; exit 1; }; \
	  grep -E "^(FIGURE|smoke:)" $(INTEG_BUILD)/smoke/$$name.verilator.log; \
	  echo "smoke: $$name in the four-state simulator"; \
	  $(SIM) $(SIM_FLAGS) $(INTEG_SIM_FILES) --top paroquet_rx_smoke_tb --seed 1 $$args \
	    > $(INTEG_BUILD)/smoke/$$name.log 2>&1 || { tail -20 $(INTEG_BUILD)/smoke/$$name.log; exit 1; }; \
	  grep -E "^(FIGURE|smoke:)" $(INTEG_BUILD)/smoke/$$name.log; \
	done
	@echo "smoke: every run passed"

# Run two bursts at other lane counts, where the posterior array's port
# assertions see the slot table at other round lengths
INTEG_OTHER_LANES ?= 2 7 8
smoke-lanes:
	@test -n "$(PDK_ROOT)" || { echo "FAIL smoke-lanes: PDK_ROOT is not set"; exit 1; }
	@for lanes in $(INTEG_OTHER_LANES); do \
	  mkdir -p $(INTEG_BUILD)/smoke/lanes$$lanes; \
	  echo "smoke: LANES $$lanes in Verilator"; \
	  $(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	    -GLANES=$$lanes $(INTEG_SIM_FILES) --top-module paroquet_rx_smoke_tb \
	    -Mdir $(INTEG_BUILD)/smoke/lanes$$lanes -o smoke -j $(NPROC) > $(INTEG_BUILD)/smoke/lanes$$lanes/build.log 2>&1 \
	    || { grep -m 10 "%Error" $(INTEG_BUILD)/smoke/lanes$$lanes/build.log; exit 1; }; \
	  $(INTEG_BUILD)/smoke/lanes$$lanes/smoke +bursts=2 > $(INTEG_BUILD)/smoke/lanes$$lanes/run.log 2>&1 \
	    || { tail -20 $(INTEG_BUILD)/smoke/lanes$$lanes/run.log; exit 1; }; \
	  grep -E "^(FIGURE|smoke:)" $(INTEG_BUILD)/smoke/lanes$$lanes/run.log; \
	done

trace-compare:
	scripts/trace_compare $(TRACE_REVISION) $(addprefix --patch ,$(TRACE_PATCHES)) --work $(INTEG_BUILD)/trace
