# Top rows

# Cut the rows under every macro and its halo
# A row piece shorter than the strap pitch may cross no VDD or no VSS strap,
# so such pieces are removed too.
cut_rows -halo_width_x $::env(TOP_HALO) -halo_width_y $::env(TOP_HALO) \
  -row_min_width $::env(TOP_STRAP_PITCH)
