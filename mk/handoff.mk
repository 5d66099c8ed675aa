# Hand-off views of both revisions

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_RESULTS_base ?= $(BUILD)/top/results/ihp-sg13g2/paroquet_rx/base
HANDOFF_RESULTS_eco ?= $(BUILD)/eco/results/ihp-sg13g2/paroquet_rx/eco
HANDOFF_SIGNOFF_base ?= $(BUILD)/signoff/paroquet_rx
HANDOFF_SIGNOFF_eco ?= $(BUILD)/signoff/paroquet_rx_eco
HANDOFF_LANE_RESULTS ?= $(BUILD)/lane/results/ihp-sg13g2/prx_fft_lane/base
HANDOFF_LANE_SIGNOFF ?= $(BUILD)/signoff/prx_fft_lane
HANDOFF_LANE_VIEWS ?= $(BUILD)/lane/views
HANDOFF_SDC ?= constraints/paroquet_rx.sdc
HANDOFF_CPUS ?= 12-13
HANDOFF_THREADS ?= 2
HANDOFF_RUN = taskset -c $(HANDOFF_CPUS)

# Check limits
# Interpolation between the model's slew and load points and the merging of
# a port's paths into one arc stay under 10 ps, so a difference of more than
# 20 ps means that the model describes another layout, corner or constraints.
HANDOFF_TOLERANCE_PS ?= 20
HANDOFF_CHAINS ?= 32
HANDOFF_ECO_INSTANCES ?= 32
HANDOFF_ECO_REPORTS ?= $(BUILD)/eco/reports/ihp-sg13g2/paroquet_rx/eco/eco.rpt \
  $(sort $(wildcard $(BUILD)/eco/reports/ihp-sg13g2/paroquet_rx/eco/signoff_repair*.rpt))

# Inputs of the views that the sign-off run must have read as they are now
HANDOFF_SIGNED_INPUTS = --also $(HANDOFF_SDC) $(foreach corner,slow fast,--also $(HANDOFF_LANE_VIEWS)/prx_fft_lane_$(corner).lib)

# Set to 1 to write views from a sign-off run that did not pass, for development only
HANDOFF_ALLOW_UNSIGNED ?= 0

.PHONY: handoff handoff-base handoff-eco handoff-compare handoff-check-selftest handoff-model-selftest

handoff: handoff-base handoff-eco
	$(MAKE) --no-print-directory handoff-compare

