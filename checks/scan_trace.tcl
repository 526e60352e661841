# Scan chain tracing in a gate netlist

namespace eval scan_trace {
  variable cell
  variable connection
  variable loads
  variable driver
  variable outputs
  variable ports
  variable aliases
}

# Read the output pins of each cell from its simulation model
proc scan_trace::read_model_outputs {files} {
  variable outputs
  foreach file $files {
    set channel [open $file]
    set module ""
    while {[gets $channel line] >= 0} {
      if {[regexp {^\s*module\s+(\w+)} $line -> name]} {
        set module $name
        set outputs($module) {}
      } elseif {$module ne "" && [regexp {^\s*output\s+([^;]*)} $line -> list]} {
        regsub -all {\m(logic|wire|reg)\M|\[[^\]]*\]} $list {} list
        foreach item [split $list ,] {
          if {[regexp {^\s*(\w+)\s*\)?\s*$} $item -> pin]} { lappend outputs($module) $pin }
        }
      } elseif {[regexp {^\s*endmodule} $line]} {
        set module ""
      }
    }
    close $channel
  }
}

# Split a connection into its nets
proc scan_trace::nets_of {value} {
  set value [string trim $value]
  if {$value eq ""} { return {} }
  if {[string index $value 0] eq "\{"} {
    set value [string range $value 1 end-1]
    return [lmap item [split $value ,] { string trim $item }]
  }
  return [list $value]
}

# Read a flat netlist
# Returns the module's name and a dict from each cell without a model to
# one of its instances with connections, or to nothing.
proc scan_trace::read_netlist {file} {
  variable cell
  variable connection
  variable loads
  variable driver
  variable outputs
  variable ports
  variable aliases
  array unset cell
  array unset connection
  array unset loads
  array unset driver
  array unset ports
  set aliases {}

  set channel [open $file]
  set text [read $channel]
  close $channel
  regsub -all {//[^\n]*} $text {} text
  regsub -all {/\*.*?\*/} $text {} text

  # Take the one module
  if {[regexp -all {\mmodule\s} $text] != 1} {
    error "$file holds [regexp -all {\mmodule\s} $text] modules, not one flat module"
  }
  if {![regexp {\mmodule\s+(\w+)\s*\(.*?\);(.*)\mendmodule\M} $text -> top body]} {
    error "$file has no complete module"
  }

  # Sort the statements
  set missing {}
  foreach statement [split $body ";"] {
    set statement [string trim $statement]
    if {$statement eq ""} continue
    if {[regexp {^(input|output|inout)\s+(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.*)$} $statement -> direction range high low names]} {
      foreach name [split $names ,] {
        set name [string trim $name]
        if {$range eq ""} {
          set ports($name) $direction
        } else {
          for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
            set ports($name\[$bit\]) $direction
          }
        }
      }
      continue
    }
    if {[regexp {^wire\M} $statement]} continue
    if {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> target source]} {
      lappend aliases [string trim $target] [string trim $source]
      continue
    }
    if {![regexp {^([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)$} $statement -> master name pins]} {
      error "unparsed statement in $file: [string range $statement 0 120]"
    }
    set cell($name) $master
    set parsed [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $pins]
    if {[regexp -all {\(} $pins] * 3 != [llength $parsed] || ([llength $parsed] == 0 && [string trim $pins] ne "")} {
      error "unparsed connections of $name in $file: [string range $pins 0 120]"
    }
    if {![info exists outputs($master)] && ![dict exists $missing $master]} { dict set missing $master "" }
    if {![info exists outputs($master)] && [llength $parsed]} { dict set missing $master $name }
    foreach {-> pin value} $parsed {
      set nets [nets_of $value]
      if {[llength $nets] == 0} continue
      set connection($name,$pin) $nets
      set is_output [expr {[info exists outputs($master)] && $pin in $outputs($master)}]
      foreach net $nets {
        if {$is_output} {
          lappend driver($net) [list $name $pin]
        } else {
          lappend loads($net) [list $name $pin]
        }
      }
    }
  }

  # Treat each assignment as a buffer
  foreach {target source} $aliases {
    lappend loads($source) [list "" $target]
    lappend driver($target) [list "" $source]
  }
  return [list $top $missing]
}

# Tell whether a cell passes its input to Y, and whether it inverts
proc scan_trace::buffer_kind {master} {
  if {[regexp {^(BUF|HB\d)} $master]} { return buffer }
  if {[regexp {^(INV|CKINV)} $master]} { return inverter }
  return ""
}

# Follow a net through buffers and inverters to the scan pins it reaches
# Returns a list of {kind name inverted} with kind flop (an SI pin) or port
# (a scan output). Functional loads, output ports among them, are left out.
proc scan_trace::scan_loads {net inverted {depth 0}} {
  variable cell
  variable connection
  variable loads
  variable ports
  if {$depth > 64} { error "buffer path from $net is deeper than 64 cells" }
  set found {}
  if {[info exists ports($net)] && $ports($net) eq "output" && [string match {scan_out\[*\]} $net]} {
    lappend found [list port $net $inverted]
  }
  if {![info exists loads($net)]} { return $found }
  foreach load $loads($net) {
    lassign $load name pin
    if {$name eq ""} {
      lappend found {*}[scan_loads $pin $inverted [expr {$depth + 1}]]
      continue
    }
    set master $cell($name)
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found [list flop $name $inverted]
      continue
    }
    set kind [buffer_kind $master]
    if {$kind ne "" && $pin eq "A" && [info exists connection($name,Y)]} {
      set flip [expr {$inverted ^ ($kind eq "inverter")}]
      lappend found {*}[scan_loads [lindex $connection($name,Y) 0] $flip [expr {$depth + 1}]]
    }
  }
  return $found
}

