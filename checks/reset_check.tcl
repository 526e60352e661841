# Four-state reset check of the RTL

set here [file dirname [file normalize [info script]]]
source $here/simulate.tcl

# Read the settings
set name "RESET CHECK"
set work [check_setting $name CHECK_DIR]
set sources [check_setting $name CHECK_RTL]
set models [check_setting $name CHECK_MODELS]
set command [check_setting $name CHECK_SIMULATE]
set file_list [check_setting $name CHECK_FILE_LIST]
set limit [expr {[info exists ::env(CHECK_TIMEOUT)] ? $::env(CHECK_TIMEOUT) : 900}]
set start [clock milliseconds]

# Check the inputs
set files [concat $sources $models [list $here/reset_check_tb.sv]]
check_inputs $name $files
file mkdir $work
puts "reset: [llength $sources] RTL files from [lsort -unique [lmap file $sources { file dirname $file }]]"

# Simulate from the unknown start
set channel [open $file_list w]
puts $channel [join $files \n]
close $channel
puts "reset: simulating, at most $limit s"
lassign [check_simulate $command $work/simulation.log "reset:" $limit] status lines
puts [format "reset: simulation ended with status %d (%.1f s)" $status [expr {([clock milliseconds] - $start) / 1000.0}]]

# Judge the outputs
set failures {}
set passes 0
foreach line $lines {
  if {[regexp {^reset: ([a-z_]+) FAIL} $line -> output]} { lappend failures $output }
  if {[regexp {^reset: ([a-z_]+) PASS$} $line]} { incr passes }
}
if {$status == 124} { puts "reset: the simulation timed out after $limit s" }
if {$status != 0 || [lindex $lines end] ni {"reset: SIMULATION PASS" "reset: SIMULATION FAIL"}} {
  puts "reset: the simulation did not finish, see $work/simulation.log"
  puts "$name FAIL"
  exit 1
}
if {[llength $failures]} { puts "reset: unknown after reset: [join $failures {, }]" }
if {[llength $failures] == 0 && $passes == 8 && [lindex $lines end] eq "reset: SIMULATION PASS"} {
  puts "$name PASS"
  exit 0
}
puts "$name FAIL"
exit 1