# Write and check one revision's views
# The sign-off run writes the constraints as read in fF, while the libraries
# count in pF, so the copies for the chip get their loads in pF.
handoff-base handoff-eco: PNR_THREADS = $(HANDOFF_THREADS)
handoff-base handoff-eco: handoff-%:
	@test -f $(HANDOFF_RESULTS_$*)/6_final.odb || { echo "handoff: FAIL no routed database in $(HANDOFF_RESULTS_$*)"; exit 1; }
	$(PYTHON) scripts/handoff_manifest.py inputs --revision $* --results $(HANDOFF_RESULTS_$*) \
	  --signoff $(HANDOFF_SIGNOFF_$*) --lane-signoff $(HANDOFF_LANE_SIGNOFF) --lane-results $(HANDOFF_LANE_RESULTS) \
	  $(HANDOFF_SIGNED_INPUTS) $(if $(filter 1,$(HANDOFF_ALLOW_UNSIGNED)),--allow-unsigned)
	rm -rf $(HANDOFF_DIR)/$*
	mkdir -p $(HANDOFF_DIR)/$*/checks
	@echo "handoff: $*: timing models, abstract and netlists"
	for corner in slow fast; do \
	  HANDOFF_CORNER=$$corner HANDOFF_DB=$(HANDOFF_RESULTS_$*)/6_final.odb \
	  HANDOFF_SPEF=$$(echo $(HANDOFF_SIGNOFF_$*)/parasitics/$${corner}_*.spef) HANDOFF_SDC=$(HANDOFF_SDC) \
	  HANDOFF_LANE_VIEWS=$(HANDOFF_LANE_VIEWS) HANDOFF_OUT=$(HANDOFF_DIR)/$* SIGNOFF_SDC=$(SIGNOFF_SDC) \
	  $(HANDOFF_RUN) $(PNR_BATCH) flow/handoff/views.tcl > $(HANDOFF_DIR)/$*/checks/views_$$corner.log 2>&1 \
	    || { tail $(HANDOFF_DIR)/$*/checks/views_$$corner.log; exit 1; }; \
	done
	HANDOFF_LANE_DB=$(HANDOFF_LANE_RESULTS)/6_final.odb HANDOFF_OUT=$(HANDOFF_DIR)/$* \
	  $(HANDOFF_RUN) $(PNR_BATCH) flow/handoff/lane.tcl > $(HANDOFF_DIR)/$*/checks/lane.log 2>&1 \
	  || { tail $(HANDOFF_DIR)/$*/checks/lane.log; exit 1; }
	@echo "handoff: $*: port timing of the routed block at both corners"
	for corner in slow fast; do \
	  HANDOFF_CORNER=$$corner HANDOFF_DB=$(HANDOFF_RESULTS_$*)/6_final.odb \
	  HANDOFF_SPEF=$$(echo $(HANDOFF_SIGNOFF_$*)/parasitics/$${corner}_*.spef) HANDOFF_SDC=$(HANDOFF_SDC) \
	  HANDOFF_LANE_VIEWS=$(HANDOFF_LANE_VIEWS) HANDOFF_PORT_REPORT=$(HANDOFF_DIR)/$*/checks/ports_$$corner.json \
	  SIGNOFF_SDC=$(SIGNOFF_SDC) $(HANDOFF_RUN) $(PNR_BATCH) flow/handoff/port_timing.tcl \
	    > $(HANDOFF_DIR)/$*/checks/ports_$$corner.log 2>&1 || { tail $(HANDOFF_DIR)/$*/checks/ports_$$corner.log; exit 1; }; \
	done
	@echo "handoff: $*: layout, parasitics and constraints of the sign-off run"
	cp $(HANDOFF_RESULTS_$*)/6_final.gds $(HANDOFF_DIR)/$*/paroquet_rx.gds
	cp $(HANDOFF_SDC) $(HANDOFF_DIR)/$*/paroquet_rx.sdc
	cp $(HANDOFF_LANE_VIEWS)/prx_fft_lane_slow.lib $(HANDOFF_LANE_VIEWS)/prx_fft_lane_fast.lib $(HANDOFF_DIR)/$*/
	for corner in slow fast; do \
	  cp $(HANDOFF_SIGNOFF_$*)/parasitics/$${corner}_*.spef $(HANDOFF_DIR)/$*/paroquet_rx_$$corner.spef && \
	  cp $(HANDOFF_LANE_SIGNOFF)/parasitics/$${corner}_*.spef $(HANDOFF_DIR)/$*/prx_fft_lane_$$corner.spef || exit 1; \
	  for mode in func shift; do \
	    { echo "# Constraints of the $$mode mode at the $$corner corner as the sign-off run read them, loads in pF"; \
	      awk '$$1 == "set_load" && $$2 == "-pin_load" {$$3 = sprintf("%.6f", $$3 / 1000)} {print}' \
	        $(HANDOFF_SIGNOFF_$*)/timing/$$mode/$${corner}_*/effective.sdc; } \
	      > $(HANDOFF_DIR)/$*/paroquet_rx_$${mode}_$$corner.sdc || exit 1; \
	  done; \
	done
	$(PYTHON) scripts/handoff_scan.py --netlist $(HANDOFF_DIR)/$*/paroquet_rx.v --lane-netlist $(HANDOFF_DIR)/$*/prx_fft_lane.v \
	  --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib --chains $(HANDOFF_CHAINS) \
	  --out $(HANDOFF_DIR)/$*/paroquet_rx.scan
	@echo "handoff: $*: checks"
	@failed=0; \
	for corner in slow fast; do \
	  $(PYTHON) scripts/handoff_model.py --corner $$corner --liberty $(HANDOFF_DIR)/$*/paroquet_rx_$$corner.lib \
	    --ports $(HANDOFF_DIR)/$*/checks/ports_$$corner.json --sdc $(HANDOFF_DIR)/$*/paroquet_rx_func_$$corner.sdc \
	    --tolerance-ps $(HANDOFF_TOLERANCE_PS) --out $(HANDOFF_DIR)/$*/checks/timing_model_$$corner.rpt || failed=1; \
	done; \
	$(PYTHON) scripts/handoff_check.py revision --label $* --lef $(HANDOFF_DIR)/$*/paroquet_rx.lef \
	  --liberty $(HANDOFF_DIR)/$*/paroquet_rx_slow.lib --liberty $(HANDOFF_DIR)/$*/paroquet_rx_fast.lib \
	  --netlist $(HANDOFF_DIR)/$*/paroquet_rx.v --pg-netlist $(HANDOFF_DIR)/$*/paroquet_rx.pg.v \
	  --doc doc/integration.rst --pin-order flow/top/pin_order.tcl --scan $(HANDOFF_DIR)/$*/paroquet_rx.scan \
	  --chains $(HANDOFF_CHAINS) --gds $(HANDOFF_DIR)/$*/paroquet_rx.gds --pin-table $(HANDOFF_DIR)/$*/paroquet_rx_pins.txt \
	  --sdc $(HANDOFF_SDC) $(foreach sdc,func_slow func_fast shift_slow shift_fast,--resolved-sdc $(HANDOFF_DIR)/$*/paroquet_rx_$(sdc).sdc) \
	  --out $(HANDOFF_DIR)/$*/checks/consistency.rpt || failed=1; \
	test $$failed -eq 0 || { echo "handoff: $*: FAIL, see $(HANDOFF_DIR)/$*/checks"; exit 1; }
	$(PYTHON) scripts/handoff_manifest.py write --revision $* --results $(HANDOFF_RESULTS_$*) \
	  --signoff $(HANDOFF_SIGNOFF_$*) --lane-signoff $(HANDOFF_LANE_SIGNOFF) --lane-results $(HANDOFF_LANE_RESULTS) \
	  $(HANDOFF_SIGNED_INPUTS) $(if $(filter 1,$(HANDOFF_ALLOW_UNSIGNED)),--allow-unsigned) --out $(HANDOFF_DIR)/$*

