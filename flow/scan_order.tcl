# Scan chain order by clock leaf

source flow/open.tcl
set block [ord::get_db_block]

# Tell buffers and inverters by their one input and one output
proc repeater {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} { return 0 }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    if {[$mterm getIoType] eq "INPUT"} { incr inputs }
    if {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
  }
  expr {$inputs == 1 && $outputs == 1}
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Gather the scan flops below each clock net
# A clock net's loads are scan flops, buffers and inverters of the tree, and
# clock gates, whose output starts a subtree of its own. SRAMs and flops
# without scan end the walk.
proc gather {net} {
  global below children
  if {[info exists below($net)]} { return $below($net) }
  set flops {}
  set nets {}
  set x 0
  set y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lassign [$inst getLocation] inst_x inst_y
      lappend flops $inst
      set x [expr {$x + $inst_x}]
      set y [expr {$y + $inst_y}]
      incr count
      continue
    }
    set gate [expr {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"}]
    if {!$gate && ![repeater $inst]} continue
    set output [output_of $inst]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    lassign [gather [$output getNet]] sub_count sub_x sub_y
    if {$sub_count == 0} continue
    lappend nets [$output getNet]
    set x [expr {$x + $sub_x * $sub_count}]
    set y [expr {$y + $sub_y * $sub_count}]
    incr count $sub_count
  }
  set children($net) [list $flops $nets]
  if {$count} {
    set below($net) [list $count [expr {$x / double($count)}] [expr {$y / double($count)}]]
  } else {
    set below($net) {0 0 0}
  }
  return $below($net)
}

proc gap {x y other_x other_y} {
  expr {abs($x - $other_x) + abs($y - $other_y)}
}

# Order a tree's flops, nearest branch first
# Each clock net's own flops stay together and are taken nearest first, so
# that neighbours in the order share a leaf buffer, and the order moves on to
# the nearest unvisited branch. Neighbours across leaves then mostly share
# the buffer one level up.
proc walk {net} {
  global children below order here_x here_y clock_net
  lassign $children($net) flops nets
  set items [lmap child $nets { list branch $child {*}[lrange $below($child) 1 2] }]
  if {[llength $flops]} {
    set own_x 0
    set own_y 0
    foreach inst $flops {
      lassign [$inst getLocation] inst_x inst_y
      set own_x [expr {$own_x + $inst_x}]
      set own_y [expr {$own_y + $inst_y}]
    }
    lappend items [list leaf $flops [expr {$own_x / double([llength $flops])}] [expr {$own_y / double([llength $flops])}]]
  }
  while {[llength $items]} {
    set best 0
    set best_gap {}
    for {set i 0} {$i < [llength $items]} {incr i} {
      lassign [lindex $items $i] kind what x y
      set distance [gap $here_x $here_y $x $y]
      if {$best_gap eq "" || $distance < $best_gap} {
        set best $i
        set best_gap $distance
      }
    }
    lassign [lindex $items $best] kind what
    set items [lreplace $items $best $best]
    if {$kind eq "branch"} {
      walk $what
      continue
    }
    set left $what
    while {[llength $left]} {
      set best 0
      set best_gap {}
      for {set i 0} {$i < [llength $left]} {incr i} {
        lassign [[lindex $left $i] getLocation] x y
        set distance [gap $here_x $here_y $x $y]
        if {$best_gap eq "" || $distance < $best_gap} {
          set best $i
          set best_gap $distance
        }
      }
      set inst [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend order $inst
      set clock_net($inst) $net
      lassign [$inst getLocation] here_x here_y
    }
  }
}

# Order the flops of each clock from the west end of the scan pins
set flops {}
set scan_pins [lsort -integer -index 1 [lmap bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list $bterm [$box xMin] [$box yMin]
}]]
lassign [lindex $scan_pins 0] -> start_x start_y
foreach domain {clk pclk} {
  set root [[$block findBTerm $domain] getNet]
  gather $root
  set order {}
  set here_x $start_x
  set here_y $start_y
  walk $root
  dict set flops $domain $order
  foreach inst $order { set domain_of($inst) $domain }
  puts "$domain: [llength $order] scan flops below [llength [lsort -unique [lmap inst $order { set clock_net($inst) }]]] clock nets"
}

