# Clock tree report at one corner

set corner $::env(CHECK_CORNER)
set work $::env(CHECK_DIR)
file mkdir $work

proc stop {text} {
  global corner
  puts "FAIL  clock report at $corner cannot run: $text"
  exit 1
}

proc ps {seconds} {
  expr {$seconds * 1e12}
}

# Budget the SRAM hold with its check derate
# The timer applies the 10% SRAM check derate to setup only, but the clock
# targets budget the hold time with it too, so the check does the same.
set sram_hold_derate 1.10

# Open the layout at one corner alone
# Libraries of two corners in one session would mix their latencies.
if {$corner ni {SS TT FF}} { stop "corner $corner is none of SS, TT and FF" }
if {![file readable $::env(FLOW_IN)]} { stop "no database $::env(FLOW_IN)" }
set timing_corners [list $corner]
set clock_tree_built 1
source flow/open.tcl

# Swap in other constraints where they are given
if {[info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) ne ""} {
  if {![file readable $::env(CHECK_SDC)]} { stop "no constraints file $::env(CHECK_SDC)" }
  set_mode check
  read_sdc $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]
}

# Hold the clock slew at the registers to a tenth of the clk period
set clock_slew_limit [expr {0.1 * [get_property [get_clocks clk] period]}]
set block [ord::get_db_block]
foreach library [get_libs *] {
  set name [get_name $library]
  if {[string match asap7sc7p5t_* $name] && ![string match *_${corner}_* $name]} { stop "library $name is not of corner $corner" }
}

# Refuse a layout without a clock tree
# Before the tree the port drives every register, and the report would
# measure one long wire.
set clock_net [[$block findBTerm clk] getNet]
set sinks [llength [$clock_net getITerms]]
if {$sinks >= 100} { stop "no clock tree, the clock port drives $sinks pins" }

# Load the parasitics of the layout
# A routed database is extracted; before routing the wires are estimated
# from the placement, which is only a preview.
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} { set routed 1; break }
}
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  if {![file readable $::env(CHECK_SPEF)]} { stop "no parasitics file $::env(CHECK_SPEF)" }
  read_spef $::env(CHECK_SPEF)
  set parasitics "read from $::env(CHECK_SPEF)"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $work/clock_$corner.spef
  read_spef $work/clock_$corner.spef
  set parasitics "extracted from the routed wires"
} else {
  set parasitics "estimated from the placement, no routed wires"
}
puts "info  parasitics $parasitics"

# Take the arrival midway between early and late
# The port budgets count from the same mean, so the SRAM offset is
# measured against it.
proc arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

# Measure the register clock pins of each clock
puts "Registers"
set lines {}
set failures 0
set slew_lines {}
foreach clock {clk pclk} {
  set times {}
  set slews {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_memory] || [get_property $cell is_clock_gate] || [get_property $cell is_macro]} continue
    if {[string match spare_* [get_full_name $cell]]} {
      lappend spare_pins($clock) $pin
      continue
    }
    lappend times [arrival $pin]
    lappend slews [get_property $pin slew_max_rise]
  }

  # Hold the clock slew at the registers to a tenth of the clk period
  set slew [tcl::mathfunc::max {*}$slews]
  lappend slew_lines [format "%-6s %8.1f %8.1f" $clock $slew $clock_slew_limit]
  if {$slew <= $clock_slew_limit} {
    puts [format "pass  %s: clock slew at the registers up to %.1f ps, at most %.1f ps" $clock $slew $clock_slew_limit]
  } else {
    puts [format "FAIL  %s: clock slew at the registers up to %.1f ps, more than %.1f ps" $clock $slew $clock_slew_limit]
    incr failures
  }
  if {[llength $times] == 0} { stop "$clock reaches no register" }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean($clock) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set spread($clock) [list $low $high]
  lappend lines [format "%-6s %9d %8.1f %8.1f %8.1f %8.1f" $clock [llength $times] $low $mean($clock) $high [expr {$high - $low}]]
  puts [format "info  %s: %d registers, insertion %.1f to %.1f ps, mean %.1f ps" $clock [llength $times] $low $high $mean($clock)]
}

