# Equivalence of the ECO netlist with the patched RTL

# The job runs like the lane's, in the real folder with its inputs one
# below. Two clocks are compared, so the control rule is off and crossings
# are left to the sign-off check. The demapper picks one of three a-priori
# buffers by two bits, which the reference reads as x at the fourth value,
# so an x of the reference may take any value. Both resets are named, so
# that the reference's registers are compared from their reset state.
# The reset is held for four ticks of each clock (settle_on: each_clock),
# as the specification asks of the chip (Interface, Resets): the clock
# script copies clock gates under each trunk node (flow/top/cts.tcl), and
# the copies' latches agree only once a clock has ticked. Without those
# ticks the search found no relation within its hour (exit 2); what happens
# during the reset is then not compared, and the pass line says so.
EQUIV_ECO_DIR ?= $(ECO_DIR)/equiv
ECO_EQUIV_NETLIST ?= $(ECO_RESULTS)/eco.v
ECO_EQUIV_SOURCES ?= $(ECO_SOURCES)
ECO_EQUIV_BOXES ?= prx_fft_lane
ECO_EQUIV_LIBS ?= $(STDCELL_SLOW_LIB) $(MACRO_SLOW_LIBS)
ECO_EQUIV_COMMA := ,
ECO_EQUIV_LIB_LIST = $(subst ' ','$(ECO_EQUIV_COMMA) ',$(strip $(patsubst %,'%',$(abspath $(ECO_EQUIV_LIBS)))))

.PHONY: eco-equiv
eco-equiv:
	rm -rf $(EQUIV_ECO_DIR)
	mkdir -p $(EQUIV_ECO_DIR)/in
	$(SYNTH) ref --top paroquet_rx $(addprefix --lib ,$(ECO_EQUIV_LIBS)) $(addprefix --blackbox ,$(ECO_EQUIV_BOXES)) \
	  --remove-port scan_out --findings $(EQUIV_ECO_DIR)/in/findings.txt -o $(EQUIV_ECO_DIR)/in/ref.v \
	  $(ECO_EQUIV_SOURCES)
	tclsh flow/common/drop_ports.tcl $(ECO_EQUIV_NETLIST) $(EQUIV_ECO_DIR)/in/eco.v scan_out
	cp -r $(ECO_SYNTH_DIR)/paroquet_rx/stages $(EQUIV_ECO_DIR)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/eco.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'paroquet_rx'" \
	  "verilog_design2_top: 'paroquet_rx'" \
	  "liberty_files: [$(ECO_EQUIV_LIB_LIST)]" \
	  "mode: replace" \
	  "golden_x: dont_care" \
	  "coarse_cells: true" \
	  "clock: ['core_clk', 'fabric_clk']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "reset: {core_rst_n: 0, fabric_rst_n: 0}" \
	  "reset_cycles: 4" \
	  "settle_on: each_clock" \
	  "hints: ['in/stages']" \
	  "budget_wall_s: 3600" \
	  "threads: 4" \
	  "report_json: report.json" \
	  > $(EQUIV_ECO_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_ECO_DIR))" && $(EQUIV) --config job.yaml
