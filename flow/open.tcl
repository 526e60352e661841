# Libraries, constraints and the previous stage

set platform $::env(PLATFORM_DIR)
set_thread_count $::env(FLOW_THREADS)
source flow/settings.tcl

# Take the layout tool's own settings
set clock_tree_options {}
if {[info exists ::env(FLOW_HOOKS)]} {
  source $::env(FLOW_HOOKS)
}

# Read the technology, cells and SRAM
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x256.lef

# Read the corners, LVT and SLVT
# Stages up to placement time the slow corner alone. Later stages set
# timing_corners to {SS FF} first, so that hold is repaired where it binds.
if {![info exists timing_corners]} {
  set timing_corners {SS}
}
set corner_option {}
if {[llength $timing_corners] > 1} {
  define_corners {*}$timing_corners
}
foreach corner $timing_corners {
  if {[llength $timing_corners] > 1} {
    set corner_option [list -corner $corner]
  }
  foreach vt {L SL} {
    foreach library [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
                       OA_${vt}VT_${corner}_nldm_211120.lib.gz SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
                       SEQ_${vt}VT_${corner}_nldm_220123.lib] {
      read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_$library
    }
  }
  read_liberty {*}$corner_option $platform/lib/NLDM/fakeram7_256x256.lib
}

# Open the previous stage
switch [file extension $::env(FLOW_IN)] {
  .odb { read_db $::env(FLOW_IN) }
  .def { read_def $::env(FLOW_IN) }
  default {
    read_verilog $::env(FLOW_IN)
    link_design tateyama_emu
  }
}

# Read the constraints
# After the clock tree, stages set clock_tree_built first, so that the port
# budgets count from the built clock's mean arrival.
source $platform/setRC.tcl
if {[info exists clock_tree_built] && $clock_tree_built} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
read_sdc constraints/func.sdc
if {[info exists clock_tree_built] && $clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Bar the cells that settings.tcl lists
set_dont_use $barred_cells

# Hold SLVT back until the last repair step
# The specification allows SLVT on at most a quarter of the cells, so only
# the final setup repair may swap to it, on the paths that still fail.
set slvt_cells {*_ASAP7_75t_SL}
set_dont_use $slvt_cells

# Keep signals on M7 and below
# A netlist has no tracks yet, so the floorplan sets the layers itself.
if {[file extension $::env(FLOW_IN)] in {.odb .def}} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Report the SLVT share of the core cells
proc report_slvt_share {} {
  set slvt 0
  set counted 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} { continue }
    incr counted
    if {[string match *_SL [$master getName]]} { incr slvt }
  }
  puts [format "SLVT share %.1f%% (%d of %d core cells)" [expr {100.0 * $slvt / $counted}] $slvt $counted]
}