# Hold each spare flop within the skew bound of its clock's register spread
# A spare flop on a net ahead of the leaves, such as a clock gate's input,
# would be clocked early, and a later change could not mend its hold.
puts "Spare flops"
set spare_lines {}
foreach clock {clk pclk} {
  if {![info exists spare_pins($clock)]} continue
  lassign $spread($clock) low high
  set outside 0
  foreach pin $spare_pins($clock) {
    set time [arrival $pin]
    if {$time < $low - $clock_skew || $time > $high + $clock_skew} {
      incr outside
      lappend spare_lines [format "%-40s %-6s %8.1f  outside %.1f to %.1f" [get_full_name $pin] $clock $time \
        [expr {$low - $clock_skew}] [expr {$high + $clock_skew}]]
    }
  }
  set text [format "%s: %d of %d spare flops clocked outside the registers' %.1f to %.1f ps by more than %.1f ps" \
    $clock $outside [llength $spare_pins($clock)] $low $high $clock_skew]
  if {$corner ne "SS"} {
    puts "info  $text"
  } elseif {$outside == 0} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

# Measure each SRAM's clock against the register mean
puts "SRAMs"
set srams [get_cells -quiet -filter "is_memory == 1" *]
if {[llength $srams] == 0} { stop "no SRAM found" }
set sram_lines {}
foreach sram [lsort -command {apply {{a b} { string compare [get_full_name $a] [get_full_name $b] }}} $srams] {
  set name [get_full_name $sram]
  set clock_pin [get_pins -of_objects $sram -filter "name == clk"]
  set inputs [get_pins -of_objects $sram -filter "direction == input"]
  set ends [find_timing_paths -to $inputs -path_delay min -group_path_count 1000 -endpoint_path_count 1]
  if {[llength $ends] == 0} { stop "no hold check at $name" }

  # Recover the hold uncertainty from the check
  # The required time of a hold check is the capture clock arrival plus the
  # hold time, the uncertainty and the pessimism removal, which is negative.
  set hold 0.0
  set uncertainty 0.0
  foreach end $ends {
    set margin [ps [$end margin]]
    set hold [expr {max($hold, $margin)}]
    set rest [expr {[ps [$end data_required_time]] - [ps [$end target_clk_arrival]] - $margin - [ps [$end check_crpr]]}]
    set uncertainty [expr {max($uncertainty, $rest)}]
  }
  set needed [expr {$sram_hold_derate * $hold + $uncertainty}]
  set offset [expr {$mean(clk) - [arrival $clock_pin]}]
  set verdict [expr {$offset > $needed ? "early" : "LATE"}]
  lappend sram_lines [format "%-52s %8.1f %8.1f %8.1f %8.1f  %s" $name [arrival $clock_pin] $offset $needed [expr {$offset - $needed}] $verdict]
  if {$corner eq "FF"} {
    if {$offset > $needed} {
      puts [format "pass  %s early by %.1f ps, more than %.1f ps" $name $offset $needed]
    } else {
      puts [format "FAIL  %s early by %.1f ps, not more than %.1f ps" $name $offset $needed]
      incr failures
    }
  } else {
    puts [format "info  %s early by %.1f ps, %.1f ps needed at FF" $name $offset $needed]
  }
}

# Time each clock gate's enable
# At SS an enable keeps at least 50 ps of setup slack, so that a term from
# another unit is registered beside its gate before it binds (Tateyama-EMU
# plan, section Gate enable timing).
set gate_enable_floor 50.0
puts "Clock gates"
set gate_lines {}
foreach gate [get_cells -quiet -filter "is_clock_gate == 1" *] {
  set name [get_full_name $gate]
  set enable [get_pins -of_objects $gate -filter "name == ENA"]
  set ends [find_timing_paths -to $enable -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} { stop "no enable path at $name" }
  set end [lindex $ends 0]
  lappend gate_lines [format "%-52s %-6s %8.1f" $name [get_name [$end target_clk]] [ps [$end slack]]]
  if {$corner ne "SS"} {
    puts [format "info  %s enable slack %.1f ps" $name [ps [$end slack]]]
  } elseif {[ps [$end slack]] >= $gate_enable_floor} {
    puts [format "pass  %s enable slack %.1f ps, at least %.1f ps" $name [ps [$end slack]] $gate_enable_floor]
  } else {
    puts [format "FAIL  %s enable slack %.1f ps, less than %.1f ps" $name [ps [$end slack]] $gate_enable_floor]
    incr failures
  }
}

# Sort the clock tree pins by class
# The walk starts at the clock ports and goes on through buffers and clock
# gates. The port nets' loads form the root class, whatever their cells.
set classes {root buffers gates registers macros other}
foreach class $classes { set tree($class) {} }
set root_loads {}
set nets {}
foreach port {clk pclk} {
  set port_net [get_nets [[[$block findBTerm $port] getNet] getName]]
  foreach pin [get_pins -quiet -of_objects $port_net -filter "direction == input"] {
    lappend root_loads $port $pin
    set is_root([get_full_name $pin]) 1
  }
  lappend nets $port_net
}
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      set class buffers
    } elseif {[get_property $cell is_clock_gate]} {
      set class gates
    } elseif {[get_property $cell is_memory] || [get_property $cell is_macro]} {
      set class macros
    } elseif {[get_property $cell is_sequential]} {
      set class registers
    } else {
      set class other
    }
    if {[info exists is_root([get_full_name $pin])]} {
      lappend tree(root) $pin
    } else {
      lappend tree($class) $pin
    }
    if {$class in {buffers gates}} {
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend tree($class) $output
        lappend nets [get_nets -of_objects $output]
      }
    }
  }
}

