# SLVT share of the final layout, in all and by unit
#
# The specification allows SLVT on at most a quarter of the cells. The
# floorplan check judges the placed design; the clock-tree, global-route and
# routed repairs swap more cells after it, so this check judges the final
# database, with the same count: every core cell, fillers, taps and decaps
# aside.

proc stop {text} {
  puts "FAIL  SLVT check cannot run: $text"
  exit 1
}

if {![file readable $::env(FLOW_IN)]} { stop "no database $::env(FLOW_IN)" }
set limit [expr {[info exists ::env(SLVT_LIMIT)] ? $::env(SLVT_LIMIT) : 25.0}]
read_db $::env(FLOW_IN)
set block [ord::get_db_block]

set cells 0
set slvt 0
set units {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  incr cells
  set unit [lindex [split [string map {\\ ""} [$inst getName]] .] 0]
  if {![string match {u_*} $unit] && ![string match {lane\[*} $unit]} { set unit "top level" }
  dict incr units $unit 0
  dict incr unit_cells $unit
  if {[string match *_SL [$master getName]]} {
    incr slvt
    dict incr units $unit
  }
}
if {$cells == 0} { stop "no core cells in $::env(FLOW_IN)" }

puts [format "%-16s %8s %8s %7s" unit cells SLVT share]
foreach unit [lsort [dict keys $units]] {
  set count [dict get $unit_cells $unit]
  puts [format "%-16s %8d %8d %6.1f%%" $unit $count [dict get $units $unit] [expr {100.0 * [dict get $units $unit] / $count}]]
}
set share [expr {100.0 * $slvt / $cells}]
if {$share <= $limit} {
  puts [format "PASS  SLVT on %.1f%% of %d cells (%d), at most %.1f%%" $share $cells $slvt $limit]
} else {
  puts [format "FAIL  SLVT on %.1f%% of %d cells (%d), more than %.1f%%" $share $cells $slvt $limit]
  exit 1
}
