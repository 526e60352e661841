# Clock arrival at every register and SRAM clock pin, at one corner

set clock_tree_built 1
set timing_corners [list $::env(CHECK_CORNER)]
source flow/open.tcl
source flow/scan_trace.tcl
read_spef $::env(CHECK_SPEF)
set block [ord::get_db_block]

# Write each clock pin's latest rise, in ps
set out [open $::env(CHECK_REPORT) w]
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] && ![$master isBlock]} continue
  set pin_name [expr {[$master isBlock] ? "clk" : "CLK"}]
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  set pin [get_pins -quiet "[$inst getName]/$pin_name"]
  if {$pin eq ""} { error "cannot run: no timing pin for [$inst getName]/$pin_name" }
  set arrival [sta::pin_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} { error "cannot run: no clock arrival at [$inst getName]/$pin_name" }
  set kind [expr {[$master isBlock] ? "sram" : ([string match ICG* [$master getName]] ? "gate" : "register")}]
  puts $out [format "%s %s %s %.2f" [$inst getName] [clock_source [$iterm getNet]] $kind $arrival]
  incr count
}
close $out
puts "Wrote $count clock arrivals at $::env(CHECK_CORNER) to $::env(CHECK_REPORT)"
