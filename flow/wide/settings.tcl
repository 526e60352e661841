# Settings of the wide outline

# Floorplan
set core_aspect 1.5
set frozen_core_rows 902
set die_margins {3.24 2.16}

# Macros
set macro_halo 2.0
set channel_width 15.0
set widest_channel 30.0
set west_strip 40.0
set pair_gap 4.0

# Placement
set placement_density 0.6

set placement_regions {}

# Power
set mesh_pitch 21.6
set mesh_offset 5.0

# Routing
set reserved_tracks 14
set reserved_period 42
set routing_adjustment 0.25

# Repair
# With recovery, the clock-tree and global-route repairs give SLVT back where
# the slack allows after their SLVT pass. Scan flops keep the size that the
# scan swap gave them.
set slvt_recovery 0
set barred_flops {SDF*}

# Pin edges, as the floorplan check holds them
set pin_edges {
  pix_* west apb_* west irq west pclk west presetn west
  res_* east clk south rst_n south scan_* south
}

# Scan
set scan_enable_fanout 32

# Spare cells
# The plan derives the pitch and each region's reach, the farthest a cell
# may lie from a group's centre in um (Manhattan). A region without a reach
# of its own takes the one of other.
set spare_pitch {40.0 35.1}
set spare_region_span {10 90}
set spare_grid_centred 0
set spare_edge_sites {}
set spare_fill_margin {}
set spare_reach {
  registers 25
  control   25
  stream    35
  other     50
}

# Clock tree
set clock_leaf_fanout 24
set clock_leaf_span 40
set clock_skew 25
set sram_clock_lead 145
set hold_margin 5
set sram_group_gap 40
