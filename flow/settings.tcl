# Layout settings by stage

# Cells barred from synthesis and repair
# FAx1's inner V1 cuts draw router vias within the kit's corner spacing
# (V1.S.2), which the LEF does not state.
set barred_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* FAx1*}

# Floorplan
set core_utilization 0.62
set core_aspect 1.5
set frozen_core_rows 902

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
set chain_end_barred {spare_*_flop* u_regs.irq*}

# Spare cells
# Each group holds two scan flops of its region's clock, the gates of a
# small fix and its own ties. The plan derives the pitch and the regions.
set spare_flop SDFHx1_ASAP7_75t_L
set spare_flops 2
set spare_flop_reach 10.0
set spare_gates {INVx2_ASAP7_75t_L INVx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L
                 NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_L OR2x2_ASAP7_75t_L
                 AO21x1_ASAP7_75t_L OA21x2_ASAP7_75t_L AO22x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L
                 BUFx4_ASAP7_75t_L}
set spare_ties {TIELOx1_ASAP7_75t_L TIEHIx1_ASAP7_75t_L}
set spare_pitch {40.0 35.1}
set spare_regions {
  registers {u_regs.*}
  control   {u_control.*}
  stream    {u_stream.*}
  ingest    {u_ingest.*}
  solver    {u_solver.*}
}

# Farthest a cell may lie from a group's centre, in um (Manhattan)
# A region without a reach of its own takes the one of other. The plan
# derives each from the slack of its region at 667 ps.
set spare_reach {
  registers 25
  control   25
  stream    35
  other     50
}

# Clock tree
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_leaf_fanout 24
set clock_leaf_span 40
set clock_skew 25
set sram_clock_lead 145
set hold_margin 5
set sram_gate_cell ICGx5_ASAP7_75t_L
set sram_trunk_buffer BUFx24_ASAP7_75t_L
set sram_group_buffer BUFx12f_ASAP7_75t_L
set sram_group_gap 40
set register_delay_buffer BUFx6f_ASAP7_75t_L
set register_delay_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L}

# Routing
set routing_adjustment 0.25
