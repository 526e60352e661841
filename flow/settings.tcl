# Layout settings by stage

# Floorplan
set core_utilization 0.62
set core_aspect 1.5

# Macros
set macro_halo 2.0
set channel_width 15.0
set widest_channel 30.0
set west_strip 40.0
set pair_gap 4.0

# Power
set mesh_layers {M8 M9}

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set reserved_layer M7
set reserved_tracks 14
set reserved_period 42

# Scan
set scan_chains 16
set pclk_chains {15}
