# Stream, sample store and register unit tests

IO_BUILD := $(BUILD)/io
IO_VERILATOR_FLAGS := --binary --timing --assert --timescale 1ns/1ps -j 8 -Wno-fatal -Wno-lint -Wno-style
IO_BENCHES := input output regs
IO_STORE_LANES := 8 3 6

.PHONY: test-io test-io-sim test-io-verilator test-io-inject
test: test-io
test-io: test-io-sim test-io-verilator test-io-inject

# Four-state runs, one per bench and lane count
test-io-sim:
	@test -n "$(PDK_ROOT)" || { echo "FAIL test-io: PDK_ROOT is not set"; exit 1; }
	@for bench in $(IO_BENCHES); do \
	  echo "test-io: four-state simulation, $$bench"; \
	  $(SIM) $(SIM_FLAGS) -f tests/unit/prx_io_$$bench.f --top prx_io_$${bench}_tb --seed 1 || exit 1; \
	done
	@for lanes in $(IO_STORE_LANES); do \
	  echo "test-io: four-state simulation, store at LANES $$lanes"; \
	  $(SIM) $(SIM_FLAGS) -f tests/unit/prx_io_store.f --top prx_io_store_tb -GLANES=$$lanes --seed 1 || exit 1; \
	done

# The sign-off bench runs in Verilator, so every bench runs there too
test-io-verilator:
	@test -n "$(PDK_ROOT)" || { echo "FAIL test-io: PDK_ROOT is not set"; exit 1; }
	@mkdir -p $(IO_BUILD)
	@for bench in $(IO_BENCHES); do \
	  echo "test-io: Verilator, $$bench"; \
	  $(VERILATOR) $(IO_VERILATOR_FLAGS) -f tests/unit/prx_io_$$bench.f --top-module prx_io_$${bench}_tb \
	    -Mdir $(IO_BUILD)/$$bench -o sim > $(IO_BUILD)/$$bench.log 2>&1 || { cat $(IO_BUILD)/$$bench.log; exit 1; }; \
	  $(IO_BUILD)/$$bench/sim +verilator+seed+1 | tee $(IO_BUILD)/$$bench.out; \
	  grep -q '^PASS' $(IO_BUILD)/$$bench.out || exit 1; \
	done
	@for lanes in $(IO_STORE_LANES); do \
	  echo "test-io: Verilator, store at LANES $$lanes"; \
	  $(VERILATOR) $(IO_VERILATOR_FLAGS) -f tests/unit/prx_io_store.f --top-module prx_io_store_tb -GLANES=$$lanes \
	    -Mdir $(IO_BUILD)/store_$$lanes -o sim > $(IO_BUILD)/store_$$lanes.log 2>&1 || { cat $(IO_BUILD)/store_$$lanes.log; exit 1; }; \
	  $(IO_BUILD)/store_$$lanes/sim +verilator+seed+1 | tee $(IO_BUILD)/store_$$lanes.out; \
	  grep -q '^PASS' $(IO_BUILD)/store_$$lanes.out || exit 1; \
	done

# Every bench must fail once on a corrupted expectation
test-io-inject:
	@test -n "$(PDK_ROOT)" || { echo "FAIL test-io: PDK_ROOT is not set"; exit 1; }
	@mkdir -p $(IO_BUILD)
	@for bench in $(IO_BENCHES) store; do \
	  echo "test-io: $$bench must fail with +inject"; \
	  if $(SIM) $(SIM_FLAGS) -f tests/unit/prx_io_$$bench.f --top prx_io_$${bench}_tb --seed 1 +inject > $(IO_BUILD)/$$bench.inject 2>&1; then \
	    echo "FAIL test-io: $$bench passed a corrupted expectation"; exit 1; \
	  fi; \
	  grep -q '^FAIL' $(IO_BUILD)/$$bench.inject || { echo "FAIL test-io: $$bench did not report the fault"; exit 1; }; \
	done
	@echo "PASS test-io-inject"
