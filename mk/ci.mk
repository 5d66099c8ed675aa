# Checks of the flow's results

FLOW_LANE_LOGS ?= $(BUILD)/lane/logs/ihp-sg13g2/prx_fft_lane/base
FLOW_TOP_LOGS ?= $(BUILD)/top/logs/ihp-sg13g2/paroquet_rx/base
# Placed setup, with scan flops, clock gates, derating and uncertainty in,
# may miss the core period by 5% at most: -0.05 x 7.692 ns.
FLOW_PLACED_LIMIT ?= -0.385

.PHONY: flow-result-lane flow-result-top flow-result-selftest

flow-result-lane:
	$(PYTHON) scripts/flow_result.py --level prx_fft_lane --logs $(FLOW_LANE_LOGS) --expect-route --placed-limit $(FLOW_PLACED_LIMIT)

flow-result-top:
	$(PYTHON) scripts/flow_result.py --level paroquet_rx --logs $(FLOW_TOP_LOGS) $(FLOW_TOP_EXPECT) --placed-limit $(FLOW_PLACED_LIMIT)

# Show the check failing on a bad result and passing on a good one
flow-result-selftest:
	$(PYTHON) scripts/flow_result.py --level case --logs tests/cases/flow_result/good --pending /dev/null --placed-limit $(FLOW_PLACED_LIMIT)
	! $(PYTHON) scripts/flow_result.py --level case --logs tests/cases/flow_result/bad --pending /dev/null
	! $(PYTHON) scripts/flow_result.py --level case --logs tests/cases/flow_result/placed_bad --pending /dev/null --placed-limit $(FLOW_PLACED_LIMIT)
	! $(PYTHON) scripts/flow_result.py --level case --logs tests/cases/flow_result/bad --pending /dev/null --placed-limit $(FLOW_PLACED_LIMIT)
	@echo "flow-result-selftest: PASS"
