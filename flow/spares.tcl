# Spare cell groups

source flow/open.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Bound a module's cells between the outline's percentiles
proc module_box {patterns} {
  global block spare_region_span
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
        break
      }
    }
  }
  if {[llength $xs] < 10} { error "spares: no cells match $patterns" }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  lassign $spare_region_span low_percent high_percent
  set low [expr {[llength $xs] * $low_percent / 100}]
  set high [expr {[llength $xs] * $high_percent / 100}]
  list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]
}

# Find the pclk register strip
# The register bank's pclk flops bound the strip whose groups get pclk flops.
set pclk_xs {}
set pclk_ys {}
foreach iterm [[$block findNet pclk] getITerms] {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isSequential]} continue
  lassign [$inst getLocation] x y
  lappend pclk_xs $x
  lappend pclk_ys $y
}
set pclk_box [list [tcl::mathfunc::min {*}$pclk_xs] [tcl::mathfunc::min {*}$pclk_ys] \
                   [tcl::mathfunc::max {*}$pclk_xs] [tcl::mathfunc::max {*}$pclk_ys]]
puts [format "pclk strip %.1f %.1f to %.1f %.1f um, %d flops" {*}[lmap v $pclk_box { expr {$v / double($dbu)} }] [llength $pclk_xs]]

# Note the free-running registers of each clock
# Spare flops go only where such registers stand, so that they join the
# tree's existing leaves and leave its depth and the SRAM leads as they are.
set free_running {}
foreach clock {clk pclk} {
  foreach iterm [[$block findNet $clock] getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isSequential] || [[$iterm getMTerm] getName] ne "CLK"} continue
    if {[string match ICG* [[$inst getMaster] getName]]} continue
    dict lappend free_running $clock [$inst getLocation]
  }
  puts "[llength [dict get $free_running $clock]] free-running registers on $clock"
}
proc near_free_running {clock x y} {
  global free_running spare_flop_reach dbu
  foreach location [dict get $free_running $clock] {
    lassign $location rx ry
    if {abs($rx - $x) + abs($ry - $y) <= $spare_flop_reach * $dbu} { return 1 }
  }
  return 0
}

# Collect the sites: a grid over the core, and a grid at half the pitch
# over each region where changes are likely
lassign $spare_pitch pitch_x pitch_y
set core [$block getCoreArea]
set start_x [expr {[$core xMin] + $pitch_x * $dbu / 2}]
set start_y [expr {[$core yMin] + $pitch_y * $dbu / 2}]

# Centre the grid on the core where the outline asks for it
# The first and last columns and rows then stand equally far from the edges.
if {$spare_grid_centred} {
  set columns [expr {int(ceil([$core dx] / ($pitch_x * $dbu)))}]
  set rows_of_sites [expr {int(ceil([$core dy] / ($pitch_y * $dbu)))}]
  set start_x [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch_x * $dbu) / 2}]
  set start_y [expr {[$core yMin] + ([$core dy] - ($rows_of_sites - 1) * $pitch_y * $dbu) / 2}]
}
set targets {}
for {set y $start_y} {$y < [$core yMax]} {set y [expr {$y + $pitch_y * $dbu}]} {
  for {set x $start_x} {$x < [$core xMax]} {set x [expr {$x + $pitch_x * $dbu}]} {
    lappend targets [list [expr {round($x)}] [expr {round($y)}] grid]
  }
}

