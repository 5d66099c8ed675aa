# Correlation of the flow's parasitics with sign-off's

RC_WORK ?= $(BUILD)/rc
RC_CASES = tests/cases/spef_compare
RC_CPUS ?= 14

.PHONY: rc-rules rc-compare rc-compare-selftest

# Scale the kit's extraction rules to sign-off's corners
# Sign-off extracts with the same rules file and scales every capacitance
# by 1.12 at the slow corner and 0.88 at the fast one, so these copies scale
# the coupling and ground columns of every capacitance table alike and leave
# the resistance tables as they are.
RC_RULES_SOURCE ?= $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
RC_RULES_DIR ?= $(RC_WORK)/rules

rc-rules: $(RC_RULES_DIR)/max.rules $(RC_RULES_DIR)/min.rules

$(RC_RULES_DIR)/max.rules: RC_SCALE = 1.12
$(RC_RULES_DIR)/min.rules: RC_SCALE = 0.88
$(RC_RULES_DIR)/%.rules: $(RC_RULES_SOURCE) mk/rc.mk
	@mkdir -p $(@D)
	awk -v scale=$(RC_SCALE) '/^Metal/ {table = $$3} \
	  /^[0-9.]/ && table != "RESOVER" && NF == 4 {printf "%s %.6g %.6g %s\n", $$1, $$2 * scale, $$3 * scale, $$4; next} \
	  {print}' $< > $@.tmp
	@test "$$(grep -c '' $@.tmp)" -eq "$$(grep -c '' $<)" || { echo "rc-rules: $@ lost lines"; exit 1; }
	mv $@.tmp $@

# Compare the flow's extraction of the routed top with sign-off's
# Both files must come from the same layout. The flow's extractor reads
# short nets up to a fifth above sign-off's capacitance (run rc-01).
RC_DEF ?= $(BUILD)/top/results/ihp-sg13g2/paroquet_rx/base/6_final.def
RC_FLOW_SPEF ?= $(BUILD)/top/results/ihp-sg13g2/paroquet_rx/base/6_final.spef
RC_SIGNOFF_SPEF ?= $(BUILD)/signoff/top-parasitics/parasitics/slow_1p08V_125C.spef
RC_TOLERANCE ?= 20

rc-compare:
	@mkdir -p $(RC_WORK)
	taskset -c $(RC_CPUS) $(PYTHON) scripts/spef_compare.py --def $(RC_DEF) --first $(RC_FLOW_SPEF) \
	  --second $(RC_SIGNOFF_SPEF) --fit --tolerance $(RC_TOLERANCE) --table $(RC_WORK)/nets.tsv \
	  > $(RC_WORK)/compare.log 2>&1; status=$$?; grep -v "^clock \|^Metal\|^class" $(RC_WORK)/compare.log; exit $$status

# Show the comparison passing on matching files and failing on a cut file and on a wide spread
rc-compare-selftest:
	$(PYTHON) scripts/spef_compare.py --def $(RC_CASES)/layout.def --first $(RC_CASES)/flow.spef \
	  --second $(RC_CASES)/signoff.spef --per-layer 1 --clocks 1 --tolerance 15
	! $(PYTHON) scripts/spef_compare.py --def $(RC_CASES)/layout.def --first $(RC_CASES)/flow.spef \
	  --second $(RC_CASES)/truncated.spef --per-layer 1 --clocks 1 --tolerance 15
	! $(PYTHON) scripts/spef_compare.py --def $(RC_CASES)/layout.def --first $(RC_CASES)/flow.spef \
	  --second $(RC_CASES)/signoff.spef --per-layer 1 --clocks 1 --tolerance 5
	@echo "rc-compare-selftest: PASS"
