# Result CRC change: cells, placement, clock leaves and scan

set clock_tree_built 1
source flow/open.tcl
source flow/scan_trace.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set log [open $::env(CRC_LOG) w]

proc note {text} {
  global log
  puts $text
  puts $log $text
}

proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
  global block
  set inst [$block findInst [escaped $name]]
  if {$inst eq "NULL"} { set inst [$block findInst $name] }
  if {$inst eq "NULL"} { error "no instance $name in the layout" }
  return $inst
}

# Read the change
set change [open $::env(CRC_CHANGE)]
set cells {}
set pins {}
set clocks {}
set fronts {}
while {[gets $change line] >= 0} {
  switch [lindex $line 0] {
    cell  { lappend cells [lrange $line 1 end] }
    pin   { lappend pins [lrange $line 1 end] }
    clock { dict set clocks [lindex $line 1] [lindex $line 2] }
    front { lappend fronts [lrange $line 1 end] }
    default { error "unknown line in the change: $line" }
  }
}
close $change
note "Change: [llength $cells] cells, [llength $pins] connections, [dict size $clocks] registers, [llength $fronts] front gates"

# Take out the fill
# The final stage fills the rows again, and gaps that the change leaves
# alone get the same fill cells back.
set fill 0
foreach inst [$block getInsts] {
  if {[string match FILLER_* [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr fill
  }
}
note "Removed $fill fill cells"

# Lock every cell of the base
set base_status {}
foreach inst [$block getInsts] {
  dict set base_status $inst [$inst getPlacementStatus]
}

# Create the cells, flops as scan flops
set new_insts {}
set registers {}
foreach entry $cells {
  lassign $entry name master kind
  if {$kind eq "register"} {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
      error "register $name has no scan twin: $master"
    }
    set master SDFHx${drive}_ASAP7_75t_$vt
    set inst_name [escaped $name]
  } else {
    set inst_name [escaped "crc_eco.$name"]
  }
  set library_cell [$db findMaster $master]
  if {$library_cell eq "NULL"} { error "no cell $master" }
  if {[$block findInst $inst_name] ne "NULL"} { error "instance $inst_name exists in the base" }
  set inst [odb::dbInst_create $block $library_cell $inst_name]
  dict set new_insts $name $inst
  if {$kind eq "register"} { dict set registers $name $inst }
}
note "Created [dict size $new_insts] cells, [dict size $registers] of them scan flops"

# Connect them
# Ports connect behind their pin buffers, registers at their output pins.
proc new_net {name} {
  global block new_nets
  if {[dict exists $new_nets $name]} { return [dict get $new_nets $name] }
  set net [odb::dbNet_create $block [escaped "crc_eco.$name"]]
  dict set new_nets $name $net
  return $net
}

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [repeater [$iterm getInst]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  error "port $name has no pin buffer"
}

# Tap each base net that the change reads
# The net gains one buffer beside its driver, which drives all of the
# change's loads on it. Repair then buffers new nets only, and the base
# net's wiring gains one short branch.
set new_nets {}
set existing_nets {}
set anchors {}
set taps {}
proc tap {net} {
  global block db taps new_insts new_nets existing_nets anchors
  if {[dict exists $taps $net]} { return [dict get $taps $net] }
  set count [dict size $taps]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "crc_eco.tap_$count"]
  set output [odb::dbNet_create $block "crc_eco.tap_net_$count"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set location ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set location [[$iterm getInst] getLocation] }
  }
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set location [list [$box xMin] [$box yMin]]
  }
  if {$location eq ""} { error "net [$net getName] has no driver to tap beside" }
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  dict set anchors $buffer $location
  dict set new_insts "tap_$count" $buffer
  dict set new_nets "tap_net_$count" $output
  dict set existing_nets [$net getName] $net
  dict set taps $net $output
  return $output
}

