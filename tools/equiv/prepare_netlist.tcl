# Netlist copy for eqcheck

proc fail {message} {
  puts stderr "prepare_netlist: $message"
  exit 1
}

# Read the arguments
if {[llength $argv] < 2} {
  fail "usage: prepare_netlist.tcl IN.v OUT.v \[-remove-port NAME\].. \[-remove-cells PATTERN\].. \[-rename-file FILE\] \[-keep-file FILE\] \[-plant-fault OUTPUT\]"
}
set rest [lassign $argv source target]
set removed_ports {}
set removed_cells {}
set renamed {}
set kept_cells {}
set fault_port ""
while {[llength $rest]} {
  set rest [lassign $rest option]
  switch -- $option {
    -remove-port {
      set rest [lassign $rest port]
      lappend removed_ports $port
    }
    -remove-cells {
      set rest [lassign $rest pattern]
      lappend removed_cells $pattern
    }
    -rename-file {
      set rest [lassign $rest file]
      if {[catch {open $file r} channel]} { fail "cannot read $file" }
      foreach line [split [read $channel] \n] {
        if {[llength $line] == 0} continue
        if {[llength $line] != 2} { fail "unparsed line in $file: $line" }
        dict set renamed {*}$line
      }
      close $channel
    }
    -keep-file {
      set rest [lassign $rest file]
      if {[catch {open $file r} channel]} { fail "cannot read $file" }
      foreach line [split [read $channel] \n] {
        if {[llength $line] == 1} { dict set kept_cells $line 1 }
      }
      close $channel
    }
    -plant-fault {
      set rest [lassign $rest fault_port]
    }
    default {
      fail "unknown option $option"
    }
  }
}

# Read the netlist
set channel [open $source r]
set lines [split [read $channel] \n]
close $channel
puts "prepare_netlist: read [llength $lines] lines of $source"

set output {}
set modules 0
set header {}
set block {}
set dropped {}
set declared {}
set outputs {}
set drivers {}
set assigned {}
set instances {}

foreach line $lines {
  # Gather the module header
  if {[regexp {^\s*module\s} $line]} {
    incr modules
    set header [list $line]
  } elseif {[llength $header]} {
    lappend header $line
  }
  if {[llength $header]} {
    if {![regexp {\)\s*;} $line]} continue
    set text [join $header " "]
    set header {}

    # Take the removed ports off the port list
    if {![regexp {^\s*module\s+(\S+)\s*\((.*)\)\s*;\s*$} $text -> module ports]} {
      fail "cannot read the module header"
    }
    set kept {}
    foreach port [split $ports ,] {
      set port [string trim $port]
      if {$port ni $removed_ports} { lappend kept $port }
    }
    lappend output "module $module ([join $kept ",\n    "]);"
    continue
  }

  # Turn the removed output ports into wires
  if {[regexp {^\s*output\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)\s*;\s*$} $line -> high low name]} {
    if {$name in $removed_ports} {
      lappend output " wire [expr {$high eq "" ? "" : "\[$high:$low\] "}]$name;"
      lappend declared $name
      continue
    }
    dict set outputs $name [list $high $low]
  }

  # Note what the assignments drive
  if {[regexp {^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;\s*$} $line -> left right]} {
    dict set assigned $left $right
  }

  # Drop cells without connections, such as tap, fill and decap cells
  # These have no Liberty model, and with no pin connected they hold no
  # part of the logic.
  if {[regexp {^\s*(\S+)\s+(\S+)\s*\(\s*\)\s*;\s*$} $line -> master instance]} {
    dict incr dropped $master
    continue
  }

  # Gather each cell's pins and the nets that its Y pin drives
  if {![llength $block] && [regexp {^\s*(\S+)\s+(\S+)\s*\(\s*\.} $line -> master instance]} {
    set block [list $master $instance [llength $output]]
  }
  lappend output $line
  if {[llength $block] && [regexp {\)\s*;\s*$} $line]} {
    lassign $block master instance first
    set text [join [lrange $output $first end] " "]
    set pins [dict create]
    foreach {-> pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $text] {
      dict set pins $pin $net
    }
    dict set instances $instance [list $master $first [llength $output] $pins]
    if {[dict exists $pins Y]} {
      dict set drivers [dict get $pins Y] $instance
    }
    set block {}
  }
}

# Check the result
if {$modules != 1} {
  fail "expected one flat module, found $modules"
}
foreach port $removed_ports {
  if {$port ni $declared} {
    fail "no output port $port in $source"
  }
}

