# Placement repair

source flow/open.tcl

# Repair slew, load and fanout, then setup
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

report_worst_slack -max
report_tns

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
