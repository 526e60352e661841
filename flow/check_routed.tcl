# Routed layer and M7 reservation check

proc stop {text} {
  puts "FAIL  routed check cannot run: $text"
  exit 1
}

if {![file readable $::env(FLOW_IN)]} { stop "no database $::env(FLOW_IN)" }
source flow/open.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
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

proc examples {names} {
  set shown [lrange [lsort -unique $names] 0 4]
  expr {[llength $shown] ? " ([join $shown {, }])" : ""}
}

# Rank the metal layers
set levels {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} { dict set levels $layer [$layer getRoutingLevel] }
}
set m7 [$tech findLayer $reserved_layer]
set top_signal [[$tech findLayer [lindex [split $signal_layers -] end]] getRoutingLevel]
set mesh_levels [lmap name $mesh_layers { [$tech findLayer $name] getRoutingLevel }]

# Keep the metal boxes of each via, relative to its origin
proc via_boxes {via} {
  global via_cache levels
  if {![info exists via_cache($via)]} {
    set boxes {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {[dict exists $levels $layer]} { lappend boxes [list $layer [$box xMin] [$box xMax]] }
    }
    set via_cache($via) $boxes
  }
  return $via_cache($via)
}

# Collect the routed shapes by layer
puts "Routed wires"
set signal_m7 {}
set supply_m7 {}
set signal_count {}
set high_nets {}
set mesh_owners {}
set routed 0
set unrouted 0
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {!$supply && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr unrouted }
    continue
  }
  if {!$supply} { incr routed }
  set name [$net getName]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      lassign [$shape getViaXY] x y
      set boxes [lmap box [via_boxes $via] {
        lassign $box layer low high
        list $layer [expr {$x + $low}] [expr {$x + $high}]
      }]
    } else {
      set boxes [list [list [$shape getTechLayer] [$shape xMin] [$shape xMax]]]
    }
    foreach box $boxes {
      lassign $box layer low high
      set level [dict get $levels $layer]
      if {$level in $mesh_levels} { dict set mesh_owners $name $supply }
      if {$supply} {
        if {$layer eq $m7} { lappend supply_m7 [list $low $high $name] }
        continue
      }
      dict incr signal_count $level
      if {$level > $top_signal} { lappend high_nets $name }
      if {$layer eq $m7} { lappend signal_m7 [list $low $high $name] }
    }
  }
}
if {$routed == 0} { stop "no signal net has a wire" }
foreach level [lsort -integer [dict keys $signal_count]] {
  puts [format "info  M%d holds %d signal shapes" $level [dict get $signal_count $level]]
}
puts "info  $routed signal nets routed, $unrouted nets of two or more pins without a wire"

# Collect the special wires
puts "Special wires"
foreach net [$block getNets] {
  set name [$net getName]
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set boxes [lmap box [$sbox getViaBoxes] { list [$box getTechLayer] [$box xMin] [$box xMax] }]
      } else {
        set boxes [list [list [$sbox getTechLayer] [$sbox xMin] [$sbox xMax]]]
      }
      foreach box $boxes {
        lassign $box layer low high
        if {![dict exists $levels $layer]} continue
        set level [dict get $levels $layer]
        if {$level in $mesh_levels} { dict set mesh_owners $name $supply }
        if {!$supply && $level > $top_signal} { lappend high_nets $name }
        if {$layer eq $m7} {
          if {$supply} { lappend supply_m7 [list $low $high $name] } else { lappend signal_m7 [list $low $high $name] }
        }
      }
    }
  }
}
set others [dict keys [dict filter $mesh_owners value 0]]
set supplies [dict keys [dict filter $mesh_owners value 1]]
judge [expr {[llength $high_nets] == 0}] "[llength [lsort -unique $high_nets]] signal nets above M$top_signal[examples $high_nets]"
judge [expr {[llength $supplies] > 0 && [llength $others] == 0}] "[join $mesh_layers { and }] carry [join [lsort $supplies] { and }] and [llength $others] other nets[examples $others]"

