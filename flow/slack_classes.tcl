# Setup endpoints under a slack limit, by class, at SS
#
# Lists every clk endpoint whose setup slack at SS is below CHECK_LIMIT ps
# under the constraints of CHECK_SDC (the functional mode by default), and
# counts them by class with each class's worst slack. Run on a layout at one
# period with a limit of the period less another, it lists the endpoints
# that would fail at the other period as they stand.
#
# Inputs: FLOW_IN (database), CHECK_DIR, CHECK_LIMIT (ps), CHECK_SDC and
# CHECK_SPEF (optional; a routed database is extracted without one, and an
# unrouted one estimated from the placement). CHECK_IDEAL=1 keeps the clocks
# ideal, for a database before the clock tree.
# Writes CHECK_DIR/slack_classes.txt (the table) and slack_ends.txt (every
# endpoint with its class, slack and start point).

proc stop {text} {
  puts "FAIL  slack classes cannot run: $text"
  exit 1
}

if {![file readable $::env(FLOW_IN)]} { stop "no database $::env(FLOW_IN)" }
if {![info exists ::env(CHECK_LIMIT)] || ![string is double -strict $::env(CHECK_LIMIT)]} {
  stop "CHECK_LIMIT is not a number of ps"
}
set limit $::env(CHECK_LIMIT)
set work $::env(CHECK_DIR)
file mkdir $work
set timing_corners {SS}
set ideal [expr {[info exists ::env(CHECK_IDEAL)] && $::env(CHECK_IDEAL) eq "1"}]
if {!$ideal} { set clock_tree_built 1 }
source flow/open.tcl
set block [ord::get_db_block]

# Swap in other constraints where they are given
set constraints constraints/func.sdc
if {[info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) ne ""} {
  set constraints $::env(CHECK_SDC)
  if {![file readable $constraints]} { stop "no constraints file $constraints" }
  set_mode check
  read_sdc $constraints
  if {!$ideal} { set_propagated_clock [all_clocks] }
}
set period [get_property [get_clocks clk] period]
puts [format "info  constraints %s, clk period %.1f ps, limit %.1f ps" $constraints $period $limit]

# Load the parasitics of the routed wires
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  if {![file readable $::env(CHECK_SPEF)]} { stop "no parasitics file $::env(CHECK_SPEF)" }
  read_spef $::env(CHECK_SPEF)
  set parasitics "read from $::env(CHECK_SPEF)"
} else {
  set routed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { set routed 1; break }
  }
  if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $work/slack_classes.spef
    read_spef $work/slack_classes.spef
    set parasitics "extracted from the routed wires"
  } else {
    estimate_parasitics -placement
    set parasitics "estimated from the placement (no routed wires)"
  }
}
if {$ideal} { append parasitics ", ideal clocks" } else { append parasitics ", propagated clocks" }
puts "info  parasitics $parasitics"

# Classify a path end by its start and end
# The order matters: a path from an SRAM into a lane register is an SRAM
# read, and a path from a port into a clock gate is a port path.
set classes {
  resets crossings ports {clock gate enables} {SRAM reads} {SRAM writes} {accumulator loops}
  {products to the accumulators} {lane warp} {sampler and depth multiplies} {lane terms and products}
  {lane delays} solver {frame store} {depth store} ingest {result stream} control {register bank} other
}
proc instance_of {pin} {
  if {[get_property $pin is_port]} { return "" }
  return [get_full_name [get_cells -of_objects $pin]]
}
proc classify {from to from_clock to_clock} {
  set from_port [get_property $from is_port]
  set to_port [get_property $to is_port]
  set from_name [get_full_name $from]
  set from_cell [instance_of $from]
  set to_cell [instance_of $to]
  if {($from_port && $from_name in {rst_n presetn}) || [string match {u_clk_reset.*} $from_cell]
      || [string match {u_pclk_reset.*} $from_cell]} { return resets }
  if {$from_clock ne $to_clock} { return crossings }
  if {$from_port || $to_port} { return ports }
  if {[get_property [get_cells $to_cell] is_clock_gate]} { return {clock gate enables} }
  if {[get_property [get_cells $from_cell] is_memory] || [get_property [get_cells $from_cell] is_macro]} {
    return {SRAM reads}
  }
  if {[get_property [get_cells $to_cell] is_memory] || [get_property [get_cells $to_cell] is_macro]} {
    return {SRAM writes}
  }
  if {[string match {u_accum.acc*} $to_cell] && [string match {u_accum.acc*} $from_cell]} { return {accumulator loops} }
  if {[string match {u_accum.*} $to_cell]} { return {products to the accumulators} }
  foreach {pattern class} {
    *u_lane.u_warp.* {lane warp}
    *u_lane.u_flow_delay* {lane warp}
    *u_lane.u_sampler.* {sampler and depth multiplies}
    *u_lane.u_depth_update.* {sampler and depth multiplies}
    *u_lane.u_terms.* {lane terms and products}
    *u_lane.u_products.* {lane terms and products}
    *u_lane.* {lane delays}
    u_solver.* solver
    u_frame_store.* {frame store}
    u_depth_store.* {depth store}
    u_ingest.* ingest
    u_stream.* {result stream}
    u_control.* control
    u_regs.* {register bank}
  } {
    if {[string match $pattern $to_cell]} { return $class }
  }
  return other
}

# Every setup end under the limit
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $limit]
set lines {}
foreach class $classes {
  set count($class) 0
  set worst($class) ""
}
foreach end $ends {
  set from [get_property $end startpoint]
  set to [get_property $end endpoint]
  set from_clock [get_property $end startpoint_clock]
  set to_clock [get_property $end endpoint_clock]
  set from_clock [expr {$from_clock eq "" ? "" : [get_name $from_clock]}]
  set to_clock [expr {$to_clock eq "" ? "" : [get_name $to_clock]}]
  if {$to_clock ne "clk" && $from_clock ne "clk"} continue
  set slack [expr {[$end slack] * 1e12}]
  set class [classify $from $to $from_clock $to_clock]
  incr count($class)
  if {$worst($class) eq "" || $slack < [lindex $worst($class) 0]} {
    set worst($class) [list $slack [get_full_name $from] [get_full_name $to]]
  }
  lappend lines [format "%8.1f  %-30s %s -> %s" $slack $class [get_full_name $from] [get_full_name $to]]
}

# Write the table and the list
set report [open $work/slack_classes.txt w]
puts $report [format "clk setup endpoints under %.1f ps at SS, %s, %s, clk at %.1f ps" \
  $limit [file tail $::env(FLOW_IN)] $constraints $period]
puts $report "parasitics $parasitics"
puts $report ""
puts $report [format "%-30s %7s %9s  %s" class ends worst "worst path"]
set total 0
foreach class $classes {
  if {$count($class) == 0} {
    puts $report [format "%-30s %7d %9s" $class 0 -]
    continue
  }
  lassign $worst($class) slack from to
  puts $report [format "%-30s %7d %9.1f  %s -> %s" $class $count($class) $slack $from $to]
  incr total $count($class)
}
puts $report [format "%-30s %7d" total $total]
close $report
set list [open $work/slack_ends.txt w]
puts $list [join [lsort -real -index 0 $lines] "\n"]
close $list
puts [format "PASS  slack classes: %d clk endpoints under %.1f ps, table in %s/slack_classes.txt" $total $limit $work]
