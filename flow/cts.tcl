# Clock tree

set timing_corners {SS}
source flow/open.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Price clock wires on their routing layers
set_wire_rc -clock -layer M5

# Detach the SRAM clock gates
# The gates are also upsized, since an SRAM clock pin loads them with 25 fF.
# Each SRAM is clocked early by its own gate, which joins the tree only once
# the tree is built, at a level that arrives early enough to cover the SRAM's
# hold time. Left on the tree, the gates would be balanced with the registers.
set sram_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set drives_macro 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[$iterm getInst] isBlock]} { set drives_macro 1 }
  }
  if {!$drives_macro} continue
  $inst swapMaster [[ord::get_db] findMaster $sram_gate_cell]
  set clock_pin [$inst findITerm CLK]
  lappend sram_gates [list $inst [$clock_pin getNet]]
  $clock_pin disconnect
}
puts "Detached [llength $sram_gates] SRAM clock gates"
if {[llength $sram_gates] != 13} {
  error "expected 13 SRAM clock gates"
}

# Detach the spare flops
# The tree is built for the design's own registers. As sinks, the spare
# flops changed its clustering, and a trial layout came out with 18 ps more
# insertion and 30% more hold buffers. Each joins the leaf of its nearest
# free-running register once the tree is built, which the spares stage
# keeps within 10 um.
set spare_flops {}
foreach inst [$block getInsts] {
  if {![string match spare_*_flop* [$inst getName]]} continue
  set clock_pin [$inst findITerm CLK]
  lappend spare_flops [list $inst [[$clock_pin getNet] getName]]
  $clock_pin disconnect
}
puts "Detached [llength $spare_flops] spare flops"

# Build the trees of clk and pclk
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_leaf_fanout -sink_clustering_max_diameter $clock_leaf_span \
  {*}$clock_tree_options
set_propagated_clock [all_clocks]

# Trace a clock net to its port through buffers, or to nothing through a gate
proc free_running {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} { return "" }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} { return "" }
  }
  [lindex [$net getBTerms] 0] getName
}

# Hang each spare flop on the leaf of its nearest free-running register
# A clock gate's input net lies ahead of the leaves, so gates are no choice.
set leaf_clock {}
set registers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [string match spare_* [$inst getName]]} continue
  if {[string match ICG* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  set net [$clock_pin getNet]
  if {![dict exists $leaf_clock $net]} { dict set leaf_clock $net [free_running $net] }
  set clock [dict get $leaf_clock $net]
  if {$clock eq ""} continue
  dict lappend registers $clock [concat [$inst getLocation] [list $net]]
}
set farthest 0
foreach entry $spare_flops {
  lassign $entry inst clock
  lassign [$inst getLocation] x y
  set best ""
  foreach register [dict get $registers $clock] {
    lassign $register register_x register_y net
    set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} { set best [list $net $distance] }
  }
  [$inst findITerm CLK] connect [lindex $best 0]
  set farthest [expr {max($farthest, [lindex $best 1])}]
}
puts [format "Hung %d spare flops on the leaves of free-running registers, at most %.1f um from one" \
  [llength $spare_flops] [expr {$farthest / double($dbu)}]]
estimate_parasitics -placement

# Give the SRAM gates a branch of their own
# The clock port drives a root buffer, one trunk buffer for each SRAM row
# and one buffer for each close group of gates in the row. With three
# buffers where the registers have nine levels, the SRAMs lead the registers.
proc place_cell {name master x y} {
  global block
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc drive {driver loads} {
  global block
  set net [odb::dbNet_create $block "[$driver getName]_clock"]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  foreach load $loads {
    if {[[$load getMaster] getName] in [list $::sram_gate_cell]} {
      [$load findITerm CLK] connect $net
    } else {
      [$load findITerm A] connect $net
    }
  }
}

proc centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

set core [$block getCoreArea]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set rows {north {} south {}}
foreach entry $sram_gates {
  set gate [lindex $entry 0]
  lassign [$gate getLocation] x y
  dict lappend rows [expr {$y > $middle_y ? "north" : "south"}] [list $x $gate]
}

set trunks {}
dict for {row members} $rows {
  set groups {}
  set group {}
  set last_x {}
  foreach member [lsort -integer -index 0 $members] {
    lassign $member x gate
    if {$last_x ne "" && $x - $last_x > $sram_group_gap * $dbu} {
      lappend groups $group
      set group {}
    }
    lappend group $gate
    set last_x $x
  }
  lappend groups $group
  set group_buffers {}
  foreach group $groups {
    lassign [centre $group] x y
    set buffer [place_cell "sram_clock_group_[llength $group_buffers]_$row" $sram_group_buffer $x $y]
    drive $buffer $group
    lappend group_buffers $buffer
  }
  lassign [centre $group_buffers] x y
  set trunk [place_cell "sram_clock_trunk_$row" $sram_trunk_buffer $x $y]
  drive $trunk $group_buffers
  lappend trunks $trunk
  puts "SRAM clock row $row: [llength $groups] groups of [join [lmap group $groups { llength $group }] {, }] gates"
}
lassign [centre $trunks] x y
set branch_root [place_cell sram_clock_root $sram_trunk_buffer $x $y]
drive $branch_root $trunks
[$branch_root findITerm A] connect [$block findNet clk]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc sram_arrival {gate} {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[$iterm getInst] isBlock]} {
      set macro_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return [get_property [get_pins $macro_pin] arrival_max_rise]
}

