# Pin edges of the square outline

# Find the result packer's corner
# The south row's east end, or the corner under the short depth column, is
# free of SRAMs, and the packer and its pins sit there.
set packer_west 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] / double($dbu) < $die_height / 4} {
    set packer_west [expr {max($packer_west, [$box xMax] / double($dbu))}]
  }
}
puts [format "Result packer's corner from %.2f um" $packer_west]

# Put the pixel stream on the west half of the north edge, over ingest
set middle_x [expr {$die_width / 2}]
set_io_pin_constraint -region top:10-[expr {$middle_x - 5}] -pin_names [ports pix_*]
set_io_pin_constraint -group -order -pin_names [ports pix_tdata*]

# Put APB, interrupt, pclk and presetn on the east half of the north edge
# The pclk chain's scan pins go with them, since the chain holds the
# register bank's flops.
set_io_pin_constraint -region top:[expr {$middle_x + 5}]-[expr {$die_width - 10}] \
  -pin_names [concat [ports apb_*] irq pclk presetn $pclk_scan]
set_io_pin_constraint -group -order -pin_names [ports apb_pwdata*]
set_io_pin_constraint -group -order -pin_names [ports apb_prdata*]

# Put the result stream on the south edge at the packer's corner
set_io_pin_constraint -region bottom:[expr {$packer_west + 2}]-[expr {$die_width - 8}] -pin_names [ports res_*]
set_io_pin_constraint -group -order -pin_names [ports res_tdata*]

# Put clk and rst_n where the logic's middle meets an edge
# With rows, that is the west edge between the rows. With columns, the west
# edge is an SRAM's back, and the pins go to the south edge below the lanes.
set clock_pin_edge [dict get $pin_edges clk]
if {$clock_pin_edge eq "west"} {
  set north_row $die_height
  set south_row 0.0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] / double($dbu) > $die_height / 2} {
      set north_row [expr {min($north_row, [$box yMin] / double($dbu))}]
    } else {
      set south_row [expr {max($south_row, [$box yMax] / double($dbu))}]
    }
  }
  set clock_y [expr {round(($north_row + $south_row) / 2 / 0.048) * 0.048}]
  place_pin -pin_name clk -layer M4 -location [list 0 $clock_y] -force_to_die_boundary
  place_pin -pin_name rst_n -layer M4 -location [list 0 [expr {$clock_y + 2.016}]] -force_to_die_boundary
} else {
  set clock_x [expr {round($die_width / 2 / 0.048) * 0.048}]
  place_pin -pin_name clk -layer M5 -location [list $clock_x 0] -force_to_die_boundary
  place_pin -pin_name rst_n -layer M5 -location [list [expr {$clock_x + 2}] 0] -force_to_die_boundary
}

# Spread the clk chains' scan pins and scan_en along the rest of the south edge
set_io_pin_constraint -region bottom:10-[expr {$packer_west - 4}] -pin_names [concat scan_en $clk_scan]
