# Strict antenna check of the top's GDS

# The kit's antenna deck passes a gate whose driver only a higher metal
# joins, which is how a lane's output reaches the top's wires. The check
# runs a copy of the deck, made at build time, that counts the diffusion of
# a driver only where the net has a diode of its own. A ratio of up to 220
# against the rule's 200 may stand and is listed.
ANTENNA_DECKS ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_REVISION ?= base
ANTENNA_GDS ?= $(if $(filter eco,$(ANTENNA_REVISION)),$(BUILD)/eco/results/ihp-sg13g2/paroquet_rx/eco/6_final.gds,$(TOP_RESULTS)/6_final.gds)
ANTENNA_OUT ?= $(BUILD)/antenna/$(ANTENNA_REVISION)
ANTENNA_MARGIN ?= 220

.PHONY: antenna-strict antenna-strict-selftest

antenna-strict:
	@test -f $(ANTENNA_GDS) || { echo "antenna: FAIL no GDS $(ANTENNA_GDS)"; exit 1; }
	@mkdir -p $(ANTENNA_OUT)
	rm -f $(ANTENNA_OUT)/antenna.lyrdb $(ANTENNA_OUT)/summary.txt
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_OUT)/strict.drc
	@echo "antenna: strict deck on $(ANTENNA_GDS)"
	klayout -b -r $(ANTENNA_OUT)/strict.drc -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=paroquet_rx \
	  -rd report=$(abspath $(ANTENNA_OUT))/antenna.lyrdb > $(ANTENNA_OUT)/antenna.log 2>&1 \
	  || { tail -20 $(ANTENNA_OUT)/antenna.log; exit 1; }
	$(PYTHON) scripts/antenna_report.py $(ANTENNA_OUT)/antenna.lyrdb --margin $(ANTENNA_MARGIN) | tee $(ANTENNA_OUT)/summary.txt

# Show that the report fails on markers over the margin and on a cut-off file
antenna-strict-selftest:
	@if $(PYTHON) scripts/antenna_report.py tests/cases/antenna/over_margin.lyrdb --margin $(ANTENNA_MARGIN); then \
	  echo "antenna: a ratio over the margin passed"; exit 1; fi
	@if $(PYTHON) scripts/antenna_report.py tests/cases/antenna/truncated.lyrdb --margin $(ANTENNA_MARGIN); then \
	  echo "antenna: a cut-off report passed"; exit 1; fi
	@echo "antenna: self-test passed, both bad reports failed"
