# SRAM rows of the wide outline

# Lay out the rows from the east edge
# Each pair faces its pins (west edge at R0, east edge at MY) across a
# channel, and pairs stand back to back. The north row holds frame group 0 and
# depth banks 0 to 2, the south row frame group 1 and depth banks 3 and 4.
# Depth bank 2 stands alone at the north-east corner with its channel to the
# west, which leaves the south-east corner to the result stream. Width beyond
# a 40 um west strip widens the four channels, up to 30 um each.
set core_width [expr {$core_right - $core_left}]
set fixed_width [expr {7 * $sram_width + 2 * $pair_gap}]
set channel [expr {min($widest_channel, max($channel_width, ($core_width - $fixed_width - $west_strip) / 4))}]
set channel [expr {floor($channel / 0.054) * 0.054}]
set pair_width [expr {2 * $sram_width + $channel}]
set row_width [expr {$fixed_width + 4 * $channel}]
set west [expr {$core_width - $row_width}]
puts [format "Channels %.2f um, west strip %.2f um: core %.2f um less a row of %.2f um" $channel $west $core_width $row_width]
if {$west < 20.0} {
  error "the SRAM rows leave no west strip for ingest and APB"
}
set frame_pair_0 [expr {$core_left + $west}]
set frame_pair_1 [expr {$frame_pair_0 + $pair_width + $pair_gap}]
set depth_pair [expr {$frame_pair_1 + $pair_width + $pair_gap}]
set depth_single [expr {$depth_pair + $pair_width + $channel}]

# Snap rows to the M4 pitch so the SRAM pins sit on tracks
set south [expr {ceil($core_bottom / 0.048 - 1e-6) * 0.048}]
set north [expr {floor(($core_top - $sram_height) / 0.048 + 1e-6) * 0.048}]

proc place_pair {west east x y} {
  global sram_width channel
  place_macro -macro_name [$west getName] -location [list $x $y] -orientation MY
  place_macro -macro_name [$east getName] -location [list [expr {$x + $sram_width + $channel}] $y] -orientation R0
}

# Place frame banks over and under the samplers
foreach group {0 1} y [list $north $south] {
  place_pair [dict get $frame "$group 0"] [dict get $frame "$group 1"] $frame_pair_0 $y
  place_pair [dict get $frame "$group 2"] [dict get $frame "$group 3"] $frame_pair_1 $y
}

# Place depth banks over and under the warp and depth update
place_pair [dict get $depth 0] [dict get $depth 1] $depth_pair $north
place_pair [dict get $depth 3] [dict get $depth 4] $depth_pair $south
place_macro -macro_name [[dict get $depth 2] getName] -location [list $depth_single $north] -orientation R0
