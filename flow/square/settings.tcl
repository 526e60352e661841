# Settings of the square outline

# Floorplan
# The die is the widest square under the area limit: 1,108 rows and 5,500
# sites make a core of 297.00 x 299.16 um and a die of 303.48 um a side.
set core_aspect 1.0
set frozen_core_rows 1108
set frozen_core_sites 5500
set die_margins {3.24 2.16}

# Macros
set macro_halo 2.0
set channel_width 14.0
set pair_gap 4.0
set north_strip 24.0
set sram_arrangement rows

# Placement
set placement_density 0.7

# The result packer stays over the south row's free east end, by its pins
set placement_regions {
  packer {u_stream.*} south_row_east
}

# Power
set mesh_pitch 21.6
set mesh_offset 5.0

# Routing
set reserved_tracks 14
set reserved_period 42
set routing_adjustment 0.25

# Repair
# With recovery, the clock-tree and global-route repairs give SLVT back where
# the slack allows after their SLVT pass.
set slvt_recovery 1

# Repair may size the rising-edge scan flops, since the warp's launch
# registers stay at x1 otherwise (75 ps from clock to output at SS).
set barred_flops {SDFL*}

# Pin edges, as the floorplan check holds them
# The pclk chain's scan pins stand by the register bank. With columns on
# the west edge, clk and rst_n move to the south edge below the lanes.
set pin_edges {
  pix_* north apb_* north irq north pclk north presetn north
  scan_in[15] north scan_out[15] north
  res_* south clk west rst_n west scan_* south
}
if {$sram_arrangement eq "columns"} {
  dict set pin_edges clk south
  dict set pin_edges rst_n south
}

# Scan
# The scan_en tree takes clusters of 24, since placement repair merged
# clusters of 32 to 65 loads on one square layout, over the 64 allowed.
set scan_enable_fanout 24

# Spare cells
set spare_pitch {40.0 35.1}
set spare_region_span {2 98}
set spare_grid_centred 1
set spare_edge_sites {north south}
set spare_fill_margin 5
set spare_reach {
  registers 25
  control   25
  stream    30
  other     50
}

# Clock tree
set clock_leaf_fanout 24
set clock_leaf_span 40
set clock_skew 25
set sram_clock_lead 145
set hold_margin 5
set sram_group_gap 40