# Refuse a walk that misses registers
set walked {}
foreach pin [concat $tree(root) $tree(registers)] { dict set walked [get_full_name $pin] 1 }
set missed 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_memory] || [get_property $cell is_clock_gate] || [get_property $cell is_macro]} continue
  if {![dict exists $walked [get_full_name $pin]]} { incr missed }
}
if {$missed} { stop "$missed register clock pins lie off the trees walked from clk and pclk" }
set counts {}
foreach class $classes {
  if {[llength $tree($class)]} { lappend counts "[llength $tree($class)] $class" }
}
puts "info  clock tree pins by class: [join $counts {, }]"

# Read the timer's slew checks back from its report
# The Liberty max_transition of a pin shows only in this report. A pin
# without a limit is left out of it.
proc slew_checks {file args} {
  report_check_types -max_slew -verbose {*}$args > $file
  if {![file readable $file]} { stop "no slew check report $file" }
  set checks {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^Pin (\S+) [\^v]$} $line -> pin]} {
      set name $pin
    } elseif {[regexp {^max slew\s+(-?[0-9.]+)$} $line -> limit]} {
      if {![dict exists $checks $name] || $limit < [dict get $checks $name]} { dict set checks $name $limit }
    }
  }
  close $channel
  return $checks
}

# Find the worst slew, rising or falling, of a list of pins
proc worst_slew {pins} {
  set worst -1.0
  set at ""
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set at $pin
    }
  }
  list $worst $at
}

