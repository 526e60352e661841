# Detailed route

set clock_tree_built 1
set timing_corners {SS FF}
source flow/open.tcl

# Route from the global guides
detailed_route -output_drc $::env(FLOW_REPORTS)/route_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1] \
  -save_guide_updates -verbose 1

# Check antennas on the wires
set antenna_violations [check_antennas -report_file $::env(FLOW_REPORTS)/antenna.rpt]
puts "Antenna violations: $antenna_violations"

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
