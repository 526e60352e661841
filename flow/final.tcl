# Fill and write the final design

set clock_tree_built 1
source flow/open.tcl

# Fill the rows, decaps first
# Each gap takes fillers of the threshold voltage of its neighbours.
set fillers {}
foreach vt {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# Check the wiring
set drc_count [llength [drt::check_drc -output_file $::env(FLOW_REPORTS)/final_drc.rpt]]
report_design_area
report_slvt_share

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
write_verilog -remove_cells {TAPCELL* DECAP* FILLER*} $::env(FLOW_OUT).v
