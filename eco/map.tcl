# Failed-solve interrupt on spare cells

source flow/open.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(ECO_REPORT) w]
set signals {}
set touched {}
set used {}
set registers {}

# Name the net on an existing pin
proc tap {signal inst_name pin_name} {
  global block signals
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { error "eco: no instance $inst_name" }
  set net [[$inst findITerm $pin_name] getNet]
  if {$net eq "NULL"} { error "eco: $inst_name/$pin_name has no net" }
  dict set signals $signal $net
}

# Name the net behind an input port's buffer, or the port's own net where
# the netlist has no port buffers
proc port {signal port_name} {
  global block signals
  set net [[$block findBTerm $port_name] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  dict set signals $signal $net
}

# Find where a net is driven from
proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [[$iterm getInst] getLocation] }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      return [list [$box xMin] [$box yMin]]
    }
  }
  return ""
}

# Take the unused spare of a kind nearest a point
proc take {kind point {clock ""}} {
  global spares used
  lassign $point anchor_x anchor_y
  set best ""
  set best_distance 0
  foreach inst $spares {
    set name [$inst getName]
    if {![regexp "^spare_\[0-9\]+_${kind}\[0-9\]+\$" $name]} continue
    if {[dict exists $used $name]} continue
    if {$clock ne "" && ![clocked_by $inst $clock]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "" && $::netlist_mode} {
    set best [odb::dbInst_create $::block [[ord::get_db] findMaster [dict get $::cell_of $kind]] eco_[incr ::new_cells]_$kind]
  }
  if {$best eq ""} { error "eco: no spare $kind left" }
  dict set used [$best getName] 1
  return $best
}

# Trace a flop's clock pin back to its port
proc clocked_by {inst clock} {
  set net [[$inst findITerm CLK] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return 0 }
    set input [$driver findITerm A]
    if {$input eq "NULL"} { set input [$driver findITerm CLK] }
    if {$input eq "NULL"} { return 0 }
    set net [$input getNet]
  }
  expr {[[lindex [$net getBTerms] 0] getName] eq $clock}
}

# Move a pin to another net, noting both nets as touched
# dont_touch on the cell and the nets is lifted for the move and kept after it.
proc move {iterm net} {
  global touched report
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set held [list [$inst isDoNotTouch] [$net isDoNotTouch]]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  $iterm connect $net
  $inst setDoNotTouch [lindex $held 0]
  $net setDoNotTouch [lindex $held 1]
  dict set touched [$net getName] 1
  puts $report [format "connect %-28s %-5s %-34s (was %s)" [$inst getName] [[$iterm getMTerm] getName] [$net getName] \
    [expr {$old eq "NULL" ? "open" : [$old getName]}]]
}

# Map one gate onto a spare: gate signal kind {pin signal ...}
# The spare is the one nearest the middle of the gate's drivers, and of the
# pin that it is put in front of, so that it sits on its paths.
proc gate {signal kind connections {loads {}}} {
  global block signals report
  set points $loads
  foreach {pin source} $connections {
    set point [driver_place [dict get $signals $source]]
    if {$point ne ""} { lappend points $point }
  }
  if {[llength $points] == 0} { set points {{0 0}} }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
  set inst [take $kind [list $x $y]]
  puts $report "gate    $signal = [$inst getName] ([[$inst getMaster] getName])"
  foreach {pin source} $connections {
    move [$inst findITerm $pin] [dict get $signals $source]
  }
  set net [odb::dbNet_create $block eco_$signal]
  move [$inst findITerm Y] $net
  dict set signals $signal $net
}

# Map a register onto a spare flop; its D is joined last
proc register {signal clock rtl_name} {
  global signals report registers anchor netlist_mode block
  if {$netlist_mode} {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $::cell_of flop]] $rtl_name]
    [$inst findITerm CLK] connect [$block findNet $clock]
    [$inst findITerm QN] connect [odb::dbNet_create $block eco_${signal}_n]
  } else {
    set inst [take flop $anchor $clock]
  }
  puts $report "flop    $signal = [$inst getName] ([[$inst getMaster] getName]) on $clock, register $rtl_name"
  lappend registers [$inst getName] $rtl_name
  dict set signals ${signal}_n [[$inst findITerm QN] getNet]
  dict set signals ${signal}_flop $inst
}

proc drive {signal source} {
  global signals
  move [[dict get $signals ${signal}_flop] findITerm D] [dict get $signals $source]
}

# Put a gate between an existing pin and its net
proc insert {signal kind inst_name pin_name connections} {
  global block signals
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  dict set signals ${signal}_old [$iterm getNet]
  gate $signal $kind [string map [list @old ${signal}_old] $connections] [list [$inst getLocation]]
  move $iterm [dict get $signals $signal]
}

# Put a gate in front of an output port: ahead of its port buffer in the
# layout, or between the port and its driver in the netlist
proc insert_port {signal kind port_name connections} {
  global block signals
  set net [[$block findBTerm $port_name] getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} { error "eco: nothing drives $port_name" }
  if {[string match BUF* [[[$driver getInst] getMaster] getName]]} {
    insert $signal $kind [[$driver getInst] getName] A $connections
    return
  }
  set old [odb::dbNet_create $block eco_${signal}_old]
  move $driver $old
  dict set signals ${signal}_old $old
  gate $signal $kind [string map [list @old ${signal}_old] $connections] [list [[$driver getInst] getLocation]]
  foreach iterm [[dict get $signals $signal] getITerms] {
    if {[$iterm isOutputSignal]} { move $iterm $net }
  }
  dict unset ::touched [[dict get $signals $signal] getName]
  odb::dbNet_destroy [dict get $signals $signal]
  dict set signals $signal $net
}

