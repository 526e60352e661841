# Global route

set clock_tree_built 1
set timing_corners {SS FF}
source flow/open.tcl
unset_case_analysis [get_ports scan_en]

# Route on the grid, failing on overflow
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $::env(FLOW_REPORTS)/congestion.rpt -verbose

# Repair on the routed wires
estimate_parasitics -global_routing
repair_design
repair_timing -setup -repair_tns 100
unset_dont_use $slvt_cells
set_dont_use $barred_cells
repair_timing -setup -repair_tns 100 -sequence vt_swap
set_dont_use $slvt_cells

# Give SLVT back where the slack allows, if the outline asks for it
if {$slvt_recovery} {
  repair_timing -recover_power 100
}
if {![info exists hold_repair_options]} { set hold_repair_options {} }
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options

# Route the repaired nets again
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(FLOW_REPORTS)/congestion_repaired.rpt

# Repair antennas on the routes
repair_antennas
check_placement -verbose
report_slvt_share

# Report the routed estimate
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
  > $::env(FLOW_REPORTS)/global_route_setup.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
  > $::env(FLOW_REPORTS)/global_route_hold.rpt

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
