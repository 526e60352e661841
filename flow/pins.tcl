# Pin placement

source flow/open.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Find the SRAM rows' inner edges
# The result pins stay below the north row, whose SRAMs reach the east edge.
set north_row $die_height
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set bottom [expr {[[$inst getBBox] yMin] / double($dbu)}]
  if {$bottom > $die_height / 2} { set north_row [expr {min($north_row, $bottom)}] }
}
set middle [expr {$die_height / 2}]

proc ports {pattern} {
  lmap port [get_ports $pattern] { get_full_name $port }
}

# Put the pixel stream on the upper west edge, next to ingest
set_io_pin_constraint -region left:[expr {$middle + 5}]-[expr {$die_height - 10}] \
  -pin_names [ports pix_*]
set_io_pin_constraint -group -order -pin_names [ports pix_tdata*]

# Put APB, interrupt, pclk and presetn on the lower west edge
set_io_pin_constraint -region left:10-[expr {$middle - 5}] \
  -pin_names [concat [ports apb_*] irq pclk presetn]
set_io_pin_constraint -group -order -pin_names [ports apb_pwdata*]
set_io_pin_constraint -group -order -pin_names [ports apb_prdata*]

# Put the result stream on the east edge below the north row
set_io_pin_constraint -region right:10-[expr {$north_row - 5}] -pin_names [ports res_*]
set_io_pin_constraint -group -order -pin_names [ports res_tdata*]

# Put clk and rst_n in the middle of the south edge
place_pin -pin_name clk -layer M5 -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [expr {$die_width / 2 + 2}] 0] -force_to_die_boundary

# Put the pclk chain's scan pins at the west end of the south edge
# The pclk chain holds the APB bank's flops, which sit in the west strip.
set pclk_scan {}
set clk_scan {}
for {set i 0} {$i < $scan_chains} {incr i} {
  if {$i in $pclk_chains} {
    lappend pclk_scan "scan_in\[$i\]" "scan_out\[$i\]"
  } else {
    lappend clk_scan "scan_in\[$i\]" "scan_out\[$i\]"
  }
}
set_io_pin_constraint -region bottom:10-40 -pin_names $pclk_scan

# Spread the clk chains' scan pins along the south edge, either side of clk
set half [expr {[llength $clk_scan] / 4 * 2}]
set_io_pin_constraint -region bottom:50-[expr {$die_width / 2 - 10}] \
  -pin_names [lrange $clk_scan 0 [expr {$half - 1}]]
set_io_pin_constraint -region bottom:[expr {$die_width / 2 + 10}]-[expr {$die_width - 10}] \
  -pin_names [concat scan_en [lrange $clk_scan $half end]]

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