# Plant a fault next to an output port
# The inputs A1 and B of an AND-OR or OR-AND cell play different parts, so
# swapping them changes the function. The cell is the first one behind a
# bit of the port, past buffers and inverters, so the fault shows at the
# port within a clock and the checker can give a difference.
if {$fault_port ne ""} {
  if {![dict exists $outputs $fault_port]} {
    fail "no output port $fault_port in $source"
  }
  lassign [dict get $outputs $fault_port] high low
  set bits [list $fault_port]
  if {$high ne ""} {
    set bits {}
    for {set index [expr {min($high, $low)}]} {$index <= max($high, $low)} {incr index} {
      lappend bits "$fault_port\[$index\]"
    }
  }
  set planted ""
  foreach bit $bits {
    set net $bit
    while {$planted eq ""} {
      if {[dict exists $assigned $net]} {
        set net [dict get $assigned $net]
        continue
      }
      if {![dict exists $drivers $net]} break
      set instance [dict get $drivers $net]
      lassign [dict get $instances $instance] master first last pins
      if {[regexp {^(BUF|INV|HB)} $master]} {
        set net [dict get $pins A]
        continue
      }
      if {![regexp {^(AO|OA)I?\d+x} $master]} break
      set other [expr {[dict exists $pins B] ? "B" : "B1"}]
      if {![dict exists $pins A1] || ![dict exists $pins $other]} break

      # Swap the two nets in the cell's lines
      set first_net [dict get $pins A1]
      set other_net [dict get $pins $other]
      set text [join [lrange $output $first [expr {$last - 1}]] \n]
      regsub {\.A1\(\s*[^()]*?\s*\)} $text "\x01" text
      regsub "\\.$other\\(\\s*\[^()\]*?\\s*\\)" $text ".$other\($first_net\)" text
      regsub "\x01" $text ".A1\($other_net\)" text
      set output [lreplace $output $first [expr {$last - 1}] {*}[split $text \n]]
      set planted "inputs A1 and $other of $instance ($master) behind $bit"
    }
    if {$planted ne ""} break
  }
  if {$planted eq ""} {
    fail "no AND-OR or OR-AND cell drives a bit of $fault_port"
  }
}

# Rename cells and drop the ones that match a pattern
# A metal-only change leaves unused spare cells in the netlist, and its spare
# flops hold registers of the patched RTL under their own names.
set plain_names {}
dict for {instance entry} $instances {
  dict set plain_names [string map {\\ ""} $instance] $instance
}
dict for {cell name} $renamed {
  if {![dict exists $plain_names $cell]} { fail "no cell $cell to rename" }
  set instance [dict get $plain_names $cell]
  set first [lindex [dict get $instances $instance] 1]
  set line [lindex $output $first]
  set index [string first $instance $line]
  set escaped [expr {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name] ? $name : "\\$name "}]
  lset output $first [string replace $line $index [expr {$index + [string length $instance] - 1}] $escaped]
}
set removals {}
set removed 0
set orphans {}
dict for {plain instance} $plain_names {
  if {[dict exists $renamed $plain] || [dict exists $kept_cells $plain]} continue
  if {[string match TIE* [lindex [dict get $instances $instance] 0]]} continue
  foreach pattern $removed_cells {
    if {[string match $pattern $plain]} {
      lassign [dict get $instances $instance] master first last pins
      lappend removals [list $first $last]
      incr removed
      foreach pin {QN Y L H} {
        if {[dict exists $pins $pin] && [dict get $pins $pin] ne ""} { dict set orphans [dict get $pins $pin] $instance }
      }
      break
    }
  }
}
# Follow a removed cell's scan link through the buffers on it
# Hold repair may put buffers between a spare flop and the next scan input.
# Each buffer whose input lost its driver goes too, and its output joins the
# nets to tie; a functional load anywhere behind it still stops the copy.
set removed_firsts {}
foreach range $removals { dict set removed_firsts [lindex $range 0] 1 }
set followed 0
set grown 1
while {$grown} {
  set grown 0
  dict for {instance entry} $instances {
    lassign $entry master first last pins
    if {[dict exists $removed_firsts $first]} continue
    if {![regexp {^(BUF|HB)} $master] || ![dict exists $pins A] || ![dict exists $pins Y]} continue
    if {![dict exists $orphans [dict get $pins A]]} continue
    lappend removals [list $first $last]
    dict set removed_firsts $first 1
    dict set orphans [dict get $pins Y] [dict get $orphans [dict get $pins A]]
    incr followed
    set grown 1
  }
}
foreach range [lsort -integer -decreasing -index 0 $removals] {
  lassign $range first last
  set output [lreplace $output $first [expr {$last - 1}]]
}

# Tie the nets that the removed cells drove
# A removed spare flop leaves its scan link without a source, and scan_en is
# held low, so a constant stands in. Any other load of such a net would take
# a value that the layout does not give it, so it stops the copy.
set removed_instances {}
foreach range $removals { dict set removed_instances [lindex $range 0] 1 }
dict for {instance entry} $instances {
  lassign $entry master first last pins
  if {[dict exists $removed_instances $first]} continue
  dict for {pin net} $pins {
    if {[dict exists $orphans $net] && $pin ni {SI QN Y L H}} {
      fail "$instance/$pin is driven by the removed [dict get $orphans $net] through $net"
    }
  }
}
if {[dict size $orphans]} {
  set end [lsearch -regexp $output {^\s*endmodule}]
  if {$end < 0} { fail "no endmodule in $source" }
  set ties [lmap net [dict keys $orphans] { format "  assign %s = 1'b0;" $net }]
  set output [linsert $output $end {*}$ties]
}

# Write the copy
file mkdir [file dirname $target]
set channel [open $target w]
puts -nonewline $channel [join $output \n]
close $channel

# Report the changes
foreach port $removed_ports {
  puts "prepare_netlist: output $port is now an inner wire"
}
dict for {master count} $dropped {
  puts "prepare_netlist: dropped $count $master without connections"
}
if {$fault_port ne ""} {
  puts "prepare_netlist: swapped $planted"
}
dict for {cell name} $renamed {
  puts "prepare_netlist: renamed $cell to $name"
}
if {[llength $removed_cells]} {
  puts "prepare_netlist: removed $removed cells matching $removed_cells"
  puts "prepare_netlist: removed $followed buffers on their scan links"
}
puts "prepare_netlist: wrote $target"
