# Floorplan

source flow/open.tcl
set block [ord::get_db_block]

# Count cells by unit
set dbu [$block getDbUnitsPerMicron]
set units {}
set area {}
foreach inst [$block getInsts] {
  set unit (top)
  set path {}
  foreach part [split [$inst getName] .] {
    lappend path $part
    if {[string match u_* $part]} {
      set unit [join $path .]
      break
    }
  }
  set master [$inst getMaster]
  dict incr units $unit
  if {![dict exists $area $unit]} { dict set area $unit 0.0 }
  dict set area $unit [expr {[dict get $area $unit] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts "Cells by unit"
foreach unit [lsort [dict keys $units]] {
  puts [format "  %-16s %7d cells %10.1f um2" [string map {\\ {}} $unit] [dict get $units $unit] [dict get $area $unit]]
}

# Add the area that scan takes
# Each DFFHQNx<n> becomes an SDFHx<n> after the floorplan, so the outline is
# sized for the scan flops from the start.
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
    incr macros
    continue
  }
  set cell_area [expr {$cell_area + $size}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w)$} [$master getName] -> drive vt]} {
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set scan_growth [expr {$scan_growth + ([$twin getWidth] - [$master getWidth]) * [$master getHeight] / double($dbu * $dbu)}]
  }
}

# Size the core at the target utilization and aspect
# At 1.5 the core is 2k rows of 0.27 um by 15k sites of 0.054 um, which is
# exactly 1.5 times as wide as it is tall, and k is the nearest to the target
# area. A square die takes a core whose width and height differ by the
# margins.
set needed [expr {($cell_area + $scan_growth + $macro_area) / $core_utilization}]
set height [expr {sqrt($needed / $core_aspect)}]
set k [expr {round($height / 0.54)}]
set core_height [expr {$k * 0.54}]
set core_width [expr {$k * 0.81}]
lassign $die_margins margin_x margin_y
if {$core_aspect != 1.5} {
  set core_height [expr {round($height / 0.27) * 0.27}]
  set core_width [expr {round(($core_height + 2 * ($margin_y - $margin_x)) / 0.054) * 0.054}]
}
puts "Outline derivation"
puts [format "  standard cells %.1f um2, scan growth %.1f um2, %d SRAMs %.1f um2" $cell_area $scan_growth $macros $macro_area]
puts [format "  core needed (%.1f + %.1f + %.1f) / %.2f = %.1f um2" $cell_area $scan_growth $macro_area $core_utilization $needed]
puts [format "  height sqrt(%.1f / %.1f) = %.2f um, snapped to %d rows: %.2f um" $needed $core_aspect $height \
  [expr {round($core_height / 0.27)}] $core_height]
puts [format "  core %.2f x %.2f um, utilization %.2f%%" $core_width $core_height \
  [expr {100.0 * ($cell_area + $scan_growth + $macro_area) / ($core_width * $core_height)}]]

# Hold the frozen outline
# From the RTL freeze on, the core keeps its frozen rows, and the derivation
# above is only printed beside it.
if {[info exists frozen_core_rows]} {
  set core_height [expr {$frozen_core_rows * 0.27}]
  set core_width [expr {$frozen_core_rows * 0.405}]
  if {[info exists frozen_core_sites]} {
    set core_width [expr {$frozen_core_sites * 0.054}]
  }
  puts [format "  frozen core %.2f x %.2f um (%d rows), utilization %.2f%%" $core_width $core_height $frozen_core_rows \
    [expr {100.0 * ($cell_area + $scan_growth + $macro_area) / ($core_width * $core_height)}]]
}

# Make the die with its margins
# The margins are 2.16 um (8 rows, 45 M4 tracks) at top and bottom and 3.24 um
# at the sides, so the wide die keeps the core's ratio of 1.5.
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "  die %.2f x %.2f um" $die_width $die_height]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
