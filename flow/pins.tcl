# Pin placement

source flow/open.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

proc ports {pattern} {
  lmap port [get_ports $pattern] { get_full_name $port }
}

# Sort the scan pins by clock
set pclk_scan {}
set clk_scan {}
for {set i 0} {$i < $scan_chains} {incr i} {
  if {$i in $pclk_chains} {
    lappend pclk_scan "scan_in\[$i\]" "scan_out\[$i\]"
  } else {
    lappend clk_scan "scan_in\[$i\]" "scan_out\[$i\]"
  }
}

# Place the pins on the outline's edges
source flow/$outline/pins.tcl

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 5 -min_distance 2 -min_distance_in_tracks

# Report the edges
set sides {}
foreach bterm [$block getBTerms] {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set gaps [list west $x east [expr {$die_width - $x}] south $y north [expr {$die_height - $y}]]
  set side [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
  regsub {_.*|\[.*} [$bterm getName] {} group
  dict incr sides "$group $side"
}
dict for {key count} $sides { puts [format "  %-10s %-6s %3d pins" {*}$key $count] }

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