foreach entry $pins {
  lassign $entry cell pin kind what extra
  set inst [dict get $new_insts $cell]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "no pin $pin on $cell" }
  switch $kind {
    new  { set net [new_net $what] }
    port { set net [tap [port_net $what]] }
    reg  {
      set net [[[find_inst $what] findITerm $extra] getNet]
      if {$net eq "NULL"} { error "register $what has no net on $extra" }
      set net [tap $net]
    }
    default { error "unknown connection $entry" }
  }
  $iterm connect $net
}
note "Connected [llength $pins] pins: [dict size $new_nets] new nets, [dict size $taps] base nets tapped"

# Add each term in front of its output
set front_count 0
foreach entry $fronts {
  lassign $entry kind target pin term
  set term_net [dict get $new_nets $term]
  if {$pin eq "port"} {
    set net [[$block findBTerm $target] getNet]
    set sink ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set sink [[$iterm getInst] findITerm A] }
    }
    if {$sink eq ""} { error "no pin buffer drives $target" }
    set anchor [$sink getInst]
  } else {
    set anchor [find_inst $target]
    set sink [$anchor findITerm $pin]
  }
  set old_net [$sink getNet]
  set suffix [string map {[ _ ] _ . _ $ _} $target]
  set output [odb::dbNet_create $block "crc_eco.front_net_$suffix"]
  if {$kind eq "or"} {
    set gate [odb::dbInst_create $block [$db findMaster OR2x2_ASAP7_75t_L] "crc_eco.front_$suffix"]
    [$gate findITerm A] connect $old_net
    [$gate findITerm B] connect $term_net
  } else {
    set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_L] "crc_eco.front_inv_$suffix"]
    set inverted [odb::dbNet_create $block "crc_eco.front_inv_net_$suffix"]
    [$inverter findITerm A] connect $term_net
    [$inverter findITerm Y] connect $inverted
    set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_L] "crc_eco.front_$suffix"]
    [$gate findITerm A] connect $old_net
    [$gate findITerm B] connect $inverted
    dict set new_insts "front_inv_$suffix" $inverter
  }
  [$gate findITerm Y] connect $output
  set held [$anchor isDoNotTouch]
  $anchor setDoNotTouch 0
  $sink disconnect
  $sink connect $output
  $anchor setDoNotTouch $held
  dict set new_insts "front_$suffix" $gate
  dict set existing_nets [$old_net getName] $old_net
  dict set anchors $gate [$anchor getLocation]
  incr front_count
}
note "Added $front_count front gates in front of existing outputs"
global_connect

# Place the new cells by their connections
# A base net that the change only loads pulls toward its driver, and a new
# net toward all its pins. The averaging starts from those fixed points and
# settles in thirty rounds.
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc bterm_center {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

set new_set {}
dict for {name inst} $new_insts { dict set new_set $inst 1 }
set net_fixed {}
set net_new {}
foreach net [concat [dict values $new_nets] [dict values $existing_nets]] {
  set points {}
  set movable {}
  set is_new [string match crc_eco.* [$net getName]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $new_set $inst]} {
      lappend movable $inst
    } elseif {$is_new || [$iterm isOutputSignal]} {
      lappend points [center $inst]
    }
  }
  foreach bterm [$net getBTerms] { lappend points [bterm_center $bterm] }
  dict set net_fixed $net $points
  dict set net_new $net $movable
}