proc register_mean {} {
  set arrivals {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

proc sram_leads {} {
  global sram_gates
  set mean [register_mean]
  lmap entry $sram_gates { expr {$mean - [sram_arrival [lindex $entry 0]]} }
}

# Delay the register tree until the SRAMs lead by the target
# Buffers go in ahead of the register tree's root. The registers share them,
# so only the ports see the later clock, and their budgets follow the mean.
set root_buffer {}
foreach iterm [[$block findNet clk] getITerms] {
  if {[string match clkbuf* [[$iterm getInst] getName]]} { set root_buffer [$iterm getInst] }
}
if {$root_buffer eq ""} {
  error "clk has no root buffer"
}
# Reach the target with slower sizes of the buffers already in, if one will do
# A whole buffer adds about 17 ps, and each ps beyond the target costs hold at
# every SRAM read bit, so the slower sizes trim the last step.
proc trim_leads {delays} {
  global sram_clock_lead register_delay_buffer register_delay_sizes
  set db [ord::get_db]
  set choices [lmap delay $delays { list $delay }]
  if {[llength $delays] > 1} { lappend choices $delays }
  set best {}
  foreach choice $choices {
    foreach master $register_delay_sizes {
      foreach delay $choice { $delay swapMaster [$db findMaster $master] }
      estimate_parasitics -placement
      set lead [tcl::mathfunc::min {*}[sram_leads]]
      if {$lead >= $sram_clock_lead && ($best eq "" || $lead < [lindex $best 0])} {
        set best [list $lead $choice $master]
      }
      foreach delay $choice { $delay swapMaster [$db findMaster $register_delay_buffer] }
    }
  }
  if {$best ne ""} {
    lassign $best lead choice master
    foreach delay $choice { $delay swapMaster [$db findMaster $master] }
    puts [format "Delay buffers %s as %s: SRAM lead %.1f ps" [join [lmap delay $choice { $delay getName }] ", "] $master $lead]
  }
  estimate_parasitics -placement
  expr {$best ne ""}
}

set delay_count 0
set delays {}
set leads [sram_leads]
while {[tcl::mathfunc::min {*}$leads] < $sram_clock_lead} {
  if {[llength $delays] && [trim_leads $delays]} {
    set leads [sram_leads]
    break
  }
  if {$delay_count == 6} {
    error "the SRAM clocks lead by [tcl::mathfunc::min {*}$leads] ps after six delay buffers"
  }
  set input [$root_buffer findITerm A]
  set source [$input getNet]
  lassign [$root_buffer getLocation] x y
  set delay [place_cell "clock_delay_$delay_count" $register_delay_buffer $x [expr {$y + [[$root_buffer getMaster] getHeight]}]]
  set net [odb::dbNet_create $block "clock_delay_${delay_count}_clock"]
  $net setSigType CLOCK
  $input disconnect
  [$delay findITerm A] connect $source
  [$delay findITerm Y] connect $net
  $input connect $net
  lappend delays $delay
  estimate_parasitics -placement
  set leads [sram_leads]
  incr delay_count
}
puts [format "SRAM clock leads %.1f to %.1f ps at SS after %d delay buffers, target %.1f ps" \
  [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] $delay_count $sram_clock_lead]
foreach entry $sram_gates lead $leads {
  puts [format "SRAM behind %s: clock %.1f ps before the mean" [[lindex $entry 0] getName] $lead]
}

# Legalize the tree's cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 1 \
  > $::env(FLOW_REPORTS)/cts_setup.rpt

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
