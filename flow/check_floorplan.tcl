# Floorplan and scan check

source flow/open.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc judge {ok text} {
  global failures
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

proc microns {value} {
  global dbu
  expr {$value / double($dbu)}
}

proc area {master} {
  global dbu
  expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}
}

# Hold the flow's settings to the targets
puts "Settings"
judge [expr {$core_utilization == 0.62}] "starting utilization setting $core_utilization is 0.62"
judge [expr {$core_aspect == 1.5}] "aspect setting $core_aspect is 1.5"
judge [expr {[lindex [split $signal_layers -] end] eq "M7"}] "signal layers $signal_layers end at M7"
judge [expr {[lindex [split $clock_layers -] end] eq "M7"}] "clock layers $clock_layers end at M7"
judge [expr {$mesh_layers eq {M8 M9}}] "power mesh on $mesh_layers"
judge [expr {3 * $reserved_tracks >= $reserved_period}] "$reserved_tracks of every $reserved_period M7 tracks reserved"
judge [expr {$scan_chains == 16}] "$scan_chains scan chains"

# Measure the outline
puts "Outline"
set die [$block getDieArea]
set core [$block getCoreArea]
set die_ratio [expr {[$die dx] / double([$die dy])}]
set core_ratio [expr {[$core dx] / double([$core dy])}]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
judge [expr {abs($die_ratio - 1.5) <= 0.005}] [format "die %.2f x %.2f um, ratio %.4f" [microns [$die dx]] [microns [$die dy]] $die_ratio]
judge [expr {abs($core_ratio - 1.5) <= 0.005}] [format "core %.2f x %.2f um, ratio %.4f" [microns [$core dx]] [microns [$core dy]] $core_ratio]

# Size the synthesized netlist with its scan flops
# Every DFFHQNx<n> of the netlist counts as the SDFHx<n> that replaces it.
set netlist [open $::env(CHECK_NETLIST)]
set start_area 0.0
set counted 0
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s+(\w+)\s+\S+\s+\($} $line -> name]} continue
  regsub {^DFFHQNx(\d)} $name {SDFHx\1} name
  set master [$db findMaster $name]
  if {$master eq "NULL"} { error "netlist cell $name has no LEF" }
  set start_area [expr {$start_area + [area $master]}]
  incr counted
}
close $netlist
set start [expr {$start_area / $core_area}]
judge [expr {$counted > 0 && abs($start - 0.62) <= 0.005}] [format "starting utilization %.2f%% (%d cells and SRAMs, %.1f um2 with scan)" [expr {100 * $start}] $counted $start_area]

# Report the placed utilization
set placed_area 0.0
foreach inst [$block getInsts] {
  set placed_area [expr {$placed_area + [area [$inst getMaster]]}]
}
puts [format "info  placed utilization %.2f%% with taps and repair" [expr {100 * $placed_area / $core_area}]]

# Hold the SLVT share to a quarter of the cells
set core_cells 0
set slvt_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} { continue }
  incr core_cells
  if {[string match *_SL [$master getName]]} { incr slvt_count }
}
set slvt_share [expr {$core_cells > 0 ? 100.0 * $slvt_count / $core_cells : 100.0}]
judge [expr {$core_cells > 0 && $slvt_share <= 25.0}] [format "SLVT on %.1f%% of %d cells, at most 25%%" $slvt_share $core_cells]

