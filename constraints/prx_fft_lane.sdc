# FFT lane constraints

# Pick the mode
# The flow runs with no mode set. It then keeps the functional clock and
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

# Core clock
if {$mode eq "shift"} {
  set core_period 40.0
} else {
  set core_period 7.692
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.23 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Derate for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Hold scan enable per mode
# Case analysis fixes the scan multiplexers and the clock gates' test pins.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en] ;# functional data into every flop
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en] ;# chains shift
}

# Port groups
set sample_inputs [get_ports {lane_enable sample_valid sample_first sample_i[*] sample_q[*] phase_start[*] phase_step[*]}]
set bin_outputs [get_ports {bin_valid bin_tone[*] bin_i[*] bin_q[*]}]

# Drive and load the ports
# LANE_NO_DRIVERS drops the drivers when the flow writes the timing views,
# because write_timing_model would count the driver into every arc.
if {![info exists ::env(LANE_NO_DRIVERS)] || !$::env(LANE_NO_DRIVERS)} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# Budget the ports against the mean clock arrival
# The sample band registers sit next to the lane and take 30% of the period.
# The bins travel to the demapper at the east end of the die and take 65%.
# The synchronized reset and the scan ports come from the west edge and take half.
source $budget_procs
set core_outside [at_mean_arrival core_clk]
set sample_budget [expr {0.30 * $core_period}]
set bin_budget [expr {0.65 * $core_period}]
set far_budget [expr {0.50 * $core_period}]

set_input_delay {*}$core_outside -max $sample_budget $sample_inputs
set_input_delay {*}$core_outside -min 0.0 $sample_inputs
set_input_delay {*}$core_outside -max $far_budget [get_ports {core_rst_n scan_in[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {core_rst_n scan_in[*]}]
set_output_delay {*}$core_outside -max $bin_budget $bin_outputs
set_output_delay {*}$core_outside -min 0.0 $bin_outputs
set_output_delay {*}$core_outside -max $far_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]

# Budget scan enable in the flow
if {$mode eq "flow"} {
  set_input_delay {*}$core_outside -max $far_budget [get_ports scan_en]
  set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]
}