set position {}
set inst_nets {}
dict for {name inst} $new_insts {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $net_fixed $net]} { lappend nets $net }
  }
  dict set inst_nets $inst $nets
  set xs 0.0
  set ys 0.0
  set count 0
  foreach net $nets {
    foreach point [dict get $net_fixed $net] {
      set xs [expr {$xs + [lindex $point 0]}]
      set ys [expr {$ys + [lindex $point 1]}]
      incr count
    }
  }
  if {[dict exists $anchors $inst]} {
    lassign [dict get $anchors $inst] ax ay
    dict set position $inst [list $ax $ay]
  } elseif {$count} {
    dict set position $inst [list [expr {$xs / $count}] [expr {$ys / $count}]]
  }
}
for {set round 0} {$round < 30} {incr round} {
  dict for {inst nets} $inst_nets {
    set xs 0.0
    set ys 0.0
    set weight 0
    foreach net $nets {
      foreach point [dict get $net_fixed $net] {
        set xs [expr {$xs + [lindex $point 0]}]
        set ys [expr {$ys + [lindex $point 1]}]
        incr weight
      }
      foreach other [dict get $net_new $net] {
        if {$other eq $inst || ![dict exists $position $other]} continue
        lassign [dict get $position $other] ox oy
        set xs [expr {$xs + $ox}]
        set ys [expr {$ys + $oy}]
        incr weight
      }
    }
    if {$weight} { dict set position $inst [list [expr {$xs / $weight}] [expr {$ys / $weight}]] }
  }
}
# Put the gates on res_tready's net by its pin buffer
# The net carries the layout's tightest input path, so a load on it must
# add no wire.
set ready_net [port_net res_tready]
lassign [center [[lindex [lmap iterm [$ready_net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getInst]] ready_x ready_y
foreach iterm [$ready_net getITerms] {
  set inst [$iterm getInst]
  if {[dict exists $new_set $inst]} {
    dict set position $inst [list $ready_x $ready_y]
    note "[$inst getName] by the res_tready pin buffer"
  }
}
dict for {name inst} $registers {
  if {[string match {u_crc.beat$*} $name]} {
    dict set position $inst [list $ready_x $ready_y]
    note "[$inst getName] by the res_tready pin buffer"
  }
}

set core [$block getCoreArea]
set unplaced 0
dict for {name inst} $new_insts {
  if {![dict exists $position $inst]} {
    incr unplaced
    dict set position $inst [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
  }
  lassign [dict get $position $inst] x y
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {int($x - $width / 2)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}
if {$unplaced} { error "$unplaced new cells have no connection to place them by" }

# Legalize the new cells alone
proc legalize {} {
  global block base_status
  set before {}
  dict for {inst status} $base_status {
    if {$status eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      dict set before $inst [$inst getLocation]
    }
  }
  detailed_placement -max_displacement {80 40}
  set moved 0
  dict for {inst location} $before {
    $inst setPlacementStatus PLACED
    if {[$inst getLocation] ne $location} { incr moved }
  }
  if {$moved} { error "legalization moved $moved cells of the base" }
}
legalize
set displacement 0.0
set worst 0.0
dict for {name inst} $new_insts {
  lassign [dict get $position $inst] x y
  lassign [center $inst] cx cy
  set distance [expr {(abs($cx - $x) + abs($cy - $y)) / $dbu}]
  set displacement [expr {$displacement + $distance}]
  set worst [expr {max($worst, $distance)}]
}
note [format "Placed %d cells: legalization moved them %.1f um on average, %.1f um at most" \
  [dict size $new_insts] [expr {$displacement / [dict size $new_insts]}] $worst]

# Find the free-running leaves of each clock
# A leaf is free when the climb from its buffer to the clock port passes
# buffers only, no clock gate.
proc free_source {net} {
  while {1} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![repeater $driver]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  set source [free_source $net]
  if {$source eq ""} continue

  # Take leaves of plain registers only, not those of the SRAMs' early branch
  set flops 0
  set others 0
  set xs 0.0
  set ys 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set sink [$iterm getInst]
    if {[string match SDFH* [[$sink getMaster] getName]]} {
      incr flops
      lassign [center $sink] x y
      set xs [expr {$xs + $x}]
      set ys [expr {$ys + $y}]
    } else {
      incr others
    }
  }
  if {$others || !$flops} continue
  dict lappend leaves $source $inst
  dict set leaf_center $inst [list [expr {$xs / $flops}] [expr {$ys / $flops}]]
}
dict for {clock insts} $leaves { note "Free leaves of $clock: [llength $insts]" }

# Hang the port register on the leaf of the result port's stage
set port_register ""
dict for {name inst} $registers {
  if {[string match {u_crc.beat$*} $name]} { set port_register $inst }
}
if {$port_register eq ""} { error "no port register u_crc.beat among the new flops" }
set port_leaf [[[find_inst u_stream.out_valid\$_DFFE_PP_] findITerm CLK] getNet]
[$port_register findITerm CLK] connect $port_leaf
note "Port register u_crc.beat on the leaf [$port_leaf getName] of u_stream.out_valid"

# Gather the other flops into groups of neighbours
# Each group starts from the flop nearest the core's south-west corner that
# is left, and takes its nearest neighbours of the same clock.
set group_limit {clk 16 pclk 8}
set branch_limit 16
set groups {}
foreach clock {clk pclk} {
  set left {}
  dict for {name inst} $registers {
    if {$inst ne $port_register && [dict get $clocks $name] eq $clock} { lappend left $inst }
  }
  while {[llength $left]} {
    set seed [lindex [lsort -real -index 1 [lmap inst $left { list $inst [expr [join [center $inst] +]] }]] 0 0]
    lassign [center $seed] sx sy
    set near [lsort -real -index 1 [lmap inst $left {
      lassign [center $inst] x y
      list $inst [expr {abs($x - $sx) + abs($y - $sy)}]
    }]]
    set limit [dict get $group_limit $clock]
    set members [lmap entry [lrange $near 0 [expr {$limit - 1}]] { lindex $entry 0 }]
    set left [lmap entry [lrange $near $limit end] { lindex $entry 0 }]
    lappend groups [list $clock $members]
  }
}

# Hang each group on a copy of the nearest free register leaf
# The leaf copies hang on copies of their leaf's branch buffer, placed beside
# it on the same net, at most 16 to a copy. The new flops then sit as deep
# in the tree as their neighbours, and a base net of the tree gains a load
# for every 16 new leaves below it, not one for each. A leaf copy stands
# at its group's centre. The pclk groups are smaller, since the register
# bank's new flops lie farther from the pclk leaves than the base's do.
set leaf_count 0
set branch_count 0
set shared 0
set new_leaves {}
set branches {}
set branch_leaves {}
foreach group $groups {
  lassign $group clock members
  set xs 0.0
  set ys 0.0
  foreach flop $members {
    lassign [center $flop] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  set gx [expr {$xs / [llength $members]}]
  set gy [expr {$ys / [llength $members]}]
  set leaf [lindex [lsort -real -index 1 [lmap candidate [dict get $leaves $clock] {
    lassign [dict get $leaf_center $candidate] lx ly
    list $candidate [expr {abs($lx - $gx) + abs($ly - $gy)}]
  }]] 0 0]

  # Copy the leaf's branch buffer, 16 leaves to a copy
  set parent [[$leaf findITerm A] getNet]
  set branch ""
  foreach iterm [$parent getITerms] {
    if {[$iterm isOutputSignal]} { set branch [$iterm getInst] }
  }
  if {$branch eq "" || ![repeater $branch]} { error "leaf [$leaf getName] has no branch buffer to copy" }
  if {![dict exists $branches $branch] || [dict get $branch_leaves [dict get $branches $branch]] >= $branch_limit} {
    set name "clkbuf_crc_branch_$branch_count"
    set copy [odb::dbInst_create $block [$branch getMaster] $name]
    set net [odb::dbNet_create $block "clknet_crc_branch_$branch_count"]
    $net setSigType CLOCK
    set above [[$branch findITerm A] getNet]
    [$copy findITerm A] connect $above
    [$copy findITerm Y] connect $net
    lassign [$branch getLocation] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    dict set new_insts $name $copy
    dict set existing_nets [$above getName] $above
    lappend new_leaves $copy
    dict set branches $branch $net
    note "Branch $name ([[$branch getMaster] getName]) beside [$branch getName] on [$above getName]"
    incr branch_count
  }
  set hang [dict get $branches $branch]
  dict incr branch_leaves $hang
  set under "under [[lindex [lmap iterm [$hang getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }] 0] getName]"

  # Hang the group on a copy of the leaf
  set name "clkbuf_crc_$leaf_count"
  set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
  set net [odb::dbNet_create $block "clknet_crc_$leaf_count"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $hang
  [$buffer findITerm Y] connect $net
  foreach flop $members { [$flop findITerm CLK] connect $net }
  $buffer setLocation [expr {int($gx)}] [expr {int($gy)}]
  $buffer setPlacementStatus PLACED
  dict set new_insts $name $buffer
  lappend new_leaves $buffer
  note "Leaf $name ([[$leaf getMaster] getName]) like [$leaf getName] $under: [llength $members] flops"
  incr leaf_count
}
note "Flops on base leaves $shared, on new leaves [expr {[dict size $registers] - 1 - $shared}]"

# Trace the base's chains
proc trace_chain {index} {
  global block
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set chain {}
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1 || [string match *dbBTerm* [lindex $loads 0]]} break
    set flop [lindex $loads 0]
    lappend chain $flop
    set net [[$flop findITerm QN] getNet]
  }
  return $chain
}

set chains {}
set chain_clock {}
for {set index 0} {$index < 16} {incr index} {
  set chain [trace_chain $index]
  dict set chains $index $chain
  dict set chain_clock $index [clock_source [[[lindex $chain 0] findITerm CLK] getNet]]
}

# Share each clock's new flops among the nearest chains of that clock
# No chain takes more than its share, so that the longest grows least.
set assigned {}
foreach clock {clk pclk} {
  set flops {}
  dict for {name inst} $registers {
    if {[dict get $clocks $name] eq $clock} { lappend flops $inst }
  }
  set own {}
  dict for {index clock_name} $chain_clock {
    if {$clock_name eq $clock} { lappend own $index }
  }
  if {![llength $own]} { error "no chain of $clock" }

  # Give each chain what brings all of them to one length or the next
  set total [llength $flops]
  foreach index $own { incr total [llength [dict get $chains $index]] }
  set floor [expr {$total / [llength $own]}]
  set longer [expr {$total % [llength $own]}]
  set share {}
  foreach index [lsort -command {apply {{a b} {
    global chains
    expr {[llength [dict get $chains $a]] - [llength [dict get $chains $b]]}
  }}} $own] {
    set target [expr {$floor + ($longer > 0 ? 1 : 0)}]
    if {$longer > 0} { incr longer -1 }
    set room [expr {$target - [llength [dict get $chains $index]]}]
    if {$room < 0} { error "chain $index is longer than the balanced length $target" }
    dict set share $index $room
  }
  set pairs {}
  foreach flop $flops {
    lassign [center $flop] x y
    foreach index $own {
      set best 1e30
      set chain [dict get $chains $index]
      for {set k 0} {$k < [llength $chain]} {incr k 7} {
        lassign [center [lindex $chain $k]] cx cy
        set best [expr {min($best, abs($cx - $x) + abs($cy - $y))}]
      }
      lappend pairs [list $best $flop $index]
    }
  }
  set taken {}
  set load {}
  foreach index $own { dict set load $index 0 }
  foreach pair [lsort -real -index 0 $pairs] {
    lassign $pair distance flop index
    if {[dict exists $taken $flop] || [dict get $load $index] >= [dict get $share $index]} continue
    dict set taken $flop $index
    dict incr load $index
    dict lappend assigned $index $flop
  }
  note "Shared [llength $flops] $clock flops among chains $own: [dict values $load] each"
}

# Find the scan enable nets that can take more loads
# A new flop takes the enable net of the nearest flop whose net has room,
# up to the chain check's 64 loads less a margin.
set enable_limit 40
set enable_nets {}
set enable_load {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $new_set $inst]} continue
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL"} continue
  if {![dict exists $enable_load $net]} {
    set loads 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    dict set enable_load $net $loads
  }
  lappend enable_nets [list {*}[center $inst] $net]
}

proc enable_net {flop} {
  global enable_nets enable_load enable_limit existing_nets
  lassign [center $flop] x y
  set best ""
  set best_distance 1e30
  foreach entry $enable_nets {
    lassign $entry ex ey net
    if {[dict get $enable_load $net] >= $enable_limit} continue
    set distance [expr {abs($ex - $x) + abs($ey - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no scan enable net has room for [$flop getName]" }
  dict incr enable_load $best
  return [tap $best]
}

# Splice each chain's new flops in as one run before its nearest flop
# The run is ordered nearest first, and its last flop feeds the flop it
# went in front of.
set spliced 0
dict for {index flops} $assigned {
  set chain [dict get $chains $index]
  set order {}
  set rest $flops
  lassign [center [lindex $rest 0]] x y
  set target ""
  set best 1e30
  foreach flop $chain {
    lassign [center $flop] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best} {
      set best $distance
      set target $flop
    }
  }
  # Order the run leaf by leaf, nearest first from the target backward
  # Neighbours in the chain then share a leaf, which keeps shift hold short.
  set by_leaf {}
  foreach flop $rest { dict lappend by_leaf [[$flop findITerm CLK] getNet] $flop }
  lassign [center $target] x y
  while {[dict size $by_leaf]} {
    set best 1e30
    set pick ""
    dict for {leaf_net members} $by_leaf {
      foreach flop $members {
        lassign [center $flop] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best} {
          set best $distance
          set pick $leaf_net
        }
      }
    }
    set members [dict get $by_leaf $pick]
    dict unset by_leaf $pick
    while {[llength $members]} {
      set best 1e30
      set nearest 0
      for {set k 0} {$k < [llength $members]} {incr k} {
        lassign [center [lindex $members $k]] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best} {
          set best $distance
          set nearest $k
        }
      }
      set flop [lindex $members $nearest]
      set members [lreplace $members $nearest $nearest]
      set order [linsert $order 0 $flop]
      lassign [center $flop] x y
    }
  }
  set target_input [$target findITerm SI]
  set feed [$target_input getNet]
  dict set existing_nets [$feed getName] $feed
  set first 1
  foreach flop $order {
    if {$first} {
      set feed [tap $feed]
      set first 0
    }
    [$flop findITerm SI] connect $feed
    [$flop findITerm SE] connect [enable_net $flop]
    set feed [[$flop findITerm QN] getNet]
  }
  $target_input disconnect
  $target_input connect $feed
  incr spliced [llength $order]
  note "Chain $index: [llength $order] new flops before [$target getName], [expr {[llength $chain] + [llength $order]}] flops"
}
if {$spliced != [dict size $registers]} { error "spliced $spliced of [dict size $registers] new flops into chains" }

# Write the chains as they now stand
set report [open $::env(FLOW_REPORTS)/scan_chains.txt w]
for {set index 0} {$index < 16} {incr index} {
  set chain [trace_chain $index]
  puts $report "chain $index [dict get $chain_clock $index] [llength $chain] scan_in\[$index\] scan_out\[$index\]"
  foreach inst $chain { puts $report "  [$inst getName]" }
}
close $report

# Legalize the new leaf buffers and write the change's lists
legalize
set touched [open $::env(CRC_TOUCHED) w]
dict for {name net} $existing_nets { puts $touched $name }
foreach leaf $new_leaves { puts $touched [[[$leaf findITerm A] getNet] getName] }
close $touched
set list [open $::env(CRC_CELLS) w]
dict for {name inst} $new_insts { puts $list [$inst getName] }
close $list
note "New cells [dict size $new_insts], new leaves $leaf_count, base nets that gain or lose loads [expr {[dict size $existing_nets] + [llength $new_leaves]}]"
close $log

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
