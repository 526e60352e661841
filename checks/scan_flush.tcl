# Scan chain flush on a gate netlist

set here [file dirname [file normalize [info script]]]
source $here/simulate.tcl
source $here/scan_trace.tcl

# Read the settings
set name "SCAN FLUSH"
set netlist [check_setting $name CHECK_NETLIST]
set work [check_setting $name CHECK_DIR]
set cells [check_setting $name CHECK_CELLS]
set models [check_setting $name CHECK_MODELS]
set command [check_setting $name CHECK_SIMULATE]
set file_list [check_setting $name CHECK_FILE_LIST]
set chain_count [expr {[info exists ::env(CHECK_CHAINS)] ? $::env(CHECK_CHAINS) : 16}]
set limit [expr {[info exists ::env(CHECK_TIMEOUT)] ? $::env(CHECK_TIMEOUT) : 900}]
set start [clock milliseconds]

# Report the time since the start
proc elapsed {} {
  format "%.1f s" [expr {([clock milliseconds] - $::start) / 1000.0}]
}

# Check the inputs
check_inputs $name [list $netlist $here/scan_flush_tb.sv {*}$models]
set kit [lsort [glob -nocomplain -directory $cells asap7sc7p5t_*_RVT_*.v]]
if {[llength $kit] == 0} { check_abort $name "no cell models in $cells" }
file mkdir $work $work/cells
puts "scan: netlist $netlist"

# Copy the cell models for each threshold voltage
# The kit's models are RVT only, so each copy renames the cells. Flop and
# latch outputs get a 10 ps delay: the models have no delays without their
# timing, and a clock that passes more zero-delay gates than its data would
# otherwise see its neighbour's new value.
set channel [open $netlist]
set text [read $channel]
close $channel
set thresholds [lsort -unique [lmap {-> vt} [regexp -all -inline {_ASAP7_75t_([A-Z]+)\M} $text] { set vt }]]
unset text
set copies {}
foreach vt $thresholds {
  foreach file $kit {
    set channel [open $file]
    set model [read $channel]
    close $channel
    regsub -all {_ASAP7_75t_R\M} $model "_ASAP7_75t_$vt" model
    set delayed [regsub -all {\mbuf\s*\((QN?),\s*(int_fwire_IQN?)\)} $model {buf #(0.01) (\1, \2)} model]
    if {[string match *SEQ* $file] && $delayed == 0} {
      check_abort $name "found no flop outputs to delay in $file"
    }
    set copy $work/cells/[string map [list RVT ${vt}VT] [file tail $file]]
    set channel [open $copy w]
    puts -nonewline $channel $model
    close $channel
    lappend copies $copy
  }
}
puts "scan: cell models for [join $thresholds {, }] written to $work/cells"

# Read the netlist
scan_trace::read_model_outputs [concat $copies $models]
if {[catch {scan_trace::read_netlist $netlist} result]} {
  check_abort $name $result
}
lassign $result top missing
if {$top ne "tateyama_emu"} { check_abort $name "the netlist's module is $top, not tateyama_emu" }
puts "scan: read [array size scan_trace::cell] cells ([elapsed])"

# Stand in empty modules for cells without pins
set stubs {}
dict for {master instance} $missing {
  if {$instance ne ""} { check_abort $name "no model for $master, which $instance connects" }
  lappend stubs "module $master;\nendmodule\n"
}
set stub_file $work/cells/physical_cells.v
set channel [open $stub_file w]
puts $channel "// Empty modules for cells without pins, written by checks/scan_flush.tcl"
puts -nonewline $channel [join $stubs \n]
close $channel
if {[dict size $missing]} { puts "scan: empty modules for [join [dict keys $missing] {, }]" }

# Trace the chains
lassign [scan_trace::trace_chains $chain_count] chains loose
set trace_failures {}
set report [open $work/chains.txt w]
dict for {index chain} $chains {
  set error [dict get $chain error]
  set flops [dict get $chain flops]
  if {$error ne ""} {
    lappend trace_failures $index
    puts "scan: chain $index FAIL, $error"
    puts $report "chain $index error $error"
  } else {
    puts [format "scan: chain %2d traced, %4d flops on %-4s %s" $index [llength $flops] [dict get $chain clock] \
      [expr {[dict get $chain inverted] ? "inverting" : "not inverting"}]]
    puts $report "chain $index [dict get $chain clock] [llength $flops] [dict get $chain inverted]"
  }
  foreach flop $flops { puts $report "  $flop" }
}
close $report
if {[llength $loose]} {
  puts "scan: [llength $loose] scan flops on no chain, such as [join [lrange $loose 0 4] {, }]"
}
puts "scan: traced in [elapsed]"

# Stop here when only the trace is wanted
if {[info exists ::env(CHECK_TRACE_ONLY)] && $::env(CHECK_TRACE_ONLY)} {
  set traced [expr {[llength $trace_failures] == 0 && [llength $loose] == 0}]
  puts "SCAN TRACE [expr {$traced ? "PASS" : "FAIL"}]"
  exit [expr {!$traced}]
}

# Write the chains for the bench
set lengths {}
set inverts {}
set on_pclk {}
dict for {index chain} $chains {
  set valid [expr {[dict get $chain error] eq ""}]
  lappend lengths [expr {$valid ? [llength [dict get $chain flops]] : 0}]
  lappend inverts [expr {$valid ? [dict get $chain inverted] : 0}]
  lappend on_pclk [expr {$valid && [dict get $chain clock] eq "pclk"}]
}
set package $work/scan_chains_pkg.sv
set channel [open $package w]
puts $channel "// Scan chains of [file tail $netlist], written by checks/scan_flush.tcl"
puts $channel "package scan_chains_pkg;"
puts $channel ""
puts $channel "  localparam int CHAINS = $chain_count;"
puts $channel "  localparam int CHAIN_LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $channel "  localparam bit CHAIN_INVERTS \[CHAINS\] = '{[join $inverts {, }]};"
puts $channel "  localparam bit CHAIN_ON_PCLK \[CHAINS\] = '{[join $on_pclk {, }]};"
puts $channel ""
puts $channel "endpackage"
close $channel

# Simulate the flush
set channel [open $file_list w]
puts $channel [join [concat $copies [list $stub_file] $models [list $netlist $package $here/scan_flush_tb.sv]] \n]
close $channel
puts "scan: simulating, at most $limit s"
lassign [check_simulate $command $work/simulation.log "scan:" $limit] status lines
puts "scan: simulation ended with status $status ([elapsed])"

# Judge each chain
set failures $trace_failures
set passes 0
foreach line $lines {
  if {[regexp {^scan: chain (\d+) FAIL} $line -> index]} { lappend failures $index }
  if {[regexp {^scan: chain (\d+) PASS} $line]} { incr passes }
}
set failures [lsort -integer -unique $failures]
set verdict [expr {[lindex $lines end] eq "scan: SIMULATION PASS"}]
if {$status == 124} { puts "scan: the simulation timed out after $limit s" }
if {$status != 0 || ([lindex $lines end] ni {"scan: SIMULATION PASS" "scan: SIMULATION FAIL"})} {
  puts "scan: the simulation did not finish, see $work/simulation.log"
  set verdict 0
}
if {[llength $failures]} {
  puts "scan: failed chains [join $failures {, }]"
}
if {[llength $loose]} { set verdict 0 }
if {$verdict && [llength $failures] == 0 && $passes == $chain_count} {
  puts "scan: $passes chains shift intact, [elapsed]"
  puts "$name PASS"
  exit 0
}
puts "$name FAIL"
exit 1
