# Timing exception check on the accumulators

proc stop {text} {
  puts "FAIL  exception check cannot run: $text"
  exit 1
}

if {![file readable $::env(FLOW_IN)]} { stop "no database $::env(FLOW_IN)" }
source flow/open.tcl
set work $::env(CHECK_DIR)
file mkdir $work
set failures 0

proc judge {ok text} {
  global failures
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

# Record the exceptions instead of applying them
# Each mode's file runs in the timer as usual, so every object is found by
# the timer itself, but an exception only lands in a list. The paths that it
# would cut are then looked for in the mode without any exception.
set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_disable_timing set_case_analysis set_clock_groups}
foreach command $exception_commands {
  rename ::$command ::applied_$command
  proc ::$command {args} "lappend ::recorded \[list $command \$args\]"
}

# Read each mode into its own constraint set
set files [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/func.sdc constraints/shift.sdc"}]
set libraries [lmap library [get_libs *] { get_name $library }]
set exceptions {}
foreach file $files {
  if {![file readable $file]} { stop "no constraints file $file" }
  set mode [file rootname [file tail $file]]
  set ::recorded {}
  set_mode $mode
  read_sdc $file
  define_scene $mode -mode $mode -liberty $libraries
  dict set exceptions $mode $::recorded
  puts "info  $mode: [llength $::recorded] exceptions in $file"

  # Confirm that none slipped past the recorder
  write_sdc -mode $mode $work/without_exceptions_$mode.sdc
  set written [open $work/without_exceptions_$mode.sdc]
  set escaped 0
  foreach line [split [read $written] \n] {
    if {[lindex [split [string trim $line]] 0] in $exception_commands} { incr escaped }
  }
  close $written
  if {$escaped} { stop "$escaped exceptions of $mode reached the timer unrecorded" }
}

# Find the accumulator registers
set accumulators [get_cells -quiet -regexp {u_accum\.acc\[[0-9]+\].*}]
if {[llength $accumulators] == 0} { stop "no accumulator register u_accum.acc\[*\]" }
set data_pins [get_pins -of_objects $accumulators -filter "name == D"]
foreach cell $accumulators { set accumulator([get_full_name $cell]) $cell }
puts "info  [llength $accumulators] accumulator registers"

# Sort a list argument into clocks and netlist objects
# Names that are no objects resolve as the timer resolves them, clocks first.
proc resolve {words} {
  set clocks {}
  set objects {}
  foreach word $words {
    if {[sta::is_object $word]} {
      if {[sta::object_type $word] eq "Clock"} { lappend clocks $word } else { lappend objects $word }
      continue
    }
    set found 0
    foreach kind {clocks ports cells pins nets} {
      set matches [get_$kind -quiet $word]
      if {[llength $matches]} {
        if {$kind eq "clocks"} { lappend clocks {*}$matches } else { lappend objects {*}$matches }
        set found 1
        break
      }
    }
    if {!$found} { stop "no object named $word" }
  }
  list $clocks $objects
}

# Name an object for the messages
proc label {object} {
  if {[sta::object_type $object] eq "LibertyCell"} { return [get_name $object] }
  get_full_name $object
}

# Pick the accumulator registers among objects and clocks
proc pick {clocks objects} {
  global accumulator
  set picked {}
  foreach object $objects {
    switch [sta::object_type $object] {
      Instance { set name [get_full_name $object] }
      Pin { set name [get_full_name [get_cells -of_objects $object]] }
      default { continue }
    }
    if {[info exists accumulator($name)]} { dict set picked $name $accumulator($name) }
  }
  foreach clock $clocks {
    foreach cell [all_registers -clock $clock -cells] {
      set name [get_full_name $cell]
      if {[info exists accumulator($name)]} { dict set picked $name $cell }
    }
  }
  dict values $picked
}

# Look for one path that starts, passes and ends as given
# Unconstrained paths count too, and both setup and hold.
proc first_path {from throughs to} {
  set command [list find_timing_paths -unconstrained -path_delay min_max -group_path_count 1 -endpoint_path_count 1 \
    -scenes [get_scenes $::mode]]
  if {[llength $from]} { lappend command -from $from }
  foreach through $throughs { lappend command -through $through }
  if {[llength $to]} { lappend command -to $to }
  set ends [{*}$command]
  if {[llength $ends] == 0} { return "" }
  set end [lindex $ends 0]
  return "[get_full_name [get_property $end startpoint]] to [get_full_name [get_property $end endpoint]]"
}

# Find a path of the exception that starts or ends on an accumulator
proc accumulator_path {from_clocks from_objects throughs to_clocks to_objects} {
  global accumulators
  set from [concat $from_clocks $from_objects]
  set to [concat $to_clocks $to_objects]
  set starts [expr {[llength $from] ? [pick $from_clocks $from_objects] : $accumulators}]
  if {[llength $starts]} {
    set path [first_path $starts $throughs $to]
    if {$path ne ""} { return $path }
  }
  set ends [expr {[llength $to] ? [pick $to_clocks $to_objects] : $accumulators}]
  if {[llength $ends]} {
    set path [first_path $from $throughs $ends]
    if {$path ne ""} { return $path }
  }
  return ""
}

# Split a path exception into its ends and throughs
proc path_exception {command words} {
  set from {{} {}}
  set to {{} {}}
  set throughs {}
  set positional 0
  for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    switch -- $word {
      -from - -rise_from - -fall_from { set from [resolve [lindex $words [incr i]]] }
      -to - -rise_to - -fall_to { set to [resolve [lindex $words [incr i]]] }
      -through - -rise_through - -fall_through {
        lassign [resolve [lindex $words [incr i]]] clocks objects
        if {[llength $clocks]} { stop "$command passes a clock" }
        lappend throughs $objects
      }
      -setup - -hold - -rise - -fall - -start - -end - -reset_path - -ignore_clock_latency - -probe {}
      -comment { incr i }
      default {
        if {[string is double -strict $word] && !$positional && $command ne "set_false_path"} {
          set positional 1
        } else {
          stop "$command has an argument $word that the check does not know"
        }
      }
    }
  }
  accumulator_path {*}$from $throughs {*}$to
}