# Check the SRAMs
puts "SRAMs"
set srams [lsearch -all -inline -exact -index 1 [lmap inst [$block getInsts] { list $inst [[$inst getMaster] getName] }] fakeram7_256x256]
set srams [lmap item $srams { lindex $item 0 }]
judge [expr {[llength $srams] == 13}] "[llength $srams] SRAMs"
set core_top [$core yMax]
set core_bottom [$core yMin]
set frame_east 0
set depth_west [$core xMax]
foreach inst $srams {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  judge [expr {$orient in {R0 MY MX R180}}] "$name stands upright ($orient)"
  judge [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}] "$name lies in the core"
  set north [expr {$core_top - [$box yMax] < 0.1 * $dbu}]
  set south [expr {[$box yMin] - $core_bottom < 0.1 * $dbu}]
  if {[regexp -nocase {frame.*?(\d+).*?(\d+)} $name -> group bank]} {
    judge [expr {$group == 0 ? $north : $south}] "$name of group $group on the [expr {$group == 0 ? "north" : "south"}] row"
    set frame_east [expr {max($frame_east, [$box xMax])}]
  } else {
    judge [expr {$north || $south}] "$name on a row"
    set depth_west [expr {min($depth_west, [$box xMin])}]
  }

  # Look across the pin edge for a channel
  set pins_west [expr {$orient in {R0 MX}}]
  set edge [expr {$pins_west ? [$box xMin] : [$box xMax]}]
  set clear [expr {$pins_west ? $edge - [$core xMin] : [$core xMax] - $edge}]
  foreach other $srams {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
    if {$pins_west && [$other_box xMax] <= $edge} { set clear [expr {min($clear, $edge - [$other_box xMax])}] }
    if {!$pins_west && [$other_box xMin] >= $edge} { set clear [expr {min($clear, [$other_box xMin] - $edge)}] }
  }
  judge [expr {$clear >= 10 * $dbu}] [format "%s faces a channel of %.2f um" $name [microns $clear]]
}
judge [expr {$frame_east <= $depth_west}] "frame banks lie west of the depth banks"

# Check the keep-outs around the SRAMs
set halo [expr {round($macro_halo * $dbu)}]
judge [expr {$macro_halo >= 1.0}] "halo of $macro_halo um"
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach sram $srams {
    set keep [$sram getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr intruders
      if {$intruders <= 5} { puts "      [$inst getName] lies within the halo of [$sram getName]" }
    }
  }
}
judge [expr {$intruders == 0}] "$intruders cells within the SRAM halos"
set rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach sram $srams {
    set keep [$sram getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr rows
    }
  }
}
judge [expr {$rows == 0}] "$rows rows within the SRAM halos"

# Check the pin sides
puts "Pins"
set sides {
  pix_* west apb_* west irq west pclk west presetn west
  res_* east clk south rst_n south scan_* south
}
set misplaced 0
set unmatched 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    puts "      $name has no pin"
    incr misplaced
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set gaps [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set side [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
  set wanted ""
  foreach {pattern edge} $sides {
    if {[string match $pattern $name]} { set wanted $edge; break }
  }
  if {$wanted eq ""} {
    puts "      $name has no side in the check"
    incr unmatched
  } elseif {$side ne $wanted} {
    puts "      $name lies on the $side edge, not the $wanted edge"
    incr misplaced
  }
  if {$name in {clk rst_n} && abs($x - [$die xMax] / 2) > [$die dx] / 6} {
    puts "      $name lies outside the middle third of the south edge"
    incr misplaced
  }
}
judge [expr {$misplaced == 0 && $unmatched == 0}] "signal ports on their edges"

# Check the supply layers
puts "Layers"
set supply_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} continue
      dict set supply_layers [[$sbox getTechLayer] getName] [$net getName] 1
    }
  }
}
foreach layer {M8 M9} {
  judge [expr {[dict exists $supply_layers $layer VDD] && [dict exists $supply_layers $layer VSS]}] "VDD and VSS straps on $layer"
}
set signal_wires 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} { incr signal_wires }
}
if {$signal_wires} {
  error "$signal_wires nets are routed: their layers need a routed-design check"
}
puts "info  no signal net is routed yet"

# Count the M7 tracks that stay free
set m7 [$tech findLayer M7]
lassign [[$block findTrackGrid $m7] getGridPatternX 0] origin count step
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m7} continue
  if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} continue
  lappend blocked [list [$box xMin] [$box xMax]]
}
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] eq $m7} { lappend straps [list [$sbox xMin] [$sbox xMax]] }
    }
  }
}
set half [expr {[$m7 getWidth] / 2}]
set free 0
set tracks 0
for {set i 0} {$i < $count} {incr i} {
  set x [expr {$origin + $i * $step}]
  if {$x < [$die xMin] || $x > [$die xMax]} continue
  incr tracks
  set reserved 0
  foreach range $blocked {
    if {$x - $half >= [lindex $range 0] && $x + $half <= [lindex $range 1]} { set reserved 1; break }
  }
  foreach range $straps {
    if {$x + $half > [lindex $range 0] && $x - $half < [lindex $range 1]} { set reserved 0; break }
  }
  incr free $reserved
}
judge [expr {$tracks > 0 && 3 * $free >= $tracks}] [format "%d of %d M7 tracks (%.1f%%) free of the block's wires" $free $tracks [expr {100.0 * $free / max($tracks, 1)}]]

