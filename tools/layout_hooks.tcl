# Layout tool settings beyond OpenROAD's

# Bound the clock tree's skew
# The tree builder otherwise spends skew on data paths as it sees fit.
set clock_tree_options [list -max_skew $clock_skew]

# Keep hold repair to the flow's margin, by outline
# The repair otherwise pads ends that already meet the margin, beyond what
# the margin's derivation in doc/flow.rst asks for.
set hold_repair_options [dict get {
  wide   {-hold_missed_only}
  square {-hold_missed_only}
} $outline]