# Trace a clock net back to its port through gates and buffers
proc clock_source {net} {
  global clock_of
  if {[info exists clock_of($net)]} { return $clock_of($net) }
  set source ""
  foreach bterm [$net getBTerms] { set source [$bterm getName] }
  if {$source eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set input [$driver findITerm CLK]
      if {$input eq "NULL"} { set input [$driver findITerm A] }
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set source [clock_source [$input getNet]]
      }
    }
  }
  set clock_of($net) $source
  return $source
}

# Sort the registers and SRAMs by clock
# Every scan flop must have been reached from its own clock's port.
set sources {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match SDFH* [$master getName]] && ![$master isBlock] && ![string match DFF* [$master getName]]} continue
  set clock_pin [$inst findITerm [expr {[$master isBlock] ? "clk" : "CLK"}]]
  set domain [clock_source [$clock_pin getNet]]
  if {$domain ni {clk pclk}} {
    error "[$inst getName] is clocked from '$domain', not from clk or pclk"
  }
  if {[string match SDFH* [$master getName]] && (![info exists domain_of($inst)] || $domain_of($inst) ne $domain)} {
    error "[$inst getName] on $domain was not reached from its clock's tree"
  }
  set register_domain($inst) $domain
  dict lappend sources $domain $inst
}

# Find the flops that receive data from the other clock
# Values spread forward from each clock's registers through logic, and a flop
# whose D input such a value reaches from the other clock is a receiver, such
# as a synchronizer's first stage. No chain may end on one.
set receiver {}
dict for {domain members} $sources {
  set visited {}
  set queue {}
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend queue [$iterm getNet] }
    }
  }
  while {[llength $queue]} {
    set next {}
    foreach net $queue {
      if {[dict exists $visited $net]} continue
      dict set visited $net 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[info exists register_domain($inst)]} {
          if {$register_domain($inst) ne $domain && [[$iterm getMTerm] getName] eq "D"} {
            dict set receiver $inst 1
          }
          continue
        }
        if {[$master isSequential] || [$master isBlock]} continue
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
        }
      }
    }
    set queue $next
  }
}
puts "Found [dict size $receiver] flops that receive from the other clock"

# Keep the spare flops and irq off the chain ends too
# A metal-only change may bring data from the other clock into their D
# inputs, and it can't restitch the chains.
foreach inst [$block getInsts] {
  foreach pattern $chain_end_barred {
    if {[string match $pattern [$inst getName]]} { dict set receiver $inst 1 }
  }
}
puts "Kept [dict size $receiver] flops off the chain ends"

# Cut each clock's order into balanced chains
# The pclk chain keeps chain 15 and the clk chains take the rest. Each chain
# holds a run of the order, and the chains are matched west to east with
# their scan inputs on the south edge.
proc cut {order count} {
  set chains {}
  set total [llength $order]
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last [expr {($i + 1) * $total / $count - 1}]
    lappend chains [lrange $order $first $last]
  }
  return $chains
}

proc mean_x {insts} {
  set x 0
  foreach inst $insts { set x [expr {$x + [lindex [$inst getLocation] 0]}] }
  expr {$x / double([llength $insts])}
}

set clk_indices {}
for {set i 0} {$i < $scan_chains} {incr i} {
  if {$i ni $pclk_chains} { lappend clk_indices $i }
}
set chains {}
foreach domain {clk pclk} indices [list $clk_indices $pclk_chains] {
  set pins [lsort -integer -index 1 [lmap i $indices {
    list $i [[[lindex [[$block findBTerm "scan_in\[$i\]"] getBPins] 0] getBBox] xMin]
  }]]
  set pieces [lsort -real -index 0 [lmap chain [cut [dict get $flops $domain] [llength $indices]] {
    list [mean_x $chain] $chain
  }]]
  foreach pin $pins piece $pieces {
    dict set chains [lindex $pin 0] [list $domain [lindex $piece 1]]
  }
}

