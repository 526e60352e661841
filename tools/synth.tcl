# Synthesis at the slow corner

set out $::env(SYNTH_OUT)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set lef_dir $::env(PLATFORM_DIR)/lef
set_thread_count $::env(SYNTH_THREADS)

# Read LVT at SS, then the SRAM
# LVT is unrestricted and RVT is slower at the same area, so synthesis maps
# to LVT alone and placement repair spends the SLVT share. The SRAM's
# Liberty is in ns and pF, so it comes last and the first cell library sets
# the units (ps and fF). FAx1 is barred because the router sets vias beside
# its inner V1 cuts closer than the kit's corner rule V1.S.2 allows.
foreach vt {L} {
  read_liberty -dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* FAx1*} [list \
    $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib]
}
read_liberty $lib_dir/fakeram7_256x256.lib

# Read wires and cell sizes
read_lef [list $lef_dir/asap7_tech_1x_201209.lef \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/fakeram7_256x256.lef]

# Keep every register of the RTL
# The RTL check pairs registers by name, so constant and equal registers stay
# and each stores the value the RTL names, never its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL
foreach parameter $::env(SYNTH_PARAMETERS) {
  read_rtl -parameter $parameter
}
read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_RTL)

# Group the cells by unit
# Optimization still crosses the unit borders, and the flat netlist names
# every cell after its unit, so layout can count cells by unit.
set_keep_hierarchy -all -across -min_size 500
link_design

# Read the functional constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build, keeping the stages for equivalence checking
file delete -force $out/stages
synthesize -stages $out/stages
report_results
report_cell_usage > $out/synth_cells.rpt
report_checks -path_count 5 > $out/synth_timing.rpt
write_netlist -flat -paths $out/synth.v
