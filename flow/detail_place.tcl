# Detailed placement

source flow/open.tcl

detailed_placement

# Repair what legalization moved
# SLVT stays barred here, so the share set by the repair stage holds.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
report_slvt_share

# Report the placed design at the slow corner
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $::env(FLOW_REPORTS)/placed_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $::env(FLOW_REPORTS)/placed_electrical.rpt

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def

# Estimate congestion by a trial global route, which is not saved
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -allow_congestion -verbose -congestion_report_file $::env(FLOW_REPORTS)/placed_congestion.rpt
