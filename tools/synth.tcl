# Synthesis at the slow corner

set top $::env(SYNTH_TOP)
set output_dir $::env(SYNTH_OUTPUT)
file mkdir $output_dir
set_thread_count $::env(SYNTH_THREADS)
puts "synth: $top into $output_dir"

# Read the libraries, standard cells first
foreach liberty $::env(SYNTH_LIBERTY) {
  read_liberty $liberty
}
read_lef -tech $::env(SYNTH_TECH_LEF)
foreach lef $::env(SYNTH_LEF) {
  read_lef $lef
}

# Keep scan flops, dual-output flops, latches and tri-states out of the logic
# Scan flops are swapped in after the floorplan, one for one with the Q-only
# flops, so synthesis maps every register to sg13g2_dfrbpq.
set_dont_use {
  sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_dfrbp_*
  sg13g2_dlh* sg13g2_dll* sg13g2_dlygate*
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp
}

# Keep registers by name and polarity
# The layout's checks compare registers one for one with the RTL, so none is
# merged, inverted or dropped for being constant.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Keep the named modules as levels of hierarchy
if {[llength $::env(SYNTH_KEEP)]} {
  set_keep_hierarchy -ports {*}$::env(SYNTH_KEEP)
}

# Name the resets
if {[llength $::env(SYNTH_RESETS)]} {
  set_reset_inputs $::env(SYNTH_RESETS)
}

# Read the design
set rtl_options [list -top $top]
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_SOURCES)
link_design $top

# Constrain
read_sdc -read_dir [file dirname $::env(SIGNOFF_SDC)] $::env(SYNTH_SDC)

# Keep every instantiated clock gate, enabled or not
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
puts "synth: [llength $gates] clock gates kept"
if {[llength $gates]} {
  set_dont_touch $gates
}

# Build
synthesize -effort medium -stages $output_dir/stages

# Write the netlist and reports
write_netlist $output_dir/synth.v
report_cell_usage > $output_dir/cells.rpt
report_design_area > $output_dir/area.rpt
report_checks -path_count 20 > $output_dir/timing.rpt
report_wns > $output_dir/wns.rpt
report_tns >> $output_dir/wns.rpt
report_results > $output_dir/results.rpt
write_register_record $output_dir/registers.tsv
puts "synth: done"
