# Pin edges of the wide outline

# Find the SRAM rows' inner edges
# The result pins stay below the north row, whose SRAMs reach the east edge.
set north_row $die_height
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set bottom [expr {[[$inst getBBox] yMin] / double($dbu)}]
  if {$bottom > $die_height / 2} { set north_row [expr {min($north_row, $bottom)}] }
}
set middle [expr {$die_height / 2}]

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
set_io_pin_constraint -region bottom:10-40 -pin_names $pclk_scan

# Spread the clk chains' scan pins along the south edge, either side of clk
set half [expr {[llength $clk_scan] / 4 * 2}]
set_io_pin_constraint -region bottom:50-[expr {$die_width / 2 - 10}] \
  -pin_names [lrange $clk_scan 0 [expr {$half - 1}]]
set_io_pin_constraint -region bottom:[expr {$die_width / 2 + 10}]-[expr {$die_width - 10}] \
  -pin_names [concat scan_en [lrange $clk_scan $half end]]
