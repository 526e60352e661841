# Clock leaves of the change's new flops

source flow/open.tcl
source flow/scan_trace.tcl
set block [ord::get_db_block]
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

# Read the new flops and their clocks from the change
set flops {}
set change [open $::env(CRC_CHANGE)]
while {[gets $change line] >= 0} {
  if {[lindex $line 0] eq "clock"} { dict set flops [lindex $line 1] [lindex $line 2] }
}
close $change
if {![dict size $flops]} { error "cannot run: no new flop in $::env(CRC_CHANGE)" }

# Climb from each flop's clock pin to its port through buffers alone
set gated 0
set wrong 0
set missing 0
dict for {name clock} $flops {
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    puts "      $name is not in the layout"
    incr missing
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set path {}
  set source ""
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set source [[lindex $bterms 0] getName]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    if {![repeater $driver]} {
      puts "      $name: its clock passes [$driver getName] ([[$driver getMaster] getName])"
      incr gated
      set source gated
      break
    }
    lappend path [$driver getName]
    set net [[$driver findITerm A] getNet]
  }
  if {$source ne "gated" && $source ne $clock} {
    puts "      $name: its clock climbs to [expr {$source eq {} ? {no port} : $source}], not $clock"
    incr wrong
  }
}
judge [expr {$missing == 0}] "[dict size $flops] new flops in the layout, $missing missing"
judge [expr {$gated == 0}] "no new flop behind a clock gate ($gated are)"
judge [expr {$wrong == 0}] "every new flop on its own clock's tree ($wrong are not)"

# Hold the accepted-beat flop to the res_tready pin buffer and the port leaf
set beat ""
dict for {name clock} $flops {
  if {[string match {u_crc.beat$*} $name]} { set beat [$block findInst [string map {[ \\[ ] \\]} $name]] }
}
if {$beat eq "" || $beat eq "NULL"} { error "cannot run: no accepted-beat flop u_crc.beat" }
set buffer ""
foreach iterm [[[$block findBTerm res_tready] getNet] getITerms] {
  if {[$iterm isInputSignal]} { set buffer [$iterm getInst] }
}
if {$buffer eq ""} { error "cannot run: no pin buffer on res_tready" }
lassign [$beat getLocation] bx by
lassign [$buffer getLocation] px py
set distance [expr {(abs($bx - $px) + abs($by - $py)) / double([$block getDbUnitsPerMicron])}]
judge [expr {$distance <= 10.0}] [format "u_crc.beat %.1f um from the res_tready pin buffer, at most 10" $distance]
set port_leaf [[[$block findInst {u_stream.out_valid$_DFFE_PP_}] findITerm CLK] getNet]
judge [expr {[[$beat findITerm CLK] getNet] eq $port_leaf}] "u_crc.beat on the leaf of u_stream.out_valid"

if {$failures} {
  puts "CRC CLOCK CHECK FAIL ($failures)"
  exit 1
}
puts "CRC CLOCK CHECK PASS"
