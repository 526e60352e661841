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

# Clock tree
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_leaf_fanout 24
set clock_leaf_span 40
set clock_skew 25
set sram_clock_lead 155
set hold_margin 5
set sram_gate_cell ICGx5_ASAP7_75t_L
set sram_trunk_buffer BUFx24_ASAP7_75t_L
set sram_group_buffer BUFx12f_ASAP7_75t_L
set sram_group_gap 40
set register_delay_buffer BUFx6f_ASAP7_75t_L

# Routing
set routing_adjustment 0.25
