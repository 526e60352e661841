# Simulation runner for the checks

# Report a failure that stops the check, and leave with its verdict
proc check_abort {name message} {
  puts "$name: $message"
  puts "$name FAIL"
  exit 1
}

# Read a required setting from the environment
proc check_setting {name variable} {
  if {![info exists ::env($variable)] || [string trim $::env($variable)] eq ""} {
    check_abort $name "the setting $variable is missing"
  }
  return $::env($variable)
}

# Check that every input file exists
proc check_inputs {name files} {
  foreach file $files {
    if {![file isfile $file]} { check_abort $name "cannot find $file" }
  }
}

# Run a simulation under a time limit, logging every line
# Lines that start with the bench's prefix are echoed as progress. Returns
# the exit status (124 on a time-out) and the bench's lines.
proc check_simulate {command log prefix limit} {
  if {[catch {open |[list timeout --kill-after=30 $limit {*}$command 2>@1] r} channel]} {
    puts "cannot start the simulation: $channel"
    return [list 127 {}]
  }
  set output [open $log w]
  set lines {}
  while {[gets $channel line] >= 0} {
    puts $output $line
    if {[string match "$prefix*" $line]} {
      puts $line
      flush stdout
      lappend lines $line
    }
  }
  close $output
  set status 0
  if {[catch {close $channel} result options]} {
    set code [lindex [dict get $options -errorcode] 0]
    if {$code eq "CHILDSTATUS"} {
      set status [lindex [dict get $options -errorcode] 2]
    } else {
      set status 255
    }
  }
  return [list $status $lines]
}
