# Result CRC change: route the changed nets, repair them and route again

set clock_tree_built 1
set timing_corners {SS FF}
source flow/open.tcl
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]
set log [open $::env(CRC_LOG) w]

proc note {text} {
  global log
  puts $text
  puts $log $text
}

# Nets of the change: new nets and the base nets that gained or lost pins
set changed {}
set names [open $::env(CRC_TOUCHED)]
while {[gets $names name] >= 0} {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "no net $name" }
  dict set changed $net 1
}
close $names
set new_cells {}
set names [open $::env(CRC_CELLS)]
while {[gets $names name] >= 0} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "no new cell $name" }
  dict set new_cells $inst 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set changed $net 1 }
  }
}
close $names

# Route the changed nets
# Their old wires go, and the router takes them up from new guides. The
# other nets keep their wires. The incremental global route starts before
# the change that it routes.
proc reroute {nets} {
  global signal_layers
  set destroyed 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(FLOW_REPORTS)/crc_route_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1] \
    -verbose 1
  return $destroyed
}

proc extract_routed {} {
  global platform timing_corners
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(FLOW_OUT).spef
  foreach corner $timing_corners {
    read_spef -corner $corner $::env(FLOW_OUT).spef
  }
}

define_process_corner -ext_model_index 0 X
global_route -start_incremental
note "Routing [dict size $changed] nets of the change, [reroute [dict keys $changed]] of them with old wires"
extract_routed
note [format "Routed: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
  > $::env(FLOW_REPORTS)/crc_first_setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
  > $::env(FLOW_REPORTS)/crc_first_hold.rpt

# Repair the change alone
# Every cell and net of the base is held, so repair sizes only new cells and
# buffers only new nets.
set held {}
set base_cells {}
set base_status {}
foreach inst [$block getInsts] {
  if {[dict exists $new_cells $inst]} continue
  dict set base_cells $inst [$inst getLocation]
  dict set base_status $inst [$inst getPlacementStatus]
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
proc new_net {net} {
  expr {[string match crc_eco.* [$net getName]] || [string match clknet_crc_* [$net getName]]}
}
foreach net [$block getNets] {
  if {[new_net $net] || [$net isSpecial] || [$net isDoNotTouch]} continue
  $net setDoNotTouch 1
  lappend held $net
}
# Note which net drives each base pin on the changed base nets
set base_pins {}
foreach net [dict keys $changed] {
  if {[string match crc_eco.* [$net getName]] || [string match clknet_crc_* [$net getName]]} continue
  foreach iterm [$net getITerms] {
    if {[dict exists $base_cells [$iterm getInst]] && [$iterm isInputSignal]} {
      dict set base_pins $iterm [$net getName]
    }
  }
}

foreach inst [dict keys $base_cells] {
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100
unset_dont_use $slvt_cells
set_dont_use $barred_cells
repair_timing -setup -repair_tns 100 -sequence vt_swap
set_dont_use $slvt_cells
repair_timing -hold -hold_margin $hold_margin
foreach object $held { $object setDoNotTouch 0 }

# Stop if repair moved a base pin to another net
# Repair may buffer a changed net only in front of the change's own pins.
set redriven 0
dict for {iterm name} $base_pins {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getName] ne $name} {
    note "re-driven: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from $name"
    incr redriven
  }
}
if {$redriven} { error "repair re-drove $redriven pins of the base" }
note "Repair kept the drivers of [dict size $base_pins] base pins on changed nets"

# Legalize what repair added, with the rest locked
foreach inst [dict keys $new_cells] { $inst setPlacementStatus LOCKED }
detailed_placement -max_displacement {40 20}
set added 0
set moved 0
foreach inst [$block getInsts] {
  if {[dict exists $base_cells $inst]} {
    $inst setPlacementStatus [dict get $base_status $inst]
    if {[$inst getLocation] ne [dict get $base_cells $inst]} {
      incr moved
      note "moved: [$inst getName] [[$inst getMaster] getName] from [dict get $base_cells $inst] to [$inst getLocation]"
    }
    continue
  }
  $inst setPlacementStatus PLACED
  if {![dict exists $new_cells $inst]} {
    incr added
    dict set new_cells $inst 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set changed $net 1 }
  }
}
if {$moved} { error "repair moved $moved cells of the base" }
note "Repair added $added cells"

# Route the repaired nets again
set wires [reroute [dict keys $changed]]
extract_routed
note [format "Repaired and routed again (%d nets): setup %.1f ps, hold %.1f ps" $wires [sta::worst_slack -max] [sta::worst_slack -min]]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
  > $::env(FLOW_REPORTS)/crc_setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
  > $::env(FLOW_REPORTS)/crc_hold.rpt
set list [open $::env(CRC_CELLS).routed w]
foreach inst [dict keys $new_cells] { puts $list [$inst getName] }
close $list

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
close $log