# Take the spare flops nearest the interrupt registers
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} { lappend spares $inst }
}
set anchor [[$block findInst {u_regs.int_status[0]$_DFF_P_}] getLocation]

# Build the change in new cells where the design has no spares
# This gives the synthesized netlist the same change, as the reference of
# the changed layout's equivalence.
set netlist_mode [expr {[llength $spares] == 0}]
set new_cells 0
set cell_of [dict create flop DFFHQNx1_ASAP7_75t_L]
foreach name $spare_gates {
  dict set cell_of [string tolower [regsub {x[0-9a-z]*_ASAP7.*$} $name ""]] $name
}

# Existing signals
# Flops hold their register's value and drive its complement on QN.
tap request_seen_n {u_regs.u_record_crossing.u_request_sync.q$_DFF_P_} QN
tap acknowledge_n  {u_regs.u_record_crossing.acknowledge$_DFF_P_} QN
tap clk_ready_n    {u_regs.u_clk_ready_sync.q$_DFF_P_} QN
tap prst_n         {regs_prst$_DFF_P_} QN
tap failed_n       {u_regs.record_held[241]$_DFF_P_} QN
foreach bit {2 3 4 5 6 7 8 9 10 11} { port paddr$bit "apb_paddr\[$bit\]" }
port psel    apb_psel
port penable apb_penable
port pwrite  apb_pwrite
port pwdata2 {apb_pwdata[2]}

# New registers INT_STATUS[2] and INT_ENABLE[2]
register status pclk {u_regs.int_status[2]$_DFF_P_}
register enable pclk {u_regs.int_enable[2]$_DFF_P_}

# A record with a failed solve arrives
# record_capture = request_seen & !acknowledge & clk_ready & !prst, as in the
# record crossing, and flags bit 1 is record_held bit 241.
gate seen_ready   nor2 {A request_seen_n B clk_ready_n}
gate idle         and2 {A acknowledge_n B prst_n}
gate capture_n    nand2 {A seen_ready B idle}
gate failed_event nor2 {A capture_n B failed_n}

# Decode 0x00C and 0x010 in the access phase
gate high_a  or2  {A paddr11 B paddr10}
gate high_b  or2  {A paddr9 B paddr8}
gate high_c  or2  {A paddr7 B paddr6}
gate zero_a  nor2 {A high_a B high_b}
gate zero_b  nor2 {A high_c B paddr5}
gate low_page and2 {A zero_a B zero_b}
gate access  and2 {A psel B penable}
gate page_access and2 {A low_page B access}
gate word3_n nand2 {A paddr3 B paddr2}
gate at_status nor2 {A paddr4 B word3_n}
gate word0   nor2 {A paddr3 B paddr2}
gate at_enable and2 {A paddr4 B word0}

# Read data bit 2
gate status  inv  {A status_n}
gate enable  inv  {A enable_n}
gate read_bit ao22 {A1 at_status A2 status B1 at_enable B2 enable}
gate read_page_n nand2 {A read_bit B page_access}
gate read_term nor2 {A read_page_n B pwrite}
insert_port read_data or2 {apb_prdata[2]} {A @old B read_term}

# Writes
gate page_write and2 {A page_access B pwrite}
gate clear_bit  and2 {A at_status B pwdata2}
gate clear_n    nand2 {A page_write B clear_bit}
gate enable_write_n nand2 {A page_write B at_enable}
gate enable_write inv {A enable_write_n}

# Next state, where the event beats a clear and prst clears both
gate status_kept and2 {A status B prst_n}
gate status_next ao21 {A1 status_kept A2 clear_n B failed_event}
gate enable_pick ao22 {A1 enable_write A2 pwdata2 B1 enable_write_n B2 enable}
gate enable_next and2 {A enable_pick B prst_n}
drive status status_next
drive enable enable_next

# irq takes the third bit
insert irq_next ao21 {u_regs.irq$_DFF_P_} D {A1 status_next A2 enable_next B @old}

# Take the old wiring off every touched net
puts $report ""
puts $report "touched nets [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  puts $report "  $name"
}
# List what is dont_touch, which a DEF does not carry to the changed layout
set channel [open $::env(FLOW_OUT).dont_touch w]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} { puts $channel "cell [$inst getName]" }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} { puts $channel "net [$net getName]" }
}
close $channel
set channel [open $::env(FLOW_OUT).registers w]
foreach {cell name} $registers { puts $channel "$cell $name" }
close $channel
set channel [open $::env(FLOW_OUT).used w]
puts $channel [join [lsort -dictionary [dict keys $used]] \n]
close $channel
set channel [open $::env(FLOW_OUT).touched w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel
puts $report "spares used [dict size $used]"
foreach name [lsort -dictionary [dict keys $used]] { puts $report "  $name" }
close $report
puts "ECO: [dict size $used] [expr {$netlist_mode ? "new cells" : "spares used"}], [dict size $touched] nets touched"

if {$netlist_mode} {
  write_verilog $::env(FLOW_OUT).v
} else {
  write_db $::env(FLOW_OUT).odb
  write_def $::env(FLOW_OUT).def
}