# Follow the scan chains
puts "Scan"
proc clock_source {net} {
  global clock_of
  if {[info exists clock_of($net)]} { return $clock_of($net) }
  set source ""
  foreach bterm [$net getBTerms] { set source [$bterm getName] }
  if {$source eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set input [[$iterm getInst] findITerm CLK]
      if {$input eq "NULL"} { set input [[$iterm getInst] findITerm A] }
      if {$input ne "NULL" && [$input getNet] ne "NULL"} { set source [clock_source [$input getNet]] }
    }
  }
  set clock_of($net) $source
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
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

# Find the scan inputs and ports that a net reaches through buffers
proc scan_loads {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found $bterm }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[repeater $inst]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

set in_chain {}
set lengths {}
set last {}
for {set index 0} {$index < 16} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set chain {}
  set domains {}
  set end ""
  while {$net ne "NULL"} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      puts "      chain $index branches or stops after [llength $chain] flops: [lmap load $loads { $load getName }]"
      break
    }
    set next [lindex $loads 0]
    if {[string match *dbBTerm* $next]} {
      if {[$next getName] eq "scan_out\[$index\]"} { set end [$next getName] }
      break
    }
    if {[dict exists $in_chain $next]} break
    dict set in_chain $next $index
    lappend chain $next
    dict set domains [clock_source [[$next findITerm CLK] getNet]] 1
    set net [[$next findITerm QN] getNet]
  }
  set domain [expr {$index in $pclk_chains ? "pclk" : "clk"}]
  judge [expr {$end ne "" && [dict keys $domains] eq $domain}] \
    "chain $index: [llength $chain] flops on [join [dict keys $domains] {, }] to [expr {$end eq {} ? {no port} : $end}]"
  dict lappend lengths $domain [llength $chain]
  dict set last $index [lindex $chain end]

  # Hold the chain's ports to the chain's clock in the constraints
  foreach {port paths} [list "scan_in\[$index\]" [find_timing_paths -from [get_ports "scan_in\[$index\]"] -path_delay max] \
                            "scan_out\[$index\]" [find_timing_paths -to [get_ports "scan_out\[$index\]"] -path_delay max]] {
    set clocks [lsort -unique [lmap path $paths { get_name [$path target_clk] }]]
    judge [expr {$clocks eq $domain}] "$port timed on [expr {$clocks eq {} ? {no clock} : $clocks}]"
  }
}
judge [expr {[dict size $in_chain] == $scan_flops}] "[dict size $in_chain] of $scan_flops scan flops in chains"
dict for {domain counts} $lengths {
  set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
  judge [expr {$spread <= 1}] "$domain chains of [tcl::mathfunc::min {*}$counts] to [tcl::mathfunc::max {*}$counts] flops"
}

# Find flops that receive from the other clock
set sources {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set pin [$inst findITerm [expr {[$master isBlock] ? "clk" : "CLK"}]]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  if {!([$master isBlock] || [string match DFF* [$master getName]] || [string match SDFH* [$master getName]])} continue
  set domain_of($inst) [clock_source [$pin getNet]]
  dict lappend sources $domain_of($inst) $inst
}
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
        if {[info exists domain_of($inst)]} {
          if {$domain_of($inst) ne $domain && [[$iterm getMTerm] getName] eq "D"} { dict set receiver $inst 1 }
          continue
        }
        if {[[$inst getMaster] isSequential]} continue
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
        }
      }
    }
    set queue $next
  }
}
set ends 0
dict for {index inst} $last {
  if {$inst ne "" && [dict exists $receiver $inst]} {
    puts "      chain $index ends on [$inst getName], which receives from the other clock"
    incr ends
  }
}
judge [expr {[dict size $receiver] > 0 && $ends == 0}] "no chain ends on one of [dict size $receiver] receiving flops"

# Check the scan enable tree
set enables 0
set widest 0
set queue [list [$block findNet scan_en]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SE"} {
      incr enables
    } elseif {[repeater $inst]} {
      lappend queue [[$inst findITerm Y] getNet]
    }
  }
  set widest [expr {max($widest, $loads)}]
}
judge [expr {$enables >= $scan_flops && $widest <= 64}] "scan_en reaches $enables enable pins, at most $widest loads a net"

puts [expr {$failures ? "$failures failures" : "floorplan check passed"}]
if {$failures} { exit 1 }
