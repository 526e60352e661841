# Routed timing ECO

set clock_tree_built 1
set timing_corners {SS FF}
source flow/open.tcl
unset_case_analysis [get_ports scan_en]

# Extract the routed wires
# The extraction reaches the timer through a SPEF, for both corners.
proc extract_routed {} {
  global platform timing_corners
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(FLOW_OUT).spef
  foreach corner $timing_corners {
    read_spef -corner $corner $::env(FLOW_OUT).spef
  }
}

define_process_corner -ext_model_index 0 X
extract_routed
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair what the extracted wires miss
# Setup is repaired where it fails, hold wherever it is short of the margin,
# since the margin only has to cover the sign-off's timing once the routed
# wires are known. Only cells on those paths change. Their nets lose their
# wires, and the router takes them up again from new guides.
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
puts [format "Routed slack: setup %.1f ps, hold %.1f ps, hold margin %.1f ps" $setup_slack $hold_slack $hold_margin]
if {$setup_slack < 0 || $hold_slack < $hold_margin} {
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  global_route -start_incremental
  repair_timing -setup -repair_tns 100
  unset_dont_use $slvt_cells
  set_dont_use $barred_cells
  repair_timing -setup -repair_tns 100 -sequence vt_swap
  set_dont_use $slvt_cells
  if {![info exists hold_repair_options]} { set hold_repair_options {} }
  repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
  detailed_placement
  set touched 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr touched
      }
    }
  }
  puts "ECO: rerouting $touched nets"
  global_route -end_incremental
  detailed_route -output_drc $::env(FLOW_REPORTS)/eco_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1] \
    -verbose 1
  extract_routed
} else {
  puts "ECO: nothing to repair"
}

# Report the routed design
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
  > $::env(FLOW_REPORTS)/routed_setup.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
  > $::env(FLOW_REPORTS)/routed_hold.rpt

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
