# Scan chain stitching

source flow/open.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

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

# Sort the scan flops and SRAMs by clock
set flops {}
set sources {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set clock_pin [$inst findITerm [expr {[$master isBlock] ? "clk" : "CLK"}]]
  if {![string match SDFH* [$master getName]] && ![$master isBlock] && ![string match DFF* [$master getName]]} continue
  set domain [clock_source [$clock_pin getNet]]
  if {$domain ni {clk pclk}} {
    error "[$inst getName] is clocked from '$domain', not from clk or pclk"
  }
  set domain_of($inst) $domain
  dict lappend sources $domain $inst
  if {[string match SDFH* [$master getName]]} {
    dict lappend flops $domain $inst
  }
}

# Find the flops that receive data from the other clock
# Values spread forward from each clock's registers through logic, and a flop
# whose D input such a value reaches from the other clock is a receiver, such
# as a synchronizer's first stage. No chain may end on one.
set receiver {}
dict for {domain registers} $sources {
  set visited {}
  set queue {}
  foreach inst $registers {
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
        if {[info exists domain_of($inst)]} {
          if {$domain_of($inst) ne $domain && [[$iterm getMTerm] getName] eq "D"} {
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

# Order flops along vertical strips, up one strip and down the next
proc serpentine {insts strip} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set column [expr {int($x / $strip)}]
    set height [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $height $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# Cut a domain's order into balanced chains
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

# Place chains by location
# The pclk chain takes chain 15 and the clk chains the rest, matched west to
# east with their scan inputs on the south edge.
set strip [expr {10 * $dbu}]
set clk_indices {}
for {set i 0} {$i < $scan_chains} {incr i} {
  if {$i ni $pclk_chains} { lappend clk_indices $i }
}
set chains {}
foreach domain {clk pclk} indices [list $clk_indices $pclk_chains] {
  set order [serpentine [dict get $flops $domain] $strip]
  set pins [lsort -integer -index 1 [lmap i $indices {
    list $i [[[lindex [[$block findBTerm "scan_in\[$i\]"] getBPins] 0] getBBox] xMin]
  }]]
  set pins [lmap pin $pins { lindex $pin 0 }]
  foreach index $pins chain [cut $order [llength $indices]] {
    dict set chains $index [list $domain $chain]
  }
}

proc distance {inst bterm} {
  lassign [$inst getLocation] x y
  set box [[lindex [$bterm getBPins] 0] getBBox]
  expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}
}

proc output_net {inst} {
  global block links
  set qn [$inst findITerm QN]
  if {[$qn getNet] eq "NULL"} {
    $qn connect [odb::dbNet_create $block scan_link_[incr links]]
  }
  return [$qn getNet]
}
set links 0

# Stitch each chain
# Chains run from the end nearer the scan input. SDFH has only QN, so the
# shifted data inverts at every flop. The chains are stitched again in
# their final order once the clock tree is built, and that stage writes
# scan_chains.txt, so this order has a report of its own.
set report [open $::env(FLOW_REPORTS)/scan_chains_placed.txt w]
foreach index [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $index] domain chain
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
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

  # Join the scan input
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }

  # Join the scan output and drop its tie cell
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads [lsearch -all -inline -not [lmap iterm [$old getITerms] { $iterm isOutputSignal }] 1]
    if {[llength $loads] == 0} {
      foreach iterm [$old getITerms] { odb::dbInst_destroy [$iterm getInst] }
      odb::dbNet_destroy $old
    }
  }

  puts $report "chain $index $domain [llength $chain] scan_in\[$index\] scan_out\[$index\]"
  foreach inst $chain { puts $report "  [$inst getName]" }
  puts [format "  chain %2d %-4s %5d flops, first %s, last %s" $index $domain [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}
close $report

# Build a buffer tree for scan_en by location
# Each buffer drives at most the outline's number of pins of a cluster that
# halves along its longer side, and the clusters' buffers form the next
# level up to the port.
proc halve {sinks limit} {
  if {[llength $sinks] <= $limit} { return [list $sinks] }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $sinks]
  set middle [expr {[llength $sorted] / 2}]
  concat [halve [lrange $sorted 0 [expr {$middle - 1}]] $limit] [halve [lrange $sorted $middle end] $limit]
}

# Take down buffers and inverter pairs that placement put on scan_en
set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set scan_enable [$block findNet scan_en]
set sinks {}
set queue [list [list $scan_enable 0]]
while {[llength $queue]} {
  lassign [lindex $queue 0] net inverted
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set output [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      lappend queue [list $output [expr {$inverted ^ [string match *INV* $master]}]]
      continue
    }
    if {$inverted} { error "[$iterm getName] reads scan_en inverted" }
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [$inst getLocation] x y }
    lappend sinks [list $iterm $x $y]
  }
  if {$net ne $scan_enable} { odb::dbNet_destroy $net }
}
puts "scan_en reaches [llength $sinks] pins"
set level 0
set buffers 0
while {[llength $sinks] > $scan_enable_fanout} {
  incr level
  set next {}
  foreach cluster [halve $sinks $scan_enable_fanout] {
    set name scan_en_buffer_${level}_[incr buffers]
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block scan_en_${level}_$buffers]
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $cluster { lindex $sink 1 }]] / double([llength $cluster]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $cluster { lindex $sink 2 }]] / double([llength $cluster]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach sink $cluster {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $scan_enable
    lappend next [list [$buffer findITerm A] $x $y]
  }
  set sinks $next
}
global_connect
puts "Buffered scan_en with $buffers buffers in $level levels"

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