# Measure every tree pin in each mode
# Registers are held to the clock slew limit of the first mode, the other
# classes only to their Liberty limits. Shift mode replaces the first mode,
# so it comes last.
set first_mode [expr {[info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) ne "" ? [file rootname [file tail $::env(CHECK_SDC)]] : "func"}]
puts "Clock tree slews"
set tree_lines {}
set root_lines {}
foreach mode [list $first_mode shift] {
  if {$mode eq "shift"} {
    set_mode shift
    read_sdc constraints/shift.sdc
    set_propagated_clock [all_clocks]
  }

  # State the slew at the port nets' loads
  set loads {}
  foreach {port pin} $root_loads {
    set slew [get_property $pin slew_max]
    lappend root_lines [format "%-6s %-6s %-40s %8.1f" $mode $port [get_full_name $pin] $slew]
    if {$port eq "clk"} { lappend loads [format "%s %.1f ps" [get_full_name $pin] $slew] }
  }
  puts "info  $mode: clk port net's loads [join $loads {, }]"

  # Judge each class by its worst pin and the timer's violators
  set violators [slew_checks $work/slew_violators_${corner}_$mode.txt -violators]
  foreach class $classes {
    if {[llength $tree($class)] == 0} continue
    lassign [worst_slew $tree($class)] slew pin
    set name [get_full_name $pin]
    set limits [slew_checks $work/slew_limits_$corner.txt -net [get_full_name [get_nets -of_objects $pin]] -max_count 100000]
    if {[dict size $limits] == 0} { stop "no slew check read for the net of $name" }
    set limit [expr {[dict exists $limits $name] ? [format %.1f [dict get $limits $name]] : "none"}]
    set over {}
    foreach member $tree($class) {
      if {[dict exists $violators [get_full_name $member]]} { lappend over [get_full_name $member] }
    }
    set held [expr {$class eq "registers" ? [format %.1f $clock_slew_limit] : $limit}]
    lappend tree_lines [format "%-6s %-10s %6d %8.1f %8s  %s" $mode $class [llength $tree($class)] $slew $held $name]

    set text [format "%s %s: %d pins, worst slew %.1f ps at %s" $mode $class [llength $tree($class)] $slew $name]
    if {$class ne "registers"} {
      puts "info  $text, Liberty limit $limit"
    } elseif {$slew <= $clock_slew_limit} {
      puts [format "pass  %s, at most %.1f ps" $text $clock_slew_limit]
    } else {
      puts [format "FAIL  %s, more than %.1f ps" $text $clock_slew_limit]
      incr failures
    }
    if {[llength $over]} {
      puts "FAIL  $mode $class: [llength $over] pins over their Liberty max_transition, [lindex $over 0] first"
      incr failures
    }
  }
}

# Write the corner's tables
set report [open $::env(CHECK_REPORT) w]
puts $report "Clock tree at $corner, [file tail $::env(FLOW_IN)]"
puts $report "Parasitics $parasitics. Arrivals are midway between early and late, in ps.\n"
puts $report [format "%-6s %9s %8s %8s %8s %8s" clock registers min mean max skew]
puts $report [join $lines \n]
puts $report ""
puts $report [format "%-6s %8s %8s" clock slew limit]
puts $report [join $slew_lines \n]
puts $report ""
puts $report [format "%-40s %-6s %8s" "spare flop clock pin" clock arrival]
puts $report [expr {[llength $spare_lines] ? [join $spare_lines \n] : "every spare flop within the skew bound of its clock's register spread"}]
puts $report ""
puts $report [format "%-52s %8s %8s %8s %8s" "SRAM clock pin" arrival offset needed margin]
puts $report [join $sram_lines \n]
puts $report ""
puts $report [format "%-52s %-6s %8s" "clock gate enable" clock setup]
puts $report [join $gate_lines \n]
puts $report ""
puts $report "Clock tree slews, the worse of rise and fall. Registers are held to the limit, other classes to the Liberty max_transition."
puts $report [format "%-6s %-10s %6s %8s %8s  %s" mode class pins worst limit pin]
puts $report [join $tree_lines \n]
puts $report ""
puts $report [format "%-6s %-6s %-40s %8s" mode port "port net load" slew]
puts $report [join $root_lines \n]
close $report
puts "info  tables in $::env(CHECK_REPORT)"

if {$failures} {
  puts "FAIL  clock report at $corner: $failures failures"
  exit 1
}
puts "PASS  clock report at $corner"