# Hold the ECO revision's views to the base's
handoff-compare:
	$(PYTHON) scripts/handoff_check.py compare --base $(HANDOFF_DIR)/base --eco $(HANDOFF_DIR)/eco \
	  --eco-instances $(HANDOFF_ECO_INSTANCES) $(addprefix --eco-report ,$(HANDOFF_ECO_REPORTS)) \
	  --out $(HANDOFF_DIR)/eco_against_base.rpt

# Show that both checks fail on bad views
HANDOFF_CASES = tests/cases/handoff
HANDOFF_SELFTEST = $(BUILD)/handoff-dev/selftest

handoff-check-selftest:
	@mkdir -p $(HANDOFF_SELFTEST)
	@for case in good bad; do \
	  $(PYTHON) scripts/handoff_check.py revision --label $$case --lef $(HANDOFF_CASES)/$$case/paroquet_rx.lef \
	    --liberty $(HANDOFF_CASES)/$$case/paroquet_rx_slow.lib --netlist $(HANDOFF_CASES)/$$case/paroquet_rx.v \
	    --pg-netlist $(HANDOFF_CASES)/$$case/paroquet_rx.pg.v --doc $(HANDOFF_CASES)/integration.rst \
	    --pin-order $(HANDOFF_CASES)/pin_order.tcl --out $(HANDOFF_SELFTEST)/consistency_$$case.rpt \
	    > $(HANDOFF_SELFTEST)/consistency_$$case.log 2>&1; \
	  echo $$? > $(HANDOFF_SELFTEST)/consistency_$$case.status; \
	done
	@for case in good bad; do \
	  $(PYTHON) scripts/handoff_check.py compare --base $(HANDOFF_CASES)/compare/base --eco $(HANDOFF_CASES)/compare/eco_$$case \
	    --eco-instances 1 --eco-report $(HANDOFF_CASES)/compare/eco.rpt --eco-report $(HANDOFF_CASES)/compare/signoff_repair.rpt \
	    --out $(HANDOFF_SELFTEST)/compare_$$case.rpt > $(HANDOFF_SELFTEST)/compare_$$case.log 2>&1; \
	  echo $$? > $(HANDOFF_SELFTEST)/compare_$$case.status; \
	done
	@grep -h "FAIL" $(HANDOFF_SELFTEST)/consistency_bad.log $(HANDOFF_SELFTEST)/compare_bad.log || true
	@for check in consistency compare; do \
	  test "$$(cat $(HANDOFF_SELFTEST)/$${check}_good.status)" = 0 \
	    || { cat $(HANDOFF_SELFTEST)/$${check}_good.log; echo "handoff_check: the good $$check case failed"; exit 1; }; \
	  test "$$(cat $(HANDOFF_SELFTEST)/$${check}_bad.status)" != 0 \
	    || { echo "handoff_check: the bad $$check case passed"; exit 1; }; \
	done
	@echo "handoff_check: the good views passed and the bad views failed, as they must"

handoff-model-selftest:
	@mkdir -p $(HANDOFF_SELFTEST)
	@for case in good bad; do \
	  $(PYTHON) scripts/handoff_model.py --corner fast --liberty $(HANDOFF_CASES)/model_$$case.lib \
	    --ports $(HANDOFF_CASES)/ports_fast.json --sdc $(HANDOFF_CASES)/paroquet_rx_func_fast.sdc \
	    --tolerance-ps $(HANDOFF_TOLERANCE_PS) --out $(HANDOFF_SELFTEST)/model_$$case.rpt \
	    > $(HANDOFF_SELFTEST)/model_$$case.log 2>&1; \
	  echo $$? > $(HANDOFF_SELFTEST)/model_$$case.status; \
	done
	@grep "FAIL" $(HANDOFF_SELFTEST)/model_bad.log || true
	@test "$$(cat $(HANDOFF_SELFTEST)/model_good.status)" = 0 \
	  || { cat $(HANDOFF_SELFTEST)/model_good.log; echo "handoff_model: the good model failed"; exit 1; }
	@test "$$(cat $(HANDOFF_SELFTEST)/model_bad.status)" != 0 \
	  || { echo "handoff_model: the model with edited hold arcs passed"; exit 1; }
	@echo "handoff_model: the good model passed and the one with edited hold arcs failed, as it must"
