# Write the final design of a metal-only change

set clock_tree_built 1
source flow/open.tcl

# Mark again what the base held dont_touch
set held 0
set channel [open $::env(ECO_DONT_TOUCH)]
while {[gets $channel line] >= 0} {
  lassign $line kind name
  set object [expr {$kind eq "cell" ? [[ord::get_db_block] findInst $name] : [[ord::get_db_block] findNet $name]}]
  if {$object eq "NULL"} { error "no $kind $name to hold dont_touch" }
  $object setDoNotTouch 1
  incr held
}
close $channel
puts "Held $held cells and nets dont_touch"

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
