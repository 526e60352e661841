# Accumulator loop setup slack

proc stop {text} {
  puts "FAIL  accumulator check cannot run: $text"
  exit 1
}

if {![file readable $::env(FLOW_IN)]} { stop "no database $::env(FLOW_IN)" }
set timing_corners {SS}
source flow/open.tcl
set block [ord::get_db_block]
set work $::env(CHECK_DIR)
file mkdir $work

# Read the accumulator shape from the package
set package [open rtl/tateyama_pkg.sv]
set text [read $package]
close $package
if {![regexp {ACCUMULATORS\s*=\s*(\d+)} $text -> accumulators] || ![regexp {ACC_WIDTH\s*=\s*(\d+)} $text -> width]} {
  stop "rtl/tateyama_pkg.sv gives no ACCUMULATORS or ACC_WIDTH"
}
puts "info  $accumulators accumulators of $width bits"

# Swap in other constraints where they are given
set constraints constraints/func.sdc
if {[info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) ne ""} {
  set constraints $::env(CHECK_SDC)
  if {![file readable $constraints]} { stop "no constraints file $constraints" }
  set_mode check
  read_sdc $constraints
}
puts "info  constraints $constraints"

# Load the parasitics of the layout
# A routed database is extracted; before routing the wires are estimated
# from the placement, which is only a preview.
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} { set routed 1; break }
}
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  if {![file readable $::env(CHECK_SPEF)]} { stop "no parasitics file $::env(CHECK_SPEF)" }
  read_spef $::env(CHECK_SPEF)
  set parasitics "read from $::env(CHECK_SPEF)"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $work/accumulator.spef
  read_spef $work/accumulator.spef
  set parasitics "extracted from the routed wires"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from the placement, no routed wires"
}
puts "info  parasitics $parasitics"

# Propagate the clocks once a tree is built
# Before the clock tree the port drives every register, and its wire delay
# would swamp the slack, so the clocks stay ideal.
set clock_net [[$block findBTerm clk] getNet]
if {[llength [$clock_net getITerms]] < 100} {
  set_propagated_clock [all_clocks]
  set clocks "propagated clocks"
} else {
  set clocks "ideal clocks, no clock tree"
}
puts "info  $clocks"

# Group the accumulator registers
set members {}
foreach cell [get_cells -quiet -regexp {u_accum\.acc\[[0-9]+\].*}] {
  regexp {\[(\d+)\]} [get_full_name $cell] -> bit
  dict lappend members [expr {$bit / $width}] $cell
}

# Find each loop's worst setup path
puts "Loops"
set rows {}
set failures 0
for {set index 0} {$index < $accumulators} {incr index} {
  set name "u_accum.g_acc\[$index\]"
  if {![dict exists $members $index]} {
    puts "FAIL  $name has no registers"
    incr failures
    continue
  }
  set cells [dict get $members $index]
  set data [get_pins -of_objects $cells -filter "name == D"]
  set ends [find_timing_paths -from $cells -to $data -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {[llength $cells] != $width || [llength $ends] == 0} {
    puts "FAIL  $name: [llength $cells] registers, [llength $ends] loop paths"
    incr failures
    continue
  }
  set end [lindex $ends 0]
  set slack [expr {[$end slack] * 1e12}]
  set arrival [expr {[$end data_arrival_time] * 1e12}]
  set from [get_full_name [get_property $end startpoint]]
  set to [get_full_name [get_property $end endpoint]]
  lappend rows [list $name $slack $arrival $from $to]
  puts [format "%s  %-20s slack %7.1f ps" [expr {$slack < 0 ? "FAIL" : "pass"}] $name $slack]
  if {$slack < 0} { incr failures }
}

# Write the table
set report [open $::env(CHECK_REPORT) w]
puts $report "Accumulator loop setup slack at SS, [file tail $::env(FLOW_IN)], $constraints"
puts $report "Parasitics $parasitics, $clocks. Times in ps, worst loop first.\n"
puts $report [format "%-20s %9s %9s  %s" accumulator slack arrival "worst path"]
foreach row [lsort -real -index 1 $rows] {
  lassign $row name slack arrival from to
  puts $report [format "%-20s %9.1f %9.1f  %s -> %s" $name $slack $arrival $from $to]
}
close $report
puts "info  table in $::env(CHECK_REPORT)"

if {$failures || [llength $rows] != $accumulators} {
  puts "FAIL  accumulator loops: $failures failures"
  exit 1
}
puts [format "PASS  accumulator loops, worst slack %.1f ps" [lindex [lsort -real -index 1 $rows] 0 1]]