# Find the clock port that drives a net
proc scan_trace::clock_port {net {depth 0}} {
  variable cell
  variable connection
  variable driver
  variable ports
  if {[info exists ports($net)] && $ports($net) eq "input"} { return $net }
  if {$depth > 64 || ![info exists driver($net)] || [llength $driver($net)] != 1} { return "" }
  lassign [lindex $driver($net) 0] name pin
  if {$name eq ""} { return [clock_port $pin [expr {$depth + 1}]] }
  set master $cell($name)
  if {[buffer_kind $master] ne ""} { set input A } elseif {[string match ICG* $master]} { set input CLK } else { return "" }
  if {![info exists connection($name,$input)]} { return "" }
  return [clock_port [lindex $connection($name,$input) 0] [expr {$depth + 1}]]
}

# Trace every chain from its scan input to its scan output
# Returns a dict from chain index to a dict with the keys error, flops,
# inverted and clock. A chain with an error has no valid order.
proc scan_trace::trace_chains {count} {
  variable cell
  variable connection
  variable ports
  array set clock_of {}
  set chains {}
  set chained {}
  for {set index 0} {$index < $count} {incr index} {
    set net "scan_in\[$index\]"
    set inverted 0
    set flops {}
    set message ""
    set clocks {}
    if {![info exists ports($net)]} {
      dict set chains $index [dict create error "the netlist has no port $net" flops {} inverted 0 clock ""]
      continue
    }
    while {1} {
      set reached [scan_loads $net $inverted]
      set where [expr {[llength $flops] ? "after flop [llength $flops] ([lindex $flops end])" : "at scan_in\[$index\]"}]
      if {[llength $reached] == 0} {
        set message "cut $where"
        break
      }
      if {[llength $reached] > 1} {
        set message "forks $where to [join [lmap item $reached { lindex $item 1 }] {, }]"
        break
      }
      lassign [lindex $reached 0] kind name inverted
      if {$kind eq "port"} {
        if {$name ne "scan_out\[$index\]"} { set message "ends at $name $where" }
        break
      }
      if {[dict exists $chained $name]} {
        set message "reaches $name a second time $where"
        break
      }
      dict set chained $name $index
      lappend flops $name
      set clock ""
      if {[info exists connection($name,CLK)]} { set clock [clock_port [lindex $connection($name,CLK) 0]] }
      dict incr clocks [expr {$clock eq "" ? "none" : $clock}]
      if {![info exists connection($name,QN)]} {
        set message "cut at the unconnected QN of $name"
        break
      }
      set net [lindex $connection($name,QN) 0]
      set inverted [expr {!$inverted}]
    }

    # Check that one clock port drives the whole chain
    set clock ""
    if {$message eq "" && [dict size $clocks] != 1} {
      set message "mixes clocks ([join [lmap {name number} $clocks { string cat "$number on $name" }] {, }])"
    } elseif {$message eq ""} {
      set clock [lindex [dict keys $clocks] 0]
      if {$clock ni {clk pclk}} { set message "is clocked from '$clock', not from clk or pclk" }
    }
    dict set chains $index [dict create error $message flops $flops inverted $inverted clock $clock]
  }

  # List scan flops that no chain reaches
  set loose {}
  foreach name [array names cell] {
    if {[string match SDFH* $cell($name)] && ![dict exists $chained $name]} { lappend loose $name }
  }
  return [list $chains [lsort $loose]]
}
