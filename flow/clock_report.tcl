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
close $report
puts "info  tables in $::env(CHECK_REPORT)"

if {$failures} {
  puts "FAIL  clock report at $corner: $failures failures"
  exit 1
}
puts "PASS  clock report at $corner"
