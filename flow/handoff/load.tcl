# Routed top at one corner

set corner $::env(HANDOFF_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
puts "handoff: $corner corner from $::env(HANDOFF_DB)"

# Load the libraries of this corner alone
# With several corners loaded, the fast model would get the slow
# clock-to-output and hide hold misses from the chip.
read_liberty $platform/lib/sg13g2_stdcell_$suffix.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $sram_lib/${macro}_$sram_suffix.lib
}
read_liberty $::env(HANDOFF_LANE_VIEWS)/prx_fft_lane_$corner.lib

# Load the layout
read_db $::env(HANDOFF_DB)

# Read the parasitics that it was signed off on, with the file's divider
# Sign-off writes '|' because the flat layout has '/' inside its names.
# The router's reader takes the file's divider itself.
set channel [open $::env(HANDOFF_SPEF)]
set head [read $channel 4096]
close $channel
if {![regexp -line {^\*DIVIDER\s+(\S)} $head -> divider]} {
  error "handoff: no divider in $::env(HANDOFF_SPEF)"
}
if {[llength [info commands sta::set_path_divider]]} {
  sta::set_path_divider $divider
  read_spef $::env(HANDOFF_SPEF)
  sta::set_path_divider /
} else {
  read_spef $::env(HANDOFF_SPEF)
}
puts "handoff: parasitics from $::env(HANDOFF_SPEF)"

# Check that every net with a load carries parasitics
# The reader keeps estimates on nets that the file lacks, so a file of
# another layout would otherwise pass unnoticed. Unread macro outputs
# have no net to annotate.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach line [split $annotation "\n"] {
  if {![regexp {^ +(\S+)$} $line -> name]} {
    continue
  }
  set pins [get_pins -quiet $name]
  if {[llength $pins]} {
    set nets [get_nets -quiet -of_objects $pins]
  } else {
    set nets [get_nets -quiet $name]
  }
  if {[llength $nets] && [llength [get_pins -quiet -of_objects $nets]] + [llength [get_ports -quiet -of_objects $nets]] > 1} {
    puts "handoff: no parasitics on the net of $name"
    incr unannotated
  }
}
if {$unannotated} {
  error "handoff: $unannotated driven nets have no parasitics in $::env(HANDOFF_SPEF)"
}
puts "handoff: every driven net is annotated"
