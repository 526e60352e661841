# Hold slack of the routed ends, as the flow times them

set clock_tree_built 1
set timing_corners {SS FF}
source flow/open.tcl
unset_case_analysis [get_ports scan_en]

# Extract the routed wires as the eco stage does
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(CHECK_DIR)/hold_ends.spef
foreach corner $timing_corners {
  read_spef -corner $corner $::env(CHECK_DIR)/hold_ends.spef
}

# List every end under 20 ps, the lower of both corners
report_checks -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 20 -format end \
  > $::env(CHECK_DIR)/hold_ends.rpt
puts "hold ends in $::env(CHECK_DIR)/hold_ends.rpt"
