# SRAM arrangements of the square outline

set core_width [expr {$core_right - $core_left}]
set bottom [expr {ceil($core_bottom / 0.048 - 1e-6) * 0.048}]
set top [expr {floor(($core_top - $north_strip - $sram_height) / 0.048 + 1e-6) * 0.048}]

proc place {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}

switch $sram_arrangement {
  rows {
    # Lay out a north row of seven and a south row of six from the west edge
    # Pairs face their pins across a channel and stand back to back, as in
    # the wide outline. The north row sits below a strip for ingest and the
    # register bank, and holds frame group 0 and depth banks 0 to 2. The
    # south row holds frame group 1 and depth banks 3 and 4, and leaves its
    # east end to the result packer by the south pins.
    set channel [expr {floor(($core_width - 7 * $sram_width - 2 * $pair_gap) / 4 / 0.054) * 0.054}]
    if {$channel < $channel_width} {
      error [format "the north row leaves channels of %.2f um, under %.2f" $channel $channel_width]
    }
    set pair_width [expr {2 * $sram_width + $channel}]
    proc place_row {pairs y} {
      global frame depth sram_width channel pair_width pair_gap core_left
      set x $core_left
      foreach pair $pairs {
        lassign $pair kind west east
        place [dict get [set $kind] $west] $x $y MY
        place [dict get [set $kind] $east] [expr {$x + $sram_width + $channel}] $y R0
        set x [expr {$x + $pair_width + $pair_gap}]
      }
      return $x
    }
    set x [place_row {{frame {0 0} {0 1}} {frame {0 2} {0 3}} {depth 0 1}} $top]
    place [dict get $depth 2] [expr {$x - $pair_gap + $channel}] $top R0
    set x [place_row {{frame {1 0} {1 1}} {frame {1 2} {1 3}} {depth 3 4}} $bottom]
    puts [format "Channels %.2f um, north row below a %.2f um strip, south row's east end %.2f um free" \
      $channel $north_strip [expr {$core_right - $x + $pair_gap}]]
  }
  columns {
    # Lay out five columns of three, three, two, three and two
    # The frame banks stand in the three western columns and the depth banks
    # in the two eastern ones, all below the north strip. The first two
    # columns face their pins across a channel that opens at its ends, the
    # third and fourth face the lanes between them, and the fifth faces the
    # back of the fourth. The two short columns leave the south-east corner
    # to the result packer.
    set channel [expr {floor($channel_width / 0.054) * 0.054}]
    set frame_columns {{{0 0} {0 1} {0 2}} {{1 0} {1 1} {1 2}} {{0 3} {1 3}}}
    set x $core_left
    foreach members $frame_columns orient {MY R0 MY} {
      set y $top
      foreach member $members {
        place [dict get $frame $member] $x $y $orient
        set y [expr {$y - $sram_height}]
      }
      set x [expr {$x + $sram_width + ($orient eq "MY" && $x == $core_left ? $channel : $pair_gap)}]
    }
    set lanes_west [expr {$x - $pair_gap}]
    set x [expr {$core_right - 2 * $sram_width - $channel}]
    foreach members {{0 1 2} {3 4}} orient {R0 R0} {
      set y $top
      foreach member $members {
        place [dict get $depth $member] $x $y $orient
        set y [expr {$y - $sram_height}]
      }
      set x [expr {$x + $sram_width + $channel}]
    }
    puts [format "Channels %.2f um, lanes %.2f um wide between the frame and depth columns" \
      $channel [expr {$core_right - 2 * $sram_width - $channel - $lanes_west}]]
  }
  default {
    error "no SRAM arrangement $sram_arrangement"
  }
}
