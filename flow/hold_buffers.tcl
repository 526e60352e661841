# Hold buffer count

read_db $::env(FLOW_IN)
set block [ord::get_db_block]
set limit $::env(HOLD_BUFFER_LIMIT)

# Tell buffers and inverters by their one input and one output
proc repeater {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} { return 0 }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    if {[$mterm getIoType] eq "INPUT"} { incr inputs }
    if {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
  }
  expr {$inputs == 1 && $outputs == 1}
}

proc pin_of {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    if {[[$iterm getMTerm] getIoType] eq $direction} { return $iterm }
  }
  return NULL
}

# Find what drives a buffer, back through buffers
# The answer is the flop output, port or cell at the head of the run.
proc source_of {inst} {
  while {1} {
    set net [[pin_of $inst INPUT] getNet]
    if {$net eq "NULL"} { return none }
    foreach bterm [$net getBTerms] { return port }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return none }
    set inst [$driver getInst]
    if {[$inst isDoNotTouch] && [repeater $inst]} {
      set port 0
      foreach bterm [[[pin_of $inst INPUT] getNet] getBTerms] { set port 1 }
      if {$port} { return port }
    }
    if {[repeater $inst]} continue
    if {[[$inst getMaster] isSequential] && [[$driver getMTerm] getName] in {Q QN}} { return flop }
    return logic
  }
}

# Find what a buffer drives, forward through buffers
# The answer lists the end of every run: each load pin past the repeaters,
# and "port" for a run that reaches a port.
proc sinks_of {inst} {
  set sinks {}
  set queue [list [[pin_of $inst OUTPUT] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} { lappend sinks port }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[repeater [$iterm getInst]]} {
        lappend queue [[pin_of [$iterm getInst] OUTPUT] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# The kinds of load at the ends: scan inputs, other cell pins and ports
proc loads_of {inst} {
  set kinds {}
  foreach sink [sinks_of $inst] {
    if {$sink eq "port"} {
      dict set kinds port 1
    } elseif {[string match SDFH* [[[$sink getInst] getMaster] getName]] && [[$sink getMTerm] getName] eq "SI"} {
      dict set kinds scan 1
    } else {
      dict set kinds other 1
    }
  }
  dict keys $kinds
}

# Name the kind and unit of a buffer's loads, past repeaters
# The kind is sram, register, clock gate, port or logic, the unit the first
# name of the load's cell; several kinds read as mixed.
proc load_kind {inst} {
  set kinds {}
  set units {}
  foreach sink [sinks_of $inst] {
    if {$sink eq "port"} {
      dict set kinds port 1
      continue
    }
    set load [$sink getInst]
    set master [$load getMaster]
    if {[$master isBlock]} {
      dict set kinds sram 1
    } elseif {[string match ICG* [$master getName]]} {
      dict set kinds {clock gate} 1
    } elseif {[$master isSequential]} {
      dict set kinds register 1
    } else {
      dict set kinds logic 1
    }
    dict set units [lindex [split [string map {\\ ""} [$load getName]] .] 0] 1
  }
  set kind [expr {[dict size $kinds] == 1 ? [lindex [dict keys $kinds] 0] : "mixed"}]
  set unit [expr {[dict size $units] == 1 ? [lindex [dict keys $units] 0] : "several"}]
  list $kind $unit
}

# Sort the repair's hold buffers into classes
# The repair names each hold buffer hold<N>, and only those count. A buffer
# on a scan path lies between a flop's output and scan inputs alone. A scan
# port path runs from a scan input port or to a scan output port. Every
# other hold buffer is on a functional path.
set classes {scan_path 0 scan_port 0 functional 0}
set masters {}
set functional_kinds {}
set functional_units {}
set total 0
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
  incr total
  set source [source_of $inst]
  set loads [loads_of $inst]
  if {$source eq "flop" && $loads eq "scan"} {
    set class scan_path
  } elseif {($source eq "port" && $loads eq "scan") || ($source eq "flop" && $loads eq "port")} {
    set class scan_port
  } else {
    set class functional
  }
  dict incr classes $class
  dict incr masters "$class [[$inst getMaster] getName]"
  if {$class eq "functional"} {
    lassign [load_kind $inst] kind unit
    dict incr functional_kinds $kind
    dict incr functional_units $unit
  }
}

# Write the report
set report [open $::env(FLOW_REPORTS)/hold_buffers.txt w]
puts $report "hold buffers in [file tail $::env(FLOW_IN)]: $total, at most $limit"
puts $report ""
puts $report [format "%-12s %8s" class buffers]
dict for {class count} $classes {
  puts $report [format "%-12s %8d" $class $count]
}
puts $report ""
puts $report [format "%-12s %-24s %8s" class cell buffers]
foreach key [lsort [dict keys $masters]] {
  lassign $key class master
  puts $report [format "%-12s %-24s %8d" $class $master [dict get $masters $key]]
}
puts $report ""
puts $report [format "%-24s %8s" "functional, by load" buffers]
foreach kind [lsort [dict keys $functional_kinds]] {
  puts $report [format "%-24s %8d" $kind [dict get $functional_kinds $kind]]
}
puts $report ""
puts $report [format "%-24s %8s" "functional, by unit" buffers]
foreach unit [lsort [dict keys $functional_units]] {
  puts $report [format "%-24s %8d" $unit [dict get $functional_units $unit]]
}
close $report

set channel [open $::env(FLOW_REPORTS)/hold_buffers.txt]
puts -nonewline [read $channel]
close $channel
