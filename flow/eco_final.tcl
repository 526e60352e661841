# Write the final design of a metal-only change

set clock_tree_built 1
source flow/open.tcl

# Check the placement and the wiring
check_placement -verbose
set drc_count [llength [drt::check_drc -output_file $::env(FLOW_REPORTS)/eco_final_drc.rpt]]
puts "DRC markers: $drc_count"
if {$drc_count > 0} {
  error "the changed layout has $drc_count DRC markers"
}
report_design_area

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
write_verilog -remove_cells {TAPCELL* DECAP* FILLER*} $::env(FLOW_OUT).v