# Add half-pitch sites along the pin edges
# The port stages sit by their pins, a quarter pitch inside the core edge.
foreach edge $spare_edge_sites {
  set xs {}
  foreach bterm [$block getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set side [expr {[$box yMin] > [$core yMax] - $dbu ? "north" : ([$box yMax] < [$core yMin] + $dbu ? "south" : "")}]
    if {$side eq $edge && ![string match scan_* [$bterm getName]]} { lappend xs [$box xMin] }
  }
  if {![llength $xs]} { error "spares: no pins on the $edge edge" }
  set y [expr {$edge eq "north" ? [$core yMax] - $pitch_y * $dbu / 4 : [$core yMin] + $pitch_y * $dbu / 4}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  for {set x $x0} {$x <= $x1 + $pitch_x * $dbu / 4} {set x [expr {$x + $pitch_x * $dbu / 2}]} {
    lappend targets [list [expr {round($x)}] [expr {round($y)}] $edge]
  }
  puts [format "edge %-5s sites from %.1f to %.1f um" $edge [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}]]
}
foreach {region patterns} $spare_regions {
  lassign [module_box $patterns] x0 y0 x1 y1
  puts [format "region %-8s %.1f %.1f to %.1f %.1f um" $region {*}[lmap v [list $x0 $y0 $x1 $y1] { expr {$v / double($dbu)} }]]
  set step_x [expr {$pitch_x * $dbu / 2}]
  set step_y [expr {$pitch_y * $dbu / 2}]
  for {set y [expr {$y0 + $step_y / 2}]} {$y < $y1} {set y [expr {$y + $step_y}]} {
    for {set x [expr {$x0 + $step_x / 2}]} {$x < $x1} {set x [expr {$x + $step_x}]} {
      lappend targets [list [expr {round($x)}] [expr {round($y)}] $region]
    }
  }
}

# Note the fixed cells and the blockages of each row
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken {}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} continue
  set box [$inst getBBox]
  foreach y [dict keys $rows] {
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach y [dict keys $rows] {
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
}

# Find a free span of a row near a point
# A span must lie in one row segment within 20 um of the point, and clear
# every fixed cell by a site. Points over an SRAM move to its channel or edge.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
proc free_span {x y width} {
  global rows taken site_width row_height dbu
  set candidates {}
  foreach row_y [dict keys $rows] {
    if {abs($row_y - $y) <= 20 * $dbu} { lappend candidates [list [expr {abs($row_y - $y)}] $row_y] }
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    set row_y [lindex $candidate 1]
    foreach shift {0 1 -1 2 -2 3 -3 4 -4 6 -6 8 -8 12 -12 16 -16 20 -20} {
      set left [expr {$x - $width / 2 + $shift * $dbu}]
      foreach segment [dict get $rows $row_y] {
        lassign $segment low high orient
        set start [expr {$low + (($left - $low + $site_width - 1) / $site_width) * $site_width}]
        if {$start < $low || $start + $width > $high} continue
        set clear 1
        if {[dict exists $taken $row_y]} {
          foreach span [dict get $taken $row_y] {
            lassign $span a b
            if {$start < $b + $site_width && $start + $width + $site_width > $a} { set clear 0; break }
          }
        }
        if {$clear} { return [list $start $row_y $orient] }
      }
    }
  }
  return {}
}

# Find a site for the cell farthest beyond its region's reach
# Where the outline asks for it, a cell that lies within its region's reach
# less the margin of no group gets a group of its own, so that moves after
# this stage leave it within reach. The cells are those of the regions
# with a reach of their own.
set fill_cells {}
if {$spare_fill_margin ne ""} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    foreach {region patterns} $spare_regions {
      if {![dict exists $spare_reach $region]} continue
      foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
          lassign [$inst getLocation] x y
          lappend fill_cells [list $x $y $region [expr {([dict get $spare_reach $region] - $spare_fill_margin) * $dbu}]]
          break
        }
      }
    }
  }
  puts "[llength $fill_cells] cells of regions with a reach of their own"
}
proc fill_targets {} {
  global fill_cells fill_nearest centres filled tried
  set count [llength $centres]
  set worst -1
  set worst_gap 0
  for {set i 0} {$i < [llength $fill_cells]} {incr i} {
    lassign [lindex $fill_cells $i] x y region limit
    lassign [lindex $fill_nearest $i] nearest seen
    foreach centre [lrange $centres $seen end] {
      set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
      if {$distance < $nearest} { set nearest $distance }
    }
    lset fill_nearest $i [list $nearest $count]
    if {$nearest > $limit && $nearest - $limit > $worst_gap && ![dict exists $tried $i]} {
      set worst $i
      set worst_gap [expr {$nearest - $limit}]
    }
  }
  if {$worst < 0 || $filled >= 40} { return {} }
  incr filled
  dict set tried $worst 1
  lassign [lindex $fill_cells $worst] x y region
  return [list [list $x $y fill-$region]]
}
set fill_nearest [lrepeat [llength $fill_cells] [list inf 0]]
set tried {}