# Find where each chain meets its ports
# A scan input reaches its first flop through its port buffer, and a scan
# output is driven through its port buffer. Both buffers stay, so a chain
# starts on the net after the input's buffer and ends on the output
# buffer's input.
proc head_net {index} {
  global block
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  while {1} {
    set next NULL
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [$inst isDoNotTouch] && [repeater $inst]} { set next [[output_of $inst] getNet] }
    }
    if {$next eq "NULL"} { return $net }
    set net $next
  }
}

proc tail_load {index} {
  global block
  set load [$block findBTerm "scan_out\[$index\]"]
  set net [$load getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || ![$driver isDoNotTouch] || ![repeater $driver]} break
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set load $iterm }
    }
    set net [$load getNet]
  }
  return $load
}

# Connect or free a chain end, which may sit on a held port buffer
proc attach {load net} {
  if {[string match *dbBTerm* $load]} {
    $load disconnect
    if {$net ne "NULL"} { $load connect $net }
    return
  }
  set inst [$load getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $load disconnect
  if {$net ne "NULL"} { $load connect $net }
  $inst setDoNotTouch $held
}

# Take down the old chains
# Every chain end and scan input is let go. Buffers that repair put on the
# old links and that now drive nothing are removed, back to the flop or
# port buffer that drives them.
set heads {}
set tails {}
set loose {}
for {set i 0} {$i < $scan_chains} {incr i} {
  dict set heads $i [head_net $i]
  set load [tail_load $i]
  dict set tails $i $load
  if {[$load getNet] ne "NULL"} { lappend loose [$load getNet] }
  attach $load NULL
}
foreach domain {clk pclk} {
  foreach inst [dict get $flops $domain] {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      lappend loose [$si getNet]
      $si disconnect
    }
  }
}

proc idle {net} {
  if {[llength [$net getBTerms]]} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return 0 }
  }
  return 1
}

set removed 0
while {[llength $loose]} {
  set net [lindex $loose end]
  set loose [lrange $loose 0 end-1]
  if {![idle $net]} continue
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "NULL" || [$driver isDoNotTouch] || ![repeater $driver]} continue
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend loose [$iterm getNet] }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
}
puts "Took down the old chains and $removed buffers on their links"

proc output_net {inst} {
  global block links
  set qn [$inst findITerm QN]
  if {[$qn getNet] eq "NULL"} {
    $qn connect [odb::dbNet_create $block scan_order_link_[incr links]]
  }
  return [$qn getNet]
}
set links 0

proc distance {inst bterm} {
  lassign [$inst getLocation] x y
  set box [[lindex [$bterm getBPins] 0] getBBox]
  expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}
}

# Stitch each chain
# Chains run from the end nearer the scan input. SDFH has only QN, so the
# shifted data inverts at every flop.
set report [open $::env(FLOW_REPORTS)/scan_chains.txt w]
set shared 0
set joins 0
foreach index [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $index] domain chain
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  if {[distance [lindex $chain end] $scan_in] < [distance [lindex $chain 0] $scan_in]} {
    set chain [lreverse $chain]
  }

  # Keep receivers off the chain's end
  if {[dict exists $receiver [lindex $chain end]]} {
    for {set k [expr {[llength $chain] - 2}]} {$k >= 0} {incr k -1} {
      if {![dict exists $receiver [lindex $chain $k]]} break
    }
    if {$k < 0} { error "chain $index holds only receivers" }
    set chain [concat [lreplace $chain $k $k] [list [lindex $chain $k]]]
  }

  set net [dict get $heads $index]
  set previous ""
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
    if {$previous ne ""} {
      incr joins
      if {$clock_net($previous) eq $clock_net($inst)} { incr shared }
    }
    set previous $inst
  }
  attach [dict get $tails $index] $net

  puts $report "chain $index $domain [llength $chain] scan_in\[$index\] scan_out\[$index\]"
  foreach inst $chain { puts $report "  [$inst getName]" }
  puts [format "  chain %2d %-4s %5d flops, first %s, last %s" $index $domain [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}
close $report
puts [format "%d of %d links join flops on the same clock net (%.1f%%)" $shared $joins [expr {100.0 * $shared / $joins}]]

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
