# Checks of the flow's results

FLOW_LANE_LOGS ?= $(BUILD)/lane/logs/ihp-sg13g2/prx_fft_lane/base
FLOW_TOP_LOGS ?= $(BUILD)/top/logs/ihp-sg13g2/paroquet_rx/base

.PHONY: flow-result-lane flow-result-top flow-result-selftest

flow-result-lane:
	$(PYTHON) scripts/flow_result.py --level prx_fft_lane --logs $(FLOW_LANE_LOGS) --expect-route

flow-result-top:
	$(PYTHON) scripts/flow_result.py --level paroquet_rx --logs $(FLOW_TOP_LOGS) $(FLOW_TOP_EXPECT)

# Show the check failing on a bad result and passing on a good one
flow-result-selftest:
	$(PYTHON) scripts/flow_result.py --level case --logs tests/cases/flow_result/good --pending /dev/null
	! $(PYTHON) scripts/flow_result.py --level case --logs tests/cases/flow_result/bad --pending /dev/null
	@echo "flow-result-selftest: PASS"
