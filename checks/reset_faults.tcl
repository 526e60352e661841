# Faulty RTL copy for the reset check

# Read the arguments
lassign $argv source output
if {[llength $argv] != 2 || ![file isdirectory $source]} {
  puts "usage: tclsh reset_faults.tcl RTL_FOLDER OUTPUT_FOLDER"
  exit 1
}

# Copy the RTL
file delete -force $output
file mkdir $output
foreach file [glob -directory $source *.sv] {
  file copy $file $output
}

# Drop the reset of the result stream's frame markers
# The flops then hold their unknown start value until the first beat, so
# res_tlast and res_tuser stay unknown after reset.
set file $output/res_stream.sv
set channel [open $file]
set text [read $channel]
close $channel
set old "    if (rst) begin\n      out_entry\[65:64\] <= '0;\n"
set new "    if (rst) begin\n      out_entry\[65:64\] <= out_entry\[65:64\];\n"
set first [string first $old $text]
if {$first < 0 || [string first $old $text [expr {$first + 1}]] >= 0} {
  puts "faults: cannot find the frame markers' reset once in $file"
  exit 1
}
set channel [open $file w]
puts -nonewline $channel [string map [list $old $new] $text]
close $channel
puts "faults: res_stream.sv keeps its frame markers through reset, in $output"
