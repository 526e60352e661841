# Lane unit vectors from the model's window trace

if {[llength $argv] != 2} {
  puts stderr "usage: tclsh model_windows.tcl MODEL OUTPUT"
  exit 2
}
lassign $argv model output

# Configuration written before the first frame
set focal 0x0A00
set inv_focal 0xCCCD
set cx2 159
set cy2 119
set level_shifts {0x00010828 0x00020029 0x00030027}
set depth_gain 0x20
set depth_shift 14
set rho_init 0x0800
set rho_min 0x0040
set rho_max 0xFFFF

set settings [list \
  --set 0x020=$focal \
  --set 0x024=$inv_focal \
  --set 0x028=[format 0x%08X [expr {($cy2 << 16) | $cx2}]] \
  --set 0x02C=0 \
  --set 0x030=[lindex $level_shifts 0] \
  --set 0x034=[lindex $level_shifts 1] \
  --set 0x038=[lindex $level_shifts 2] \
  --set 0x040=[format 0x%04X [expr {($depth_shift << 8) | $depth_gain}]] \
  --set 0x044=$rho_init \
  --set 0x048=[format 0x%08X [expr {($rho_max << 16) | $rho_min}]]]

# Windows as frame, level, pass and position
# Frame 1 starts from zero motion, frame 2 from frame 1's final motion. The
# list takes corners, edges and the middle of each level and the final pass.
set windows {
  {1 2 0 0 0} {1 2 0 38 28} {1 2 0 19 14}
  {1 1 0 0 0} {1 1 0 78 58} {1 1 0 40 30} {1 1 0 77 3}
  {1 0 0 0 0} {1 0 0 158 118} {1 0 0 80 60} {1 0 0 3 117} {1 0 0 131 12}
  {1 0 final 0 0} {1 0 final 158 118} {1 0 final 37 21} {1 0 final 100 90}
  {2 2 0 0 0} {2 2 0 38 28} {2 2 0 7 21}
  {2 1 0 1 57} {2 1 0 60 9}
  {2 0 0 2 2} {2 0 0 157 1} {2 0 0 64 100}
  {2 0 final 1 1} {2 0 final 157 117} {2 0 final 80 61} {2 0 final 12 108}
}

# Run the model for one window and gather the trace by its labels
proc trace_window {model settings window} {
  lassign $window frame level pass x y
  set text [exec $model run quick --frames [expr {$frame + 1}] --quiet {*}$settings --trace $frame $level $pass $x $y]
  set values [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^trace frame} $line] || ![regexp {^  } $line]} {
      continue
    }
    set label {}
    set numbers {}
    foreach word [string trim $line] {
      if {[string is integer -strict $word]} {
        lappend numbers $word
      } else {
        lappend label $word
      }
    }
    dict set values [join $label " "] $numbers
  }
  if {![dict exists $values {xn yn}]} {
    error "no trace for window $window"
  }
  return $values
}

# Look up a traced value, or zero where the trace leaves it out
proc field {values label index} {
  if {[dict exists $values $label]} {
    return [lindex [dict get $values $label] $index]
  }
  return 0
}

# Write one line a window in the field order that the unit testbench reads
set file [open $output w]
set count 0
foreach window $windows {
  lassign $window frame level pass x y
  puts "tracing frame $frame level $level pass $pass window ($x, $y)"
  set v [trace_window $model $settings $window]
  set final [expr {$pass eq "final"}]
  set shifts [lindex $level_shifts $level]
  set line [list $final [field $v served 0] $level $x $y [field $v rho 0]]
  foreach k {0 1 2 3 4 5} {
    lappend line [field $v tw $k]
  }
  lappend line $cx2 $cy2 [expr {$inv_focal}]
  lappend line [field $v {xn yn} 0] [field $v {xn yn} 1]
  lappend line [field $v {xx yy xy} 0] [field $v {xx yy xy} 1] [field $v {xx yy xy} 2]
  lappend line [field $v {au av} 0] [field $v {au av} 1]
  lappend line [field $v {ix iy} 0] [field $v {ix iy} 1] [field $v {fx fy} 0] [field $v {fx fy} 1]
  lappend line [field $v in_frame 0]
  foreach k {0 1 2 3} {
    lappend line [field $v {c00 c01 c10 c11} $k]
  }
  lappend line [field $v {gx gy} 0] [field $v {gx gy} 1] [field $v ic 0]
  foreach k {0 1 2 3} {
    lappend line [field $v {p00 p01 p10 p11} $k]
  }
  lappend line [field $v ip 0] [field $v R 0]
  lappend line [expr {($shifts >> 5) & 31}] [expr {$shifts & 31}]
  foreach k {0 1 2 3 4 5} {
    lappend line [field $v C0..C5 $k]
  }
  lappend line [expr {$depth_gain}] $depth_shift [expr {$rho_init}] [expr {$rho_min}] [expr {$rho_max}]
  lappend line [expr {$focal}] [field $v rho' 0] [field $v ttc 0]
  puts $file [join $line " "]
  incr count
}
close $file
puts "wrote $count windows to $output"
