# Paroquet-RX constraints

# Pick the mode
# The flow runs with no mode set. It then keeps the functional clocks and
# leaves scan_en free, so that repair also sees the shift paths.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}

# Find the port budget procedures
if {[info exists ::env(SIGNOFF_SDC)]} {
  set budget_procs $::env(SIGNOFF_SDC)
} else {
  set signoff_command [lindex [auto_execok signoff] 0]
  catch {set signoff_command [file join [file dirname $signoff_command] [file readlink $signoff_command]]}
  set budget_procs [file join [file dirname [file dirname $signoff_command]] sdc.tcl]
}

# Clocks
# The core tree is expected to reach its registers, the lanes' own trees
# included, about 2.5 ns after the core_clk pin at the slow corner, and never
# later than 3.0 ns.
if {$mode eq "shift"} {
  set core_period 40.0
  set fabric_period 40.0
} else {
  set core_period 7.692
  set fabric_period 20.0
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Derate for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Hold the test controls per mode
# Case analysis fixes the scan multiplexers, the reset synchronizer bypass
# and the clock gates' test pins.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_mode] ;# functional resets and clock gates
  set_case_analysis 0 [get_ports scan_en] ;# functional data into every flop
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_mode] ;# resets from the pin, clock gates open
  set_case_analysis 1 [get_ports scan_en] ;# chains shift
} else {
  # Hold scan_mode at 0 in the flow, because no sign-off mode times the
  # reset bypass from it as data, and repair spent buffers on those paths.
  # scan_en stays free, so that the shift paths still get hold repair.
  set_case_analysis 0 [get_ports scan_mode]
}

# Drive and load the ports
# HANDOFF_NO_DRIVERS drops the drivers when the hand-off timing views are
# written, because write_timing_model would count the driver into every arc.
if {![info exists ::env(HANDOFF_NO_DRIVERS)] || !$::env(HANDOFF_NO_DRIVERS)} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.015 [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tlast m_axis_tvalid}]
set_load 0.040 [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_load 0.015 [get_ports {scan_out[*]}]

source $budget_procs
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# Sample stream from the channelizer
set sample_inputs [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$core_outside -max 3.1 $sample_inputs
set_input_delay {*}$core_outside -min 0.0 $sample_inputs
set_output_delay {*}$core_outside -max 3.1 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0.0 [get_ports s_axis_tready]

# Block stream to the frame processor
set block_outputs [get_ports {m_axis_tdata[*] m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$core_outside -max 3.5 $block_outputs
set_output_delay {*}$core_outside -min 0.0 $block_outputs
set_input_delay {*}$core_outside -max 3.5 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0.0 [get_ports m_axis_tready]

# AHB-Lite slave
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$fabric_outside -max 10.0 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0.0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 10.0 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0.0 $ahb_outputs

# Scan ports
# Chain 31 holds the fabric_clk flops, every other chain core_clk flops.
# The tester takes a quarter of the period on each side.
set fabric_chains {31}
set core_scan_in {}
set core_scan_out {}
set fabric_scan_in {}
set fabric_scan_out {}
for {set chain 0} {$chain < 32} {incr chain} {
  if {$chain in $fabric_chains} {
    lappend fabric_scan_in [get_ports "scan_in\[$chain\]"]
    lappend fabric_scan_out [get_ports "scan_out\[$chain\]"]
  } else {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
  }
}
set_input_delay {*}$core_outside -max [expr {0.25 * $core_period}] $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max [expr {0.25 * $core_period}] $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$fabric_outside -max [expr {0.25 * $fabric_period}] $fabric_scan_in
set_input_delay {*}$fabric_outside -min 0.0 $fabric_scan_in
set_output_delay {*}$fabric_outside -max [expr {0.25 * $fabric_period}] $fabric_scan_out
set_output_delay {*}$fabric_outside -min 0.0 $fabric_scan_out

# Scan enable in the flow
# It spreads across the whole die to every flop. It changes only between
# shifting and capture, with the 40 ns test clock of the shift mode, and
# both sign-off modes hold it by case analysis, so the flow gives its tree
# the whole core period. With half of it (run 08), its 15,000 loads were
# the flow's worst endpoints at -1.14 ns and took repair from the decoder.
if {$mode eq "flow"} {
  set_input_delay {*}$core_outside -max 0.0 [get_ports scan_en]
  set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]
}

# Asynchronous resets
# Both resets are asserted at any time and only enter two-flop reset
# synchronizers, one in each clock domain, or every reset pin directly in
# scan mode, so a bound of one core period keeps the tree short and the hold
# check is meaningless.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {core_rst_n fabric_rst_n}]
# Hold on an asynchronous reset has no launching clock to check against
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]

# Core and fabric crossings
# Configuration and status cross by a request and acknowledge handshake, the
# request through three flops and the acknowledge through two, and each
# holding register is stable from its request's toggle until it is copied, so
# one core period bounds the skew between a word and its request.
# Into the fabric half: the status holding register, the status request and
# the configuration acknowledge
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Into the core half: the configuration holding register, the configuration
# request and the status acknowledge
set_max_delay -ignore_clock_latency $core_period -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# The clocks are asynchronous, so a hold check between them has no fixed edge
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Likewise from the fabric side
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
