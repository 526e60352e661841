# Global placement

source flow/open.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Hold units to their places in the floorplan
# Each region keeps its unit's cells inside during global placement only.
# The regions go before legalization, because the legalizer keeps every cell
# outside a group out of its region, which would push the unit's port,
# repair and clock buffers away from it.
foreach {unit patterns box} $placement_regions {

  # Take the south SRAM row's free east end where the region names it
  # The box runs from the row's east end and top, each rounded down to the
  # micron, to the core's south-east corner.
  if {$box eq "south_row_east"} {
    set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
    set row_east 0.0
    set row_top 0.0
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set sram [$inst getBBox]
      if {[$sram yMin] / double($dbu) < $die_height / 4} {
        set row_east [expr {max($row_east, [$sram xMax] / double($dbu))}]
        set row_top [expr {max($row_top, [$sram yMax] / double($dbu))}]
      }
    }
    if {$row_east == 0.0} { error "region $unit: no SRAM in the south row" }
    set core [$block getCoreArea]
    set box [list [expr {floor($row_east + 1e-6)}] [expr {[$core yMin] / double($dbu)}] \
      [expr {[$core xMax] / double($dbu)}] [expr {floor($row_top + 1e-6)}]]
  }

  set region [odb::dbRegion_create $block $unit]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $dbu)} }]
  set group [odb::dbGroup_create $region $unit]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  puts [format "region %s: %d cells in %.1f %.1f to %.1f %.1f um" $unit $members {*}$box]
  if {$members == 0} { error "region $unit holds no cell" }
}

# Spread the cells for timing and routes
# The cells fill about a third of the free rows, so a target density of 0.6
# keeps each unit together near its pins and SRAM channels. The square
# outline's taller band between the rows takes 0.7, which keeps the lanes
# as compact as in the wide one.
# Leave scan_en to the stitching, which builds its tree by location
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -routability_driven -density $placement_density
unset_dont_touch [get_nets scan_en]
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
