# Layout settings by stage

# Cells barred from synthesis and repair
# FAx1's inner V1 cuts draw router vias within the kit's corner spacing
# (V1.S.2), which the LEF does not state. Each outline adds the scan flops
# that its repairs may not size.
set barred_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFL* FAx1*}

# Floorplan
set core_utilization 0.62

# Power
set mesh_layers {M8 M9}

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set reserved_layer M7

# Scan
set scan_chains 16
set pclk_chains {15}
set chain_end_barred {spare_*_flop* u_regs.irq*}

# Spare cells
# Each group holds two scan flops of its region's clock, the gates of a
# small fix and its own ties.
set spare_flop SDFHx1_ASAP7_75t_L
set spare_flops 2
set spare_flop_reach 10.0
set spare_gates {INVx2_ASAP7_75t_L INVx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L
                 NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_L OR2x2_ASAP7_75t_L
                 AO21x1_ASAP7_75t_L OA21x2_ASAP7_75t_L AO22x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L
                 BUFx4_ASAP7_75t_L}
set spare_ties {TIELOx1_ASAP7_75t_L TIEHIx1_ASAP7_75t_L}
set spare_regions {
  registers {u_regs.*}
  control   {u_control.*}
  stream    {u_stream.*}
  ingest    {u_ingest.*}
  solver    {u_solver.*}
}

# Clock tree
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set sram_gate_cell ICGx5_ASAP7_75t_L
set sram_trunk_buffer BUFx24_ASAP7_75t_L
set sram_group_buffer BUFx12f_ASAP7_75t_L
set register_delay_buffer BUFx6f_ASAP7_75t_L
set register_delay_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L}

# Take the outline's own settings
# FLOW_OUTLINE names a folder of flow/ that holds them, with the outline's
# macro and pin placement.
if {![info exists ::env(FLOW_OUTLINE)] || ![file readable flow/$::env(FLOW_OUTLINE)/settings.tcl]} {
  error "FLOW_OUTLINE names no outline with settings under flow/"
}
set outline $::env(FLOW_OUTLINE)
source flow/$outline/settings.tcl
lappend barred_cells {*}$barred_flops
