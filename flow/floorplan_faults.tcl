# Faulty floorplans for the floorplan check

source flow/open.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fault $::env(CHECK_FAULT)
set die [$block getDieArea]

switch $fault {
  outline {
    # Stretch the die by 5.4 um to the north
    $block setDieArea [odb::Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + round(5.4 * $dbu)}]]
  }
  pin {
    # Move pix_tvalid to the middle of the south edge
    place_pin -pin_name pix_tvalid -layer M5 -location [list [expr {[$die xMax] / 2.0 / $dbu + 7}] 0] -force_to_die_boundary
  }
  orientation {
    # Turn a depth bank by 90 degrees
    set inst [$block findInst {u_depth_store.bank\[2\].u_sram.u_macro}]
    $inst setPlacementStatus PLACED
    $inst setOrient R90
  }
  keepout {
    # Move a cell of the lanes onto an SRAM's pin edge
    set sram [$block findInst {u_depth_store.bank\[1\].u_sram.u_macro}]
    set box [$sram getBBox]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "CORE" && [string match lane* [$inst getName]]} break
    }
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$box xMin] - round(1.0 * $dbu)}] [expr {[$box yMin] + round(10.26 * $dbu)}]
  }
  clock_edge {
    # Move clk to the middle of the south edge
    place_pin -pin_name clk -layer M5 -location [list [expr {[$die xMax] / 2.0 / $dbu}] 0] -force_to_die_boundary
  }
  result_edge {
    # Move res_tready under the south row's frame banks
    place_pin -pin_name res_tready -layer M5 -location {100.0 0} -force_to_die_boundary
  }
  pixel_half {
    # Move pix_tvalid among the APB pins
    place_pin -pin_name pix_tvalid -layer M5 -location [list 280.0 [expr {[$die yMax] / double($dbu)}]] -force_to_die_boundary
  }
  strip {
    # Move the north row up against the core's north edge
    set core [$block getCoreArea]
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      if {[$box yMin] < [$die yMax] / 2} continue
      $inst setPlacementStatus PLACED
      $inst setLocation [$box xMin] [expr {[$core yMax] - [$box dy]}]
    }
  }
  default {
    error "no floorplan fault $fault"
  }
}
puts "fault $fault written"
write_def $::env(FLOW_OUT)
