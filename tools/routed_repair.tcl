# Repair on the routed top

# Repair setup, hold and limits on extracted wires
# The global route's estimate read the top's setup 0.6 to 0.7 ns better than
# extraction after routing, so repair once more where the wires are known.
repair_routed_timing -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -setup_margin 0.05 -hold_margin 0.05
