# Symmetric saturation ECO

ECO_DIR ?= $(BUILD)/eco
ECO_PATCH ?= eco/symmetric_saturation.patch
ECO_RTL = $(ECO_DIR)/rtl
ECO_MODEL = $(ECO_DIR)/model
ECO_VECTORS = $(ECO_DIR)/tests/cases/top
ECO_SOURCES = $(patsubst rtl/%,$(ECO_RTL)/%,$(TOP_SOURCES))

.PHONY: eco-rtl eco-vectors eco-design eco-bench eco-test-ldpc eco-synth eco-dev-base eco-equiv-dev eco eco-final eco-repair eco-signoff

# Copy the RTL and the model, then patch both
# The copy is made afresh each time, so a patch that no longer applies to
# the frozen sources stops here instead of leaving a half-patched tree.
eco-rtl:
	rm -rf $(ECO_RTL) $(ECO_MODEL)
	mkdir -p $(ECO_RTL) $(ECO_MODEL)
	cp -p rtl/*.sv $(ECO_RTL)/
	cp -p model/*.py $(ECO_MODEL)/
	patch -p1 --forward --batch --no-backup-if-mismatch -r - -d $(ECO_DIR) < $(ECO_PATCH)
	@echo "eco-rtl: $(ECO_PATCH) applied to $(ECO_RTL) and $(ECO_MODEL)"

# Write the revision's bench vectors from the patched model
# The generator runs the bench's own extra cases from beside the model, so
# they are copied too and come from the patched model as well.
eco-vectors: eco-rtl
	mkdir -p $(ECO_DIR)/tb
	cp -p tb/gen_extra.py $(ECO_DIR)/tb/
	$(PYTHON) $(ECO_MODEL)/gen_cases.py --out $(ECO_VECTORS) > $(ECO_DIR)/vectors.log 2>&1 \
	  || { tail $(ECO_DIR)/vectors.log; exit 1; }
	@tail -1 $(ECO_DIR)/vectors.log

# Write the revision's design file from the base's
# It names the patched copies and runs every bench test on the revision's
# vectors, so it is written again whenever the base's design file changes.
define ECO_DESIGN_SCRIPT
import json, sys
base, output, rtl, vectors, model = sys.argv[1:]
design = json.load(open(base))
design["files"] = [path.replace("rtl/", rtl + "/", 1) for path in design["files"]]
design["bench"]["data"] = [vectors]
design["bench"]["plusargs"] = [f"{args} +vectors={vectors}" for args in design["bench"]["plusargs"]]
design["model"] = design["model"].replace("model/", model + "/", 1)
open(output, "w").write(json.dumps(design, indent=2) + "\n")
endef
export ECO_DESIGN_SCRIPT

eco-design:
	$(PYTHON) -c "$$ECO_DESIGN_SCRIPT" designs/paroquet_rx.json designs/paroquet_rx_eco.json \
	  $(ECO_RTL) $(ECO_VECTORS) $(ECO_MODEL)
	@echo "eco-design: designs/paroquet_rx_eco.json follows designs/paroquet_rx.json"

# Run every bench test on the patched RTL and the revision's vectors
ECO_BENCH = $(ECO_DIR)/bench
eco-bench: eco-vectors
	mkdir -p $(ECO_BENCH)
	$(VERILATOR) $(subst -j $(NPROC),-j $(ECO_CORES),$(TB_VERILATOR_FLAGS)) $(TB_KIT_MODELS) $(ECO_SOURCES) \
	  $(TB_SOURCES) --top-module paroquet_rx_tb -Mdir $(ECO_BENCH)/verilator -o bench \
	  > $(ECO_BENCH)/verilator.log 2>&1 || { grep -m 20 "%Error" $(ECO_BENCH)/verilator.log; exit 1; }
	@failed=0; \
	for run in $(TB_RUNS); do \
	  $(ECO_BENCH)/verilator/bench +test=$$run +seed=$(TB_SEED) +period_ns=7.692 +vectors=$(ECO_VECTORS) \
	    > $(ECO_BENCH)/$$run.log 2>&1; \
	  verdict=$$(grep -v "^- \|^FIGURE\|^$$" $(ECO_BENCH)/$$run.log | tail -1); \
	  grep -q "ERROR\|%Error\|Assertion\|assertion failed" $(ECO_BENCH)/$$run.log && verdict="errors in the log"; \
	  printf "eco-bench %-18s %s\n" $$run "$$verdict"; \
	  test "$$verdict" = "BENCH PASS" || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0 || { echo "eco-bench: $$failed runs failed"; exit 1; }

# Run the decoder's unit testbench on the patched RTL
# The top bench never writes the saturated LLR_SCALE whose blocks differ
# between the revisions, so the decoder's saturating case is what tells
# them apart. The base's own cases must therefore fail here.
ECO_LDPC = $(ECO_DIR)/ldpc
eco-test-ldpc: eco-rtl
	mkdir -p $(ECO_LDPC)
	$(PYTHON) $(ECO_MODEL)/ldpc.py cases --out $(ECO_DIR)/tests/cases/ldpc > $(ECO_LDPC)/cases.log
	sed 's|^rtl/|$(ECO_RTL)/|' tests/unit/prx_ldpc.f > $(ECO_LDPC)/prx_ldpc.f
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-SPECIFYIGN -Wno-fatal \
	  $(subst tests/unit/prx_ldpc.f,$(ECO_LDPC)/prx_ldpc.f,$(LDPC_SIM_FILES)) \
	  --top-module prx_ldpc_tb -Mdir $(ECO_LDPC)/verilator -o prx_ldpc_tb > $(ECO_LDPC)/verilator.log
	$(ECO_LDPC)/verilator/prx_ldpc_tb +verilator+seed+1 +cases=$(ECO_DIR)/tests/cases/ldpc > $(ECO_LDPC)/eco_cases.log 2>&1 \
	  || { tail $(ECO_LDPC)/eco_cases.log; exit 1; }
	@tail -1 $(ECO_LDPC)/eco_cases.log
	@if $(ECO_LDPC)/verilator/prx_ldpc_tb +verilator+seed+1 +cases=tests/cases/ldpc > $(ECO_LDPC)/base_cases.log 2>&1; then \
	  echo "eco-test-ldpc: the base's cases passed on the patched RTL"; exit 1; fi
	@echo "eco-test-ldpc: the base's cases fail on the patched RTL, as they must"

# Synthesize the patched RTL with the base's settings
ECO_SYNTH_DIR = $(ECO_DIR)/synth
eco-synth: eco-rtl
	$(MAKE) --no-print-directory $(ECO_SYNTH_DIR)/paroquet_rx/synth.v SYNTH_DIR=$(ECO_SYNTH_DIR) \
	  TOP_SOURCES="$(ECO_SOURCES)"

# Base database and the ECO's own flow variant
# Until the base is routed, a copy of a placed base stands in (eco-dev-base,
# then ECO_BASE_WORK=$(ECO_DEV_WORK) ECO_BASE_STAGE=3_place).
ECO_BASE_WORK ?= $(BUILD)/top
ECO_BASE_VARIANT ?= base
ECO_BASE_STAGE ?= 6_final
ECO_BASE_RESULTS = $(ECO_BASE_WORK)/results/ihp-sg13g2/paroquet_rx/$(ECO_BASE_VARIANT)
ECO_BASE_LANE_VIEWS = $(ECO_BASE_WORK)/$(ECO_BASE_VARIANT)/lane_views
ECO_VARIANT ?= eco
ECO_RESULTS = $(ECO_DIR)/results/ihp-sg13g2/paroquet_rx/$(ECO_VARIANT)
ECO_REPORTS = $(ECO_DIR)/reports/ihp-sg13g2/paroquet_rx/$(ECO_VARIANT)
ECO_INSTANCES ?= 32
ECO_CHANGE_LIMIT ?= 300
ECO_CORES ?= 4

ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/top/config.mk) WORK_HOME=$(abspath $(ECO_DIR)) \
  FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ECO_CORES) OPENROAD_EXE=$(PNR_EXE) \
  SYNTH_NETLIST_FILES=$(abspath $(ECO_BASE_RESULTS)/1_2_yosys.v) \
  LANE_VIEWS=$(abspath $(ECO_BASE_LANE_VIEWS)) SDC_FILE=$(abspath $(TOP_SDC)) \
  RCX_RULES=$(abspath $(RC_RULES_DIR))/max.rules

# Copy a placed base for development, away from the top's own runs
ECO_DEV_WORK = $(ECO_DIR)/dev
ECO_DEV_STAGE ?= 3_place
eco-dev-base:
	rm -rf $(ECO_DEV_WORK)
	mkdir -p $(ECO_DEV_WORK)/results/ihp-sg13g2/paroquet_rx/$(ECO_BASE_VARIANT) $(ECO_DEV_WORK)/$(ECO_BASE_VARIANT)
	cp -p $(ECO_BASE_RESULTS)/$(ECO_DEV_STAGE).odb $(ECO_BASE_RESULTS)/$(ECO_DEV_STAGE).sdc \
	  $(ECO_BASE_RESULTS)/1_2_yosys.v $(ECO_DEV_WORK)/results/ihp-sg13g2/paroquet_rx/$(ECO_BASE_VARIANT)/
	cp -rp $(ECO_BASE_LANE_VIEWS) $(ECO_DEV_WORK)/$(ECO_BASE_VARIANT)/
	awk '/^module prx_post_sat[ (]/ {skip = 1} !skip {print} /^endmodule/ {skip = 0}' \
	  $(ECO_BASE_RESULTS)/1_2_yosys.v > $(ECO_DEV_REFERENCE)

# Prove a development ECO against its own base netlist
# The RTL in the tree moves on while a placed base is in use, so the base
# netlist with the patched prx_post_sat in place of its own stands in for
# the patched RTL. The lane is then read from its timing view.
ECO_DEV_REFERENCE = $(ECO_DEV_WORK)/base_without_sat.v
eco-equiv-dev:
	$(MAKE) --no-print-directory eco-equiv EQUIV_ECO_DIR=$(ECO_DIR)/equiv_dev ECO_EQUIV_BOXES= \
	  ECO_EQUIV_SOURCES="$(ECO_DEV_REFERENCE) $(ECO_RTL)/prx_post_sat.sv" \
	  ECO_EQUIV_LIBS="$(STDCELL_SLOW_LIB) $(MACRO_SLOW_LIBS) $(ECO_DEV_WORK)/$(ECO_BASE_VARIANT)/lane_views/prx_fft_lane_slow.lib"

# Run the ECO on a copy of the base database
eco: rc-rules
	@test -f $(ECO_BASE_RESULTS)/$(ECO_BASE_STAGE).odb \
	  || { echo "eco: no base database $(ECO_BASE_RESULTS)/$(ECO_BASE_STAGE).odb"; exit 1; }
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	cp -p $(ECO_BASE_RESULTS)/$(ECO_BASE_STAGE).odb $(ECO_RESULTS)/base.odb
	cp -p $(ECO_BASE_RESULTS)/$(ECO_BASE_STAGE).sdc $(ECO_RESULTS)/base.sdc
	cp -p $(ECO_BASE_RESULTS)/$(ECO_BASE_STAGE).sdc $(ECO_RESULTS)/6_1_fill.sdc
	ECO_BASE_DB=base.odb ECO_BASE_SDC=base.sdc ECO_BASE_STAGE=$(ECO_BASE_STAGE) \
	  ECO_BASE_NAME=$(ECO_BASE_VARIANT)/$(ECO_BASE_STAGE).odb ECO_INSTANCES=$(ECO_INSTANCES) \
	  ECO_CHANGE_LIMIT=$(ECO_CHANGE_LIMIT) ECO_REPORT=$(abspath $(ECO_REPORTS))/eco.rpt \
	  ECO_REPORTS=$(abspath $(ECO_REPORTS)) \
	  $(ECO_FLOW) run RUN_SCRIPT=$(abspath flow/eco/eco.tcl) RUN_LOG_NAME_STEM=eco \
	  > $(ECO_DIR)/eco.log 2>&1 || { tail -30 $(ECO_DIR)/eco.log; exit 1; }
	@cat $(ECO_REPORTS)/eco.rpt

# Write the final database, DEF, netlist, SPEF and GDS of a routed ECO
eco-final:
	$(ECO_FLOW) do-6_report do-gds > $(ECO_DIR)/final.log 2>&1 \
	  || { tail -30 $(ECO_DIR)/final.log; exit 1; }
	cp -p $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	@ls $(ECO_RESULTS)/6_final.*

# Repair the ECO revision on sign-off's parasitics
# The ECO's gates lengthen the saturation paths a little: its first whole
# sign-off run missed setup by 1.4 ps at one decoder lane. This round is
# the top's repair stage on the routed ECO: sign-off extracts the ECO
# revision, the repair reads its slow and fast parasitics with the
# project's constraints and mends what misses, and the final views are
# written again. Every existing cell is kept as it is (REPAIR_KEEP_CELLS):
# a first try that could resize cells moved one of the two that it resized,
# which the frozen placement counts. At a setup margin of 0.05 ns, run
# eco-04 ended at +0.060 ns, so the margin was the base's 0.1 ns. On run
# top-12 the revision then read +0.150 ns, above that margin, so the round
# added hold cells only: the worst path runs from the decoder's message
# selects through an inverter driving 460 fF (1.17 ns) into a decoder
# lane's saturation and the ECO's gate. A buffer can mend that net where no
# cell may be resized, so the round repairs setup to 0.3 ns.
ECO_PARASITICS_OUT = $(BUILD)/signoff/eco-parasitics
ECO_REPAIR_SETUP_MARGIN ?= 0.3
# Each round writes a report of its own, which the hand-off check adds up
ECO_REPAIR_ROUND ?= 1
ECO_REPAIR_REPORT = $(ECO_REPORTS)/signoff_repair$(if $(filter-out 1,$(ECO_REPAIR_ROUND)),_$(ECO_REPAIR_ROUND)).rpt
eco-repair:
	@test -f $(ECO_RESULTS)/6_final.odb || { echo "eco-repair: no routed ECO revision"; exit 1; }
	signoff run signoff/paroquet_rx_eco.toml --only parasitics -j $(TOP_REPAIR_JOBS) --out $(ECO_PARASITICS_OUT) \
	  > $(ECO_DIR)/parasitics.log 2>&1 || { tail -20 $(ECO_DIR)/parasitics.log; exit 1; }
	cp -p $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_routed_eco.odb
	cp -p $(ECO_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_routed.sdc
	cp -p $(TOP_SDC) $(ECO_RESULTS)/6_repair.sdc
	echo "ECO repair, round $(ECO_REPAIR_ROUND)" > $(ECO_REPAIR_REPORT)
	REPAIR_BASE_DB=6_routed_eco.odb REPAIR_BASE_SDC=6_repair.sdc \
	  REPAIR_SPEF_SLOW=$(abspath $(ECO_PARASITICS_OUT))/parasitics/slow_1p08V_125C.spef \
	  REPAIR_SPEF_FAST=$(abspath $(ECO_PARASITICS_OUT))/parasitics/fast_1p32V_m40C.spef \
	  REPAIR_REPORT=$(abspath $(ECO_REPAIR_REPORT)) REPAIR_REPORTS=$(abspath $(ECO_REPORTS)) \
	  TOP_REPAIR_SETUP_MARGIN=$(ECO_REPAIR_SETUP_MARGIN) REPAIR_KEEP_CELLS=1 \
	  REPAIR_KEEP_FROM=$(abspath $(ECO_BASE_RESULTS))/$(ECO_BASE_STAGE).def \
	  $(ECO_FLOW) run RUN_SCRIPT=$(abspath flow/top/signoff_repair.tcl) RUN_LOG_NAME_STEM=signoff_repair \
	  > $(ECO_DIR)/repair.log 2>&1 || { tail -30 $(ECO_DIR)/repair.log; exit 1; }
	cp -p $(ECO_RESULTS)/6_routed.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(MAKE) --no-print-directory eco-final
	@cat $(ECO_REPAIR_REPORT)

# Judge the ECO revision
eco-signoff:
	signoff run signoff/paroquet_rx_eco.toml

include tools/eco.mk
