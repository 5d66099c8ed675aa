# Checks of the routed netlists beyond sign-off

NETCHECK_WORK ?= $(BUILD)/netcheck
NETCHECK_LANE_RESULTS ?= $(BUILD)/lane/results/ihp-sg13g2/prx_fft_lane/base
NETCHECK_LANE_LOGS ?= $(BUILD)/lane/logs/ihp-sg13g2/prx_fft_lane/base
NETCHECK_TOP_RESULTS ?= $(BUILD)/top/results/ihp-sg13g2/paroquet_rx/base
NETCHECK_TOP_LOGS ?= $(BUILD)/top/logs/ihp-sg13g2/paroquet_rx/base
NETCHECK_LANE_NETLIST ?= $(NETCHECK_LANE_RESULTS)/6_final.v
NETCHECK_TOP_NETLIST ?= $(NETCHECK_TOP_RESULTS)/6_final.v

NETCHECK_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
NETCHECK_CELLS := $(NETCHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(NETCHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
NETCHECK_SRAMS := +define+FUNCTIONAL \
  $(foreach model,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist \
    RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal,\
    $(NETCHECK_KIT)/sg13g2_sram/verilog/$(model).v)

.PHONY: netcheck netcheck-selftest scan-shift scan-shift-lane scan-shift-top scan-shift-selftest
.PHONY: reset-check reset-check-lane reset-check-top reset-check-selftest
.PHONY: ir-sum ir-sum-selftest flat-timing flat-timing-selftest flat-timing-selftest-missing

netcheck: scan-shift reset-check flat-timing ir-sum

netcheck-selftest: scan-shift-selftest reset-check-selftest flat-timing-selftest ir-sum-selftest

# Scan shift through every chain
scan-shift: scan-shift-lane scan-shift-top

scan-shift-lane:
	@test -n "$(PDK_ROOT)" || { echo "FAIL scan_shift: PDK_ROOT is not set"; exit 1; }
	$(PYTHON) scripts/scan_shift.py --level lane --netlist $(NETCHECK_LANE_NETLIST) --logs $(NETCHECK_LANE_LOGS) \
	  --models $(NETCHECK_CELLS) --wrapper tests/scan/prx_fft_lane_scan.sv --bench tests/scan/scan_shift_tb.sv \
	  --work $(NETCHECK_WORK)/lane/scan --sim "$(SIM) $(SIM_FLAGS) --top scan_shift_tb --seed 1"

scan-shift-top:
	@test -n "$(PDK_ROOT)" || { echo "FAIL scan_shift: PDK_ROOT is not set"; exit 1; }
	$(PYTHON) scripts/scan_shift.py --level top --netlist $(NETCHECK_TOP_NETLIST) --logs $(NETCHECK_TOP_LOGS) \
	  --lane-netlist $(NETCHECK_LANE_NETLIST) --lane-logs $(NETCHECK_LANE_LOGS) \
	  --models $(NETCHECK_CELLS) $(NETCHECK_SRAMS) --wrapper tests/scan/paroquet_rx_scan.sv \
	  --bench tests/scan/scan_shift_tb.sv --work $(NETCHECK_WORK)/top/scan \
	  --sim "$(SIM) $(SIM_FLAGS) --top scan_shift_tb --seed 1"

# Show the shift failing on a chain with one scan input cut
# The 100th scan input of the lane is left open, so one chain must break.
NETCHECK_CUT := $(NETCHECK_WORK)/cases/scan_cut
scan-shift-selftest:
	@mkdir -p $(NETCHECK_CUT)
	awk '/\.SCD\(/ && ++seen == 100 {sub(/\.SCD\([^)]*\)/, ".SCD()")} {print}' \
	  $(NETCHECK_LANE_NETLIST) > $(NETCHECK_CUT)/6_final.v
	@if $(MAKE) --no-print-directory scan-shift-lane NETCHECK_LANE_NETLIST=$(NETCHECK_CUT)/6_final.v \
	    NETCHECK_WORK=$(NETCHECK_CUT) > $(NETCHECK_CUT)/selftest.log 2>&1; then \
	  cat $(NETCHECK_CUT)/selftest.log; echo "FAIL scan-shift-selftest: the cut chain passed"; exit 1; fi
	@grep -E "^(scan:|FAIL)" $(NETCHECK_CUT)/selftest.log
	@echo "PASS scan-shift-selftest: the cut chain failed"

# Four-state reset check of the control outputs
# Every sequence starts from an unknown state. The fabric reset alone is
# applied only with the core running, because ahb_hreadyout waits for the
# core's first status copy and stays unknown while the core was never reset.
NETCHECK_TOP_SEQUENCES ?= both core both,core,fabric,both

reset-check: reset-check-lane reset-check-top

reset-check-lane:
	@test -n "$(PDK_ROOT)" || { echo "FAIL reset_check: PDK_ROOT is not set"; exit 1; }
	$(PYTHON) scripts/reset_check.py --level lane --netlist $(NETCHECK_LANE_NETLIST) --models $(NETCHECK_CELLS) \
	  --bench tests/reset/prx_fft_lane_reset_tb.sv --sequences core --work $(NETCHECK_WORK)/lane/reset \
	  --sim "$(SIM) $(SIM_FLAGS) --top prx_fft_lane_reset_tb --seed 1"

reset-check-top:
	@test -n "$(PDK_ROOT)" || { echo "FAIL reset_check: PDK_ROOT is not set"; exit 1; }
	$(PYTHON) scripts/reset_check.py --level top --netlist $(NETCHECK_TOP_NETLIST) \
	  --lane-netlist $(NETCHECK_LANE_NETLIST) --models $(NETCHECK_CELLS) $(NETCHECK_SRAMS) \
	  --bench tests/reset/paroquet_rx_reset_tb.sv --sequences $(NETCHECK_TOP_SEQUENCES) \
	  --work $(NETCHECK_WORK)/top/reset --sim "$(SIM) $(SIM_FLAGS) --top paroquet_rx_reset_tb --seed 1"

# Show the check failing on a lane whose bin_valid flop is never reset
NETCHECK_NO_RESET := $(NETCHECK_WORK)/cases/no_reset
reset-check-selftest:
	@mkdir -p $(NETCHECK_NO_RESET)
	$(PYTHON) tests/cases/netcheck/cut_reset.py $(NETCHECK_LANE_NETLIST) bin_valid $(NETCHECK_NO_RESET)/6_final.v
	@if $(MAKE) --no-print-directory reset-check-lane NETCHECK_LANE_NETLIST=$(NETCHECK_NO_RESET)/6_final.v \
	    NETCHECK_WORK=$(NETCHECK_NO_RESET) > $(NETCHECK_NO_RESET)/selftest.log 2>&1; then \
	  cat $(NETCHECK_NO_RESET)/selftest.log; echo "FAIL reset-check-selftest: the unreset flop passed"; exit 1; fi
	@grep -E "^(reset:|FAIL)" $(NETCHECK_NO_RESET)/selftest.log
	@echo "PASS reset-check-selftest: the unreset flop failed"

# Static IR drop of both levels added per rail
# The specification allows 3% per rail in all. Each level's share is the
# ir_drop_pct of its limits file.
NETCHECK_IR_TOTAL_PCT := 3.0
NETCHECK_TOP_REPORT ?= $(BUILD)/signoff/paroquet_rx/report.json
NETCHECK_LANE_REPORT ?= $(BUILD)/signoff/prx_fft_lane/report.json
NETCHECK_IR_CASES := tests/cases/netcheck/ir
NETCHECK_IR_LIMITS := --top-limits signoff/paroquet_rx.limits.toml --lane-limits signoff/prx_fft_lane.limits.toml

ir-sum:
	$(PYTHON) scripts/ir_sum.py --top $(NETCHECK_TOP_REPORT) --lane $(NETCHECK_LANE_REPORT) \
	  $(NETCHECK_IR_LIMITS) --total $(NETCHECK_IR_TOTAL_PCT)

# Show the sum passing on good reports and failing on each bad one
ir-sum-selftest:
	$(PYTHON) scripts/ir_sum.py --top $(NETCHECK_IR_CASES)/top.json --lane $(NETCHECK_IR_CASES)/lane.json \
	  $(NETCHECK_IR_LIMITS) --total $(NETCHECK_IR_TOTAL_PCT)
	! $(PYTHON) scripts/ir_sum.py --top $(NETCHECK_IR_CASES)/top.json --lane $(NETCHECK_IR_CASES)/lane.json \
	  $(NETCHECK_IR_LIMITS) --total 2.0
	! $(PYTHON) scripts/ir_sum.py --top $(NETCHECK_IR_CASES)/top.json --lane $(NETCHECK_IR_CASES)/lane_over_share.json \
	  $(NETCHECK_IR_LIMITS) --total $(NETCHECK_IR_TOTAL_PCT)
	! $(PYTHON) scripts/ir_sum.py --top $(NETCHECK_IR_CASES)/top.json --lane $(NETCHECK_IR_CASES)/lane_not_run.json \
	  $(NETCHECK_IR_LIMITS) --total $(NETCHECK_IR_TOTAL_PCT)
	! $(PYTHON) scripts/ir_sum.py --top $(NETCHECK_IR_CASES)/missing.json --lane $(NETCHECK_IR_CASES)/lane.json \
	  $(NETCHECK_IR_LIMITS) --total $(NETCHECK_IR_TOTAL_PCT)
	! $(PYTHON) scripts/ir_sum.py --top $(NETCHECK_IR_CASES)/lane.json --lane $(NETCHECK_IR_CASES)/top.json \
	  $(NETCHECK_IR_LIMITS) --total $(NETCHECK_IR_TOTAL_PCT)
	@echo "PASS ir-sum-selftest: good reports pass, each bad one fails"

# Flat timing of the top with every lane
# Netlists and parasitics come from each level's sign-off run, because its
# extraction holds the antenna diodes that the flow's netlist leaves out.
NETCHECK_TOP_SIGNOFF ?= $(BUILD)/signoff/paroquet_rx
NETCHECK_LANE_SIGNOFF ?= $(BUILD)/signoff/prx_fft_lane
NETCHECK_FLAT_TOP ?= $(NETCHECK_TOP_SIGNOFF)/layout/final.v
NETCHECK_FLAT_LANE ?= $(NETCHECK_LANE_SIGNOFF)/layout/final.v
NETCHECK_FLAT_TOP_SPEF ?= $(NETCHECK_TOP_SIGNOFF)/parasitics/CORNER.spef
NETCHECK_FLAT_LANE_SPEF ?= $(NETCHECK_LANE_SIGNOFF)/parasitics/CORNER.spef
NETCHECK_FLAT_WORK ?= $(NETCHECK_WORK)/flat
NETCHECK_STDCELL_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
NETCHECK_SRAM_LIBS := $(NETCHECK_KIT)/sg13g2_sram/lib
NETCHECK_SLOW := slow_1p08V_125C
NETCHECK_FAST := fast_1p32V_m40C
NETCHECK_LIBS_$(NETCHECK_SLOW) := $(NETCHECK_STDCELL_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(NETCHECK_SRAM_LIBS)/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(NETCHECK_SRAM_LIBS)/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
NETCHECK_LIBS_$(NETCHECK_FAST) := $(NETCHECK_STDCELL_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(NETCHECK_SRAM_LIBS)/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
  $(NETCHECK_SRAM_LIBS)/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib

# Setup at the slow corner and hold at the fast one, in each mode
NETCHECK_FLAT_RUNS := func:$(NETCHECK_SLOW):max func:$(NETCHECK_FAST):min \
  shift:$(NETCHECK_SLOW):max shift:$(NETCHECK_FAST):min

flat-timing:
	@mkdir -p $(NETCHECK_FLAT_WORK)
	@failed=0; \
	for run in $(NETCHECK_FLAT_RUNS); do \
	  IFS=: read mode corner check <<< "$$run"; \
	  case $$corner in $(NETCHECK_SLOW)) libs="$(NETCHECK_LIBS_$(NETCHECK_SLOW))";; *) libs="$(NETCHECK_LIBS_$(NETCHECK_FAST))";; esac; \
	  top_spef=$$(echo "$(NETCHECK_FLAT_TOP_SPEF)" | sed "s/CORNER/$$corner/"); \
	  lane_spef=$$(echo "$(NETCHECK_FLAT_LANE_SPEF)" | sed "s/CORNER/$$corner/"); \
	  log=$(NETCHECK_FLAT_WORK)/$${mode}_$${corner}_$${check}.log; \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_CHECK=$$check FLAT_REPORTS=$(NETCHECK_FLAT_WORK) \
	  FLAT_LIBS="$$libs" FLAT_TOP_NETLIST=$(NETCHECK_FLAT_TOP) FLAT_LANE_NETLIST=$(NETCHECK_FLAT_LANE) \
	  FLAT_TOP_SPEF=$$top_spef FLAT_LANE_SPEF=$$lane_spef FLAT_SDC=constraints/paroquet_rx.sdc \
	  SIGNOFF_SDC=$(SIGNOFF_SDC) $(PNR_BATCH) scripts/flat_timing.tcl > $$log 2>&1; \
	  grep -E "^(flat_timing:|PASS|FAIL|Found|Error)" $$log; \
	  grep -q "^PASS flat_timing" $$log || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -gt 0 ]; then echo "FAIL flat-timing: $$failed of $(words $(NETCHECK_FLAT_RUNS)) runs failed"; exit 1; fi; \
	echo "PASS flat-timing: setup and hold met flat in both modes"

# Show the check failing on lanes whose wires load a hundred times more
# The copy scales the capacitance unit of the lane's parasitics, so setup
# at the slow corner must go negative.
NETCHECK_HEAVY := $(NETCHECK_WORK)/cases/heavy_lane
flat-timing-selftest:
	@mkdir -p $(NETCHECK_HEAVY)
	for corner in $(NETCHECK_SLOW) $(NETCHECK_FAST); do \
	  spef=$$(echo "$(NETCHECK_FLAT_LANE_SPEF)" | sed "s/CORNER/$$corner/"); \
	  test -f $$spef || { echo "FAIL flat-timing-selftest: no lane parasitics at $$spef"; exit 1; }; \
	  sed 's/^\*C_UNIT \([0-9.]*\) /*C_UNIT 100 /' $$spef > $(NETCHECK_HEAVY)/$$corner.spef; \
	done
	@if $(MAKE) --no-print-directory flat-timing NETCHECK_FLAT_LANE_SPEF=$(NETCHECK_HEAVY)/CORNER.spef \
	    NETCHECK_FLAT_WORK=$(NETCHECK_HEAVY) > $(NETCHECK_HEAVY)/selftest.log 2>&1; then \
	  echo "FAIL flat-timing-selftest: the heavy lanes passed"; exit 1; fi
	@grep -E "^FAIL" $(NETCHECK_HEAVY)/selftest.log
	@grep -q "^FAIL flat_timing: .* worst slack -" $(NETCHECK_HEAVY)/selftest.log \
	  || { echo "FAIL flat-timing-selftest: the heavy lanes failed for another reason"; exit 1; }
	@echo "PASS flat-timing-selftest: the heavy lanes failed on slack"
	$(MAKE) --no-print-directory flat-timing-selftest-missing

# Show the check failing on a top whose parasitics lack one loaded net
# The copy drops the first net of the slow corner's top parasitics, so the
# setup run must fail on that net and not count it among the unloaded ones.
NETCHECK_MISSING := $(NETCHECK_WORK)/cases/missing_net
flat-timing-selftest-missing:
	@mkdir -p $(NETCHECK_MISSING)
	spef=$$(echo "$(NETCHECK_FLAT_TOP_SPEF)" | sed "s/CORNER/$(NETCHECK_SLOW)/"); \
	  test -f $$spef || { echo "FAIL flat-timing-selftest: no top parasitics at $$spef"; exit 1; }; \
	  awk '/^\*D_NET/ && !seen {seen = 1; skip = 1} !skip {print} skip && /^\*END/ {skip = 0}' $$spef \
	    > $(NETCHECK_MISSING)/$(NETCHECK_SLOW).spef
	@if $(MAKE) --no-print-directory flat-timing NETCHECK_FLAT_TOP_SPEF=$(NETCHECK_MISSING)/CORNER.spef \
	    NETCHECK_FLAT_RUNS=func:$(NETCHECK_SLOW):max NETCHECK_FLAT_WORK=$(NETCHECK_MISSING) \
	    > $(NETCHECK_MISSING)/selftest.log 2>&1; then \
	  echo "FAIL flat-timing-selftest: the top without one net's parasitics passed"; exit 1; fi
	@grep -E "^FAIL" $(NETCHECK_MISSING)/selftest.log
	@grep -q "^FAIL flat_timing: .* 1 nets without parasitics" $(NETCHECK_MISSING)/selftest.log \
	  || { echo "FAIL flat-timing-selftest: the top without one net's parasitics failed for another reason"; exit 1; }
	@echo "PASS flat-timing-selftest: the top without one net's parasitics failed on that net"
