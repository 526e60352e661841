# Layout tool settings beyond OpenROAD's

# Bound the clock tree's skew
# The tree builder otherwise spends skew on data paths as it sees fit.
set clock_tree_options [list -max_skew $clock_skew]
