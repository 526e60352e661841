# Faulty netlist copy for the scan flush

# Read the arguments
lassign $argv netlist chain_file output
if {[llength $argv] != 3} {
  puts "usage: tclsh scan_faults.tcl NETLIST CHAINS OUTPUT"
  exit 1
}

# Read the traced chain order
set channel [open $chain_file]
set chains {}
set index ""
foreach line [split [read $channel] \n] {
  if {[regexp {^chain (\d+) (\S+)} $line -> index kind]} {
    if {$kind eq "error"} { set index "" }
    continue
  }
  if {$index ne "" && [regexp {^  (\S+)$} $line -> flop]} { dict lappend chains $index $flop }
}
close $channel

set channel [open $netlist]
set text [read $channel]
close $channel

# Find a cell's statement
proc statement_range {name} {
  global text
  set first [string first " $name " $text]
  if {$first < 0 || [string first " $name " $text [expr {$first + 1}]] >= 0} {
    error "cannot find $name once in the netlist"
  }
  set last [string first ";" $text $first]
  list $first $last
}

# Read or replace one pin's connection of a cell
proc pin_net {name pin} {
  global text
  lassign [statement_range $name] first last
  if {![regexp "\\.$pin\\(\(\[^()\]*\)\\)" [string range $text $first $last] -> net]} {
    error "$name has no pin $pin"
  }
  return $net
}

proc connect_pin {name pin net} {
  global text
  lassign [statement_range $name] first last
  set statement [string range $text $first $last]
  if {![regexp -indices "\\.$pin\\(\[^()\]*\\)" $statement span]} {
    error "$name has no pin $pin"
  }
  lassign $span from to
  set text [string replace $text [expr {$first + $from}] [expr {$first + $to}] ".$pin\($net\)"]
}

# Pick a flop at a share of a chain's length
proc flop_at {chain share} {
  global chains
  if {![dict exists $chains $chain] || [llength [dict get $chains $chain]] < 20} {
    error "chain $chain has no usable trace"
  }
  set flops [dict get $chains $chain]
  lindex $flops [expr {int([llength $flops] * $share)}]
}

if {[catch {
  # Cut chain 2 by tying one scan input low
  set cut [flop_at 2 0.33]
  connect_pin $cut SI "1'b0"
  puts "faults: chain 2 cut at $cut"

  # Swap the scan inputs of two flops in chains 5 and 6
  set first [flop_at 5 0.5]
  set second [flop_at 6 0.5]
  set first_net [pin_net $first SI]
  set second_net [pin_net $second SI]
  connect_pin $first SI $second_net
  connect_pin $second SI $first_net
  puts "faults: scan inputs of $first (chain 5) and $second (chain 6) swapped"

  # Hold one flop of chain 9 out of shift mode
  set held [flop_at 9 0.66]
  connect_pin $held SE "1'b0"
  puts "faults: chain 9 scan enable of $held tied low"
} message]} {
  puts "faults: $message"
  exit 1
}

file mkdir [file dirname $output]
set channel [open $output w]
puts -nonewline $channel $text
close $channel
puts "faults: wrote $output"
