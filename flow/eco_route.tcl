# Route the touched nets of a metal-only change

source flow/open.tcl

# Route the regular nets alone
# Every other net is special wiring here, so the router keeps its shapes and
# routes around them.
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -allow_congestion -congestion_report_file $::env(FLOW_REPORTS)/eco_congestion.rpt -verbose
detailed_route -output_drc $::env(FLOW_REPORTS)/eco_route_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1] \
  -verbose 1

set antenna_violations [check_antennas -report_file $::env(FLOW_REPORTS)/eco_antenna.rpt]
puts "Antenna violations: $antenna_violations"
set drc_count [llength [drt::check_drc -output_file $::env(FLOW_REPORTS)/eco_route_check.rpt]]
puts "DRC markers: $drc_count"

# Stop on any marker, since the change can't be mended by hand later
if {$drc_count > 0 || $antenna_violations > 0} {
  error "the touched nets route with $drc_count DRC markers and $antenna_violations antenna violations"
}

write_def $::env(FLOW_OUT).def
