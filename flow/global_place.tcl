# Global placement

source flow/open.tcl

# Spread the cells for timing and routes
# The cells fill about a third of the free rows, so a target density of 0.6
# keeps each unit together near its pins and SRAM channels.
# Leave scan_en to the stitching, which builds its tree by location
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -routability_driven -density 0.6
unset_dont_touch [get_nets scan_en]

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
