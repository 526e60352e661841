# Repair after the clock tree

set clock_tree_built 1
set timing_corners {SS FF}
source flow/open.tcl

# Time the scan shift paths for hold as well
# The functional constraints hold scan_en low, which hides the paths from
# each scan flop to the next. The shift mode's own hold needs them repaired.
unset_case_analysis [get_ports scan_en]

# Repair slew and setup, swapping to SLVT last
estimate_parasitics -placement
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

# Repair hold to the margin
# The layout hooks may keep the repair from padding ends that already meet
# the margin, which the margin's derivation covers (doc/flow.rst).
if {![info exists hold_repair_options]} { set hold_repair_options {} }
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
check_placement -verbose
report_slvt_share

# Report the clocked design
estimate_parasitics -placement
report_design_area
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
  > $::env(FLOW_REPORTS)/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
  > $::env(FLOW_REPORTS)/cts_hold.rpt

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