# Build and place each group
# Gates and ties are dont_touch, so that repair and fill leave them. Flops
# are fixed but free, since the tree builder stops at a dont_touch flop.
set flop_masters [lrepeat $spare_flops [$db findMaster $spare_flop]]
set other_masters {}
foreach name [concat $spare_gates $spare_ties] {
  set master [$db findMaster $name]
  if {$master eq "NULL"} { error "spares: no cell $name" }
  lappend other_masters $master
}
set group_width [tcl::mathop::+ {*}[lmap master [concat $flop_masters $other_masters] { $master getWidth }]]
set scan_enable [$block findNet scan_en]
set groups 0
set flop_groups 0
set skipped 0
set area 0
set centres {}
set filled 0
set queue $targets
while {1} {
  if {![llength $queue]} {
    set queue [fill_targets]
    if {![llength $queue]} break
  }
  set queue [lassign $queue target]
  lassign $target x y region
  set span [free_span $x $y $group_width]
  if {$span eq ""} {
    incr skipped
    puts [format "skipped %s site at %.1f %.1f um: no free span of a row within 20 um" $region \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    continue
  }
  lassign $span left row_y orient
  lappend centres [list [expr {$left + $group_width / 2}] [expr {$row_y + $row_height / 2}]]
  set group [incr groups]
  set clock [expr {$x >= [lindex $pclk_box 0] && $x <= [lindex $pclk_box 2] && $y >= [lindex $pclk_box 1] && $y <= [lindex $pclk_box 3] ? "pclk" : "clk"}]
  set low [odb::dbNet_create $block spare_${group}_low]
  set high [odb::dbNet_create $block spare_${group}_high]
  set masters $other_masters
  if {[near_free_running $clock $x $row_y]} {
    set masters [concat $flop_masters $other_masters]
    incr flop_groups
  }
  set counts {}
  foreach master $masters {
    set kind [string tolower [regsub {x[0-9a-z]*_ASAP7.*$} [$master getName] ""]]
    if {$kind eq "sdfh"} { set kind flop }
    set name spare_${group}_${kind}[expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    dict incr counts $kind
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $left $row_y
    $inst setPlacementStatus FIRM
    set left [expr {$left + [$master getWidth]}]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    dict lappend taken $row_y [list [lindex [$inst getLocation] 0] [[$inst getBBox] xMax]]

    # Tie every input and leave the outputs open
    # The flops take the high tie, whose net the stitching may change.
    switch -glob [$master getName] {
      SDFH* {
        [$inst findITerm CLK] connect [$block findNet $clock]
        [$inst findITerm SE] connect $scan_enable
        [$inst findITerm D] connect $high
        [$inst findITerm SI] connect $high
      }
      TIELO* {
        [$inst findITerm L] connect $low
        $inst setDoNotTouch 1
      }
      TIEHI* {
        [$inst findITerm H] connect $high
        $inst setDoNotTouch 1
      }
      default {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} { $iterm connect $low }
        }
        $inst setDoNotTouch 1
      }
    }
  }
  $low setDoNotTouch 1
  puts [format "  spare group %3d %-7s %-4s at %.2f %.2f um" $group $region $clock [expr {$x / double($dbu)}] [expr {$row_y / double($dbu)}]]
}
global_connect
puts [format "Placed %d spare groups, %d with flops, %.1f um^2 (%d sites had no room, %d groups filled in)" $groups \
  $flop_groups [expr {$area / double($dbu * $dbu)}] $skipped $filled]

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
