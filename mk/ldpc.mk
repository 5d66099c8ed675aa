# Decoder schedule check and unit test

LDPC_DIR ?= $(BUILD)/ldpc
LDPC_SEED ?= 1

.PHONY: schedule test-ldpc ldpc-cases
test: schedule test-ldpc

schedule:
	$(PYTHON) scripts/ldpc_schedule.py

# Rewrite the committed decoder cases from the model
ldpc-cases:
	$(PYTHON) model/ldpc.py cases --out tests/cases/ldpc