# Add the port shapes on M7
set m7_shapes [concat $signal_m7 $supply_m7]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m7} { lappend m7_shapes [list [$box xMin] [$box xMax]] }
    }
  }
}

# Refuse cells that draw on M7 or above
# The track count reads wires and ports only, which holds while no cell or
# SRAM reaches M7.
proc high {box} {
  global levels m7
  set layer [$box getTechLayer]
  expr {[dict exists $levels $layer] && [dict get $levels $layer] >= [$m7 getRoutingLevel]}
}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] { lappend boxes {*}[$mpin getGeometry] }
    }
    foreach box $boxes {
      if {[high $box]} { stop "[$master getName] draws on [[$box getTechLayer] getName], which the track count leaves out" }
    }
  }
}

# Merge the M7 shapes into covered spans
puts "M7 tracks"
set spans {}
foreach box [lsort -integer -index 0 $m7_shapes] {
  lassign $box low high
  if {[llength $spans] && $low <= [lindex $spans end 1]} {
    lset spans end 1 [expr {max($high, [lindex $spans end 1])}]
  } else {
    lappend spans [list $low $high]
  }
}

# Count the M7 tracks that no block shape covers
# A track counts as covered where any shape overlaps its wire width, which
# is how the top's router would see it.
set die [$block getDieArea]
lassign [[$block findTrackGrid $m7] getGridPatternX 0] origin count step
set half [expr {[$m7 getWidth] / 2}]
set tracks 0
set free 0
set span 0
for {set i 0} {$i < $count} {incr i} {
  set x [expr {$origin + $i * $step}]
  if {$x < [$die xMin] || $x > [$die xMax]} continue
  incr tracks
  while {$span < [llength $spans] && [lindex $spans $span 1] <= $x - $half} { incr span }
  if {$span == [llength $spans] || [lindex $spans $span 0] >= $x + $half} { incr free }
}
judge [expr {$tracks > 0 && 3 * $free >= $tracks}] [format "%d of %d M7 tracks (%.1f%%) free of the block's wires over the whole die" $free $tracks [expr {100.0 * $free / max($tracks, 1)}]]

# Rebuild the reserved stripes from the settings
# The stripes follow the power stage's arithmetic, so the check holds even
# after the blockages are taken out for the abstract.
set stripes {}
set period [expr {$reserved_period * $step}]
for {set start $origin} {$start + ($reserved_tracks - 1) * $step <= [$die xMax]} {incr start $period} {
  lappend stripes [list [expr {$start - $half}] [expr {$start + ($reserved_tracks - 1) * $step + $half}]]
}
set blockages 0
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $m7} { incr blockages }
}
puts "info  [llength $stripes] reserved stripes of $reserved_tracks tracks every $reserved_period, $blockages M7 blockages in the database"

# Find shapes inside the stripes
# A shape that overlaps any stripe overlaps the one that holds its left
# edge or the next one.
proc intruders {shapes} {
  global stripes period
  set found {}
  set first [lindex $stripes 0 0]
  foreach shape $shapes {
    lassign $shape low high name
    set index [expr {max(0, ($low - $first) / $period)}]
    foreach stripe [lrange $stripes $index [expr {$index + 1}]] {
      if {$high > [lindex $stripe 0] && $low < [lindex $stripe 1]} { lappend found $name; break }
    }
  }
  return $found
}
set signal_in [intruders $signal_m7]
set supply_in [intruders $supply_m7]
judge [expr {[llength $stripes] > 0 && [llength $signal_in] == 0}] "[llength $signal_in] signal shapes on the reserved stripes[examples $signal_in]"
judge [expr {[llength $stripes] > 0 && [llength $supply_in] == 0}] "[llength $supply_in] supply shapes on the reserved stripes[examples $supply_in]"

if {$failures} {
  puts "FAIL  routed check: $failures failures"
  exit 1
}
puts "PASS  routed check"
