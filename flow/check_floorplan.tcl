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

# Take the targets of the outline
# The check keeps its own copy of each outline's shape and pin edges, so
# that a wrong setting of the flow cannot pass it.
set targets {
  wide {
    aspect 1.5
    edges {
      pix_* west apb_* west irq west pclk west presetn west
      res_* east clk south rst_n south scan_* south
    }
    middle_third {clk rst_n}
    rows 1
    north_strip 0.0
    halves {}
    band_pins {}
    free_end_pins {}
  }
  square {
    aspect 1.0
    edges {
      pix_* north apb_* north irq north pclk north presetn north
      {scan_in\[15\]} north {scan_out\[15\]} north
      res_* south clk west rst_n west scan_* south
    }
    middle_third {}
    rows 1
    north_strip 24.0
    halves {
      pix_* west apb_* east irq east pclk east presetn east
      {scan_in\[15\]} east {scan_out\[15\]} east
    }
    band_pins {clk rst_n}
    free_end_pins {res_*}
  }
}
if {![dict exists $targets $outline]} { error "the floorplan check has no targets for outline $outline" }
set target [dict get $targets $outline]

# Hold the flow's settings to the targets
puts "Settings ($outline outline)"
judge [expr {$core_utilization == 0.62}] "starting utilization setting $core_utilization is 0.62"
judge [expr {$core_aspect == [dict get $target aspect]}] "aspect setting $core_aspect is [dict get $target aspect]"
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
if {[dict get $target aspect] == 1.5} {
  judge [expr {abs($die_ratio - 1.5) <= 0.005}] [format "die %.2f x %.2f um, ratio %.4f" [microns [$die dx]] [microns [$die dy]] $die_ratio]
  judge [expr {abs($core_ratio - 1.5) <= 0.005}] [format "core %.2f x %.2f um, ratio %.4f" [microns [$core dx]] [microns [$core dy]] $core_ratio]
} else {
  set width [microns [$die dx]]
  set height [microns [$die dy]]
  judge [expr {abs($width - $height) <= 0.27}] [format "die %.2f x %.2f um, square within a row (%.2f um apart)" $width $height [expr {abs($width - $height)}]]
  judge [expr {$width <= 303.56 && $height <= 303.56 && $width * $height <= 92152}] \
    [format "die of %.1f um2, at most 92,152 um2 and 303.56 um a side" [expr {$width * $height}]]
  puts [format "info  core %.2f x %.2f um" [microns [$core dx]] [microns [$core dy]]]
}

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
  set north [expr {abs($core_top - [dict get $target north_strip] * $dbu - [$box yMax]) < 0.1 * $dbu}]
  set south [expr {[$box yMin] - $core_bottom < 0.1 * $dbu}]
  set rows [dict get $target rows]
  if {[regexp -nocase {frame.*?(\d+).*?(\d+)} $name -> group bank]} {
    if {$rows} {
      judge [expr {$group == 0 ? $north : $south}] "$name of group $group on the [expr {$group == 0 ? "north" : "south"}] row"
    }
    set frame_east [expr {max($frame_east, [$box xMax])}]
  } else {
    if {$rows} {
      judge [expr {$north || $south}] "$name on a row"
    }
    set depth_west [expr {min($depth_west, [$box xMin])}]
  }

  # Keep two halos between SRAMs
  foreach other $srams {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    set gap_x [expr {max([$other_box xMin] - [$box xMax], [$box xMin] - [$other_box xMax])}]
    set gap_y [expr {max([$other_box yMin] - [$box yMax], [$box yMin] - [$other_box yMax])}]
    if {max($gap_x, $gap_y) < 2 * $macro_halo * $dbu - 1} {
      judge 0 [format "%s clears %s by %.2f um, under two halos" $name [$other getName] [microns [expr {max($gap_x, $gap_y)}]]]
    }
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

# Find the band between the rows and the south row's east end
set band_low [$core yMin]
set band_high [$core yMax]
set south_end [$core xMin]
foreach inst $srams {
  set box [$inst getBBox]
  if {[$box yMin] - $core_bottom < 0.1 * $dbu} {
    set band_low [expr {max($band_low, [$box yMax])}]
    set south_end [expr {max($south_end, [$box xMax])}]
  } else {
    set band_high [expr {min($band_high, [$box yMin])}]
  }
}
puts [format "info  band between the rows %.2f to %.2f um, south row ends at %.2f um" \
  [microns $band_low] [microns $band_high] [microns $south_end]]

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
set sides [dict get $target edges]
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
  } elseif {$side ni $wanted} {
    puts "      $name lies on the $side edge, not the [join $wanted { or }] edge"
    incr misplaced
  }
  set along [expr {$side in {south north} ? $x - [$die xMax] / 2 : $y - [$die yMax] / 2}]
  set length [expr {$side in {south north} ? [$die dx] : [$die dy]}]
  if {$name in [dict get $target middle_third] && abs($along) > $length / 6} {
    puts "      $name lies outside the middle third of the $side edge"
    incr misplaced
  }
  foreach {pattern half} [dict get $target halves] {
    if {![string match $pattern $name]} continue
    set west_half [expr {$x < ([$die xMin] + [$die xMax]) / 2}]
    if {$west_half != ($half eq "west")} {
      puts "      $name lies outside the $half half of its edge"
      incr misplaced
    }
    break
  }
  if {$name in [dict get $target band_pins]} {
    set third [expr {($band_high - $band_low) / 3}]
    if {$y < $band_low + $third || $y > $band_high - $third} {
      puts "      $name lies outside the middle third of the band between the rows"
      incr misplaced
    }
  }
  foreach pattern [dict get $target free_end_pins] {
    if {[string match $pattern $name] && $x < $south_end} {
      puts "      $name lies west of the south row's east end"
      incr misplaced
    }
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
source flow/check_chains.tcl

puts [expr {$failures ? "$failures failures" : "floorplan check passed"}]
if {$failures} { exit 1 }