# Turn clock groups into the false paths between them
proc clock_groups {words} {
  set groups {}
  for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    switch -- $word {
      -group { lappend groups [lindex [resolve [lindex $words [incr i]]] 0] }
      -name - -comment { incr i }
      -asynchronous - -logically_exclusive - -physically_exclusive - -allow_paths {}
      default { stop "set_clock_groups has an argument $word that the check does not know" }
    }
  }
  foreach launch $groups {
    foreach capture $groups {
      if {$launch eq $capture} continue
      set path [accumulator_path $launch {} {} $capture {}]
      if {$path ne ""} { return $path }
    }
  }
  return ""
}

# Expand what set_disable_timing names into netlist objects
proc disabled_objects {words} {
  set objects {}
  for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    switch -- $word {
      -from - -to { incr i }
      default {
        foreach object [lindex [resolve $word] 1] {
          if {[sta::object_type $object] eq "LibertyCell"} {
            lappend objects {*}[get_cells -quiet -filter "ref_name == [get_name $object]" *]
          } else {
            lappend objects $object
          }
        }
      }
    }
  }
  return $objects
}

# Find the accumulator paths through cut or held objects
proc through_path {objects targets} {
  global accumulators
  if {[llength $objects] == 0} { return "" }
  set touched [pick {} $objects]
  if {[llength $touched]} { return "[label [lindex $touched 0]] is an accumulator register" }
  set path [first_path $accumulators [list $objects] {}]
  if {$path ne ""} { return $path }
  first_path {} [list $objects] $targets
}

# Find accumulator pins that a constant reaches
# The scan enable of every flop is held in both modes on purpose, which
# selects shift or capture and cuts no accumulator path of that mode.
proc held_pins {} {
  global accumulators
  set held {}
  foreach pin [get_pins -of_objects $accumulators] {
    if {[get_name $pin] eq "SE"} continue
    if {[sta::pin_sim_logic_value $pin] in {0 1}} { lappend held [get_full_name $pin] }
  }
  return $held
}

# Print an exception with its objects by name
proc show {command words} {
  set shown [lmap word $words {
    if {[llength $word] > 1 || [sta::is_object $word]} {
      set names [lmap object $word { expr {[sta::is_object $object] ? [label $object] : $object} }]
      expr {[llength $names] > 3 ? "{[join [lrange $names 0 2]] and [expr {[llength $names] - 3}] more}" : "{[join $names]}"}
    } else {
      set word
    }
  }]
  return "$command [join $shown]"
}

# Check each mode's exceptions
dict for {mode recorded} $exceptions {
  puts "Mode $mode"
  set_mode $mode

  # Prove that the timer finds the loops of this mode
  set loop [first_path $accumulators {} $data_pins]
  if {$loop eq ""} { stop "no accumulator loop is timed in $mode" }
  puts "info  accumulator loops timed, $loop"

  # Check the held pins one at a time
  set cases {}
  foreach entry $recorded {
    if {[lindex $entry 0] eq "set_case_analysis"} { lappend cases $entry }
  }
  foreach entry $cases {
    lassign $entry command words
    set objects [lindex [resolve [lindex $words end]] 1]
    set path [through_path $objects $data_pins]
    if {$path eq ""} {
      applied_set_case_analysis {*}$words
      set held [held_pins]
      unset_case_analysis $objects
      if {[llength $held]} { set path "[llength $held] accumulator pins held, [lindex $held 0] first" }
    }
    judge [expr {$path eq ""}] "$mode: [show $command $words][expr {$path eq {} ? {} : ": $path"}]"
  }

  # Hold the mode's pins for the path exceptions
  foreach entry $cases {
    applied_set_case_analysis {*}[lindex $entry 1]
  }
  foreach entry $recorded {
    lassign $entry command words
    switch $command {
      set_case_analysis { continue }
      set_clock_groups { set path [clock_groups $words] }
      set_disable_timing { set path [through_path [disabled_objects $words] $accumulators] }
      default { set path [path_exception $command $words] }
    }
    judge [expr {$path eq ""}] "$mode: [show $command $words][expr {$path eq {} ? {} : ": $path"}]"
  }
}

if {$failures} {
  puts "FAIL  exception check: $failures exceptions touch an accumulator register"
  exit 1
}
puts "PASS  exception check, no exception touches an accumulator register"
