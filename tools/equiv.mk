# Equivalence of the routed lane with its RTL

# The checker refuses inputs reached through a link or lying in its own
# working folder, so it runs in the real folder with its inputs one below.
EQUIV_LANE_DIR ?= $(BUILD)/equiv/prx_fft_lane

# The lane's paths are set by the flow's make files, read after this one.
.SECONDEXPANSION:
.PHONY: equiv-lane
equiv-lane: $$(LANE_RESULTS)/6_final.v $$(SYNTH_DIR)/prx_fft_lane/synth.v
	rm -rf $(EQUIV_LANE_DIR)
	mkdir -p $(EQUIV_LANE_DIR)/in
	$(SYNTH) ref --top prx_fft_lane --lib $(STDCELL_SLOW_LIB) --remove-port scan_out \
	  --findings $(EQUIV_LANE_DIR)/in/findings.txt -o $(EQUIV_LANE_DIR)/in/ref.v $(LANE_SOURCES)
	tclsh flow/common/drop_ports.tcl $(LANE_RESULTS)/6_final.v $(EQUIV_LANE_DIR)/in/lane.v scan_out
	cp -r $(SYNTH_DIR)/prx_fft_lane/stages $(EQUIV_LANE_DIR)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/lane.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'prx_fft_lane'" \
	  "verilog_design2_top: 'prx_fft_lane'" \
	  "liberty_files: ['$(STDCELL_SLOW_LIB)']" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['core_clk']" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "budget_wall_s: 1800" \
	  "threads: 4" \
	  "report_json: report.json" \
	  > $(EQUIV_LANE_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_LANE_DIR))" && $(EQUIV) --config job.yaml

# Equivalence of the routed top with its RTL
# The top's job is the ECO's with the base sources and netlist: two clocks,
# the lanes compared at their pins, both resets named.
.PHONY: equiv-top
equiv-top:
	$(MAKE) --no-print-directory eco-equiv EQUIV_ECO_DIR=$(BUILD)/equiv/paroquet_rx \
	  ECO_EQUIV_NETLIST=$(TOP_RESULTS)/6_final.v ECO_EQUIV_SOURCES="$(TOP_SOURCES)" ECO_SYNTH_DIR=$(SYNTH_DIR)
