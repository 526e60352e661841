# Clock and scan chain tracing

# Trace a clock net back to its port
# The trace climbs through buffers by their A input and through clock
# gates by their CLK input.
proc clock_source {net} {
  global clock_of
  if {[info exists clock_of($net)]} { return $clock_of($net) }
  set source ""
  foreach bterm [$net getBTerms] { set source [$bterm getName] }
  if {$source eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set input [[$iterm getInst] findITerm CLK]
      if {$input eq "NULL"} { set input [[$iterm getInst] findITerm A] }
      if {$input ne "NULL" && [$input getNet] ne "NULL"} { set source [clock_source [$input getNet]] }
    }
  }
  set clock_of($net) $source
}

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

# Find the scan inputs and ports that a net reaches through buffers
proc scan_loads {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found $bterm }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[repeater $inst]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}
