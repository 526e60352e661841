# Spare cell report

# Open the database when the report runs alone
# The spare check sources this file with the database open.
set alone [expr {[info procs judge] eq ""}]
if {$alone} {
  if {![file readable $::env(FLOW_IN)]} { error "cannot run: $::env(FLOW_IN) is missing" }
  read_db $::env(FLOW_IN)
  source flow/settings.tcl
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# List the cells of a group as the spares stage names them
set group_cells {}
set seen {}
foreach master [concat [lrepeat $spare_flops $spare_flop] $spare_gates $spare_ties] {
  set kind [string tolower [regsub {x[0-9a-z]*_ASAP7.*$} $master ""]]
  if {$kind eq "sdfh"} { set kind flop }
  set role [expr {$kind eq "flop" ? "flop" : ($master in $spare_ties ? "tie" : "gate")}]
  set index [expr {[dict exists $seen $kind] ? [dict get $seen $kind] : 0}]
  dict incr seen $kind
  dict set group_cells $kind$index [list $master $role]
}

# Collect the spare cells by group
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> group suffix]} {
    dict set groups $group $suffix $inst
  }
}
set groups [lsort -integer -stride 2 -index 0 $groups]
puts "Found [dict size $groups] spare groups in [file tail $::env(FLOW_IN)]"

source flow/scan_trace.tcl

# Trace each chain from its scan input
# A chain that branches or stops keeps the flops found up to there.
set chain_of {}
set chain_last {}
for {set index 0} {$index < $scan_chains} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set position 0
  set last ""
  while {$net ne "NULL"} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} break
    set next [lindex $loads 0]
    if {[string match *dbBTerm* $next] || [dict exists $chain_of $next]} break
    dict set chain_of $next [list $index [incr position]]
    set last $next
    set net [[$next findITerm QN] getNet]
  }
  dict set chain_last $index $last
}

# Tell whether a spare cell still has its ties
# A flop is tied while its D input is on the group's high net. A gate is
# tied while every input is on the low net and its output is open.
proc tied {inst group role} {
  global block
  set low [$block findNet spare_${group}_low]
  set high [$block findNet spare_${group}_high]
  switch $role {
    flop {
      set net [[$inst findITerm D] getNet]
      return [expr {$high ne "NULL" && $net eq $high}]
    }
    tie {
      set own [expr {[string match TIEHI* [[$inst getMaster] getName]] ? $high : $low}]
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && ($own eq "NULL" || [$iterm getNet] ne $own)} { return 0 }
      }
      return 1
    }
    default {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && ($low eq "NULL" || [$iterm getNet] ne $low)} { return 0 }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return 0 }
      }
      return 1
    }
  }
}

# Describe every spare cell
# Cells follow the settings' order within each group, and a cell that the
# settings do not list comes last with role "other".
set spare_rows {}
set area 0
set role_counts {flop 0 gate 0 tie 0 other 0}
set state_counts {tied 0 used 0}
dict for {group cells} $groups {
  set ordered {}
  foreach suffix [dict keys $group_cells] {
    if {[dict exists $cells $suffix]} { lappend ordered $suffix }
  }
  foreach suffix [lsort [dict keys $cells]] {
    if {![dict exists $group_cells $suffix]} { lappend ordered $suffix }
  }
  foreach suffix $ordered {
    set inst [dict get $cells $suffix]
    set master [$inst getMaster]
    set role [expr {[dict exists $group_cells $suffix] ? [lindex [dict get $group_cells $suffix] 1] : "other"}]
    lassign [$inst getLocation] x y
    set clock -
    set chain -
    set position -
    if {$role eq "flop"} {
      set pin [$inst findITerm CLK]
      set clock [expr {$pin eq "NULL" || [$pin getNet] eq "NULL" ? "" : [clock_source [$pin getNet]]}]
      if {$clock eq ""} { set clock none }
      set chain none
      if {[dict exists $chain_of $inst]} { lassign [dict get $chain_of $inst] chain position }
    }
    set state [expr {[tied $inst $group $role] ? "tied" : "used"}]
    dict incr role_counts $role
    dict incr state_counts $state
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    lappend spare_rows [dict create name [$inst getName] inst $inst group $group suffix $suffix role $role \
      master [$master getName] x $x y $y clock $clock chain $chain position $position state $state]
  }
}

# Sum the cells by role and state
set area [expr {$area / double($dbu * $dbu)}]
set kinds [format "%d flops, %d gates, %d ties" {*}[dict values $role_counts]]
if {[dict get $role_counts other]} { append kinds ", [dict get $role_counts other] others" }
set summary [format "%d spare groups, %d cells (%s), %.1f um^2, %d tied, %d used" \
  [dict size $groups] [llength $spare_rows] $kinds $area {*}[dict values $state_counts]]
puts $summary

# Write the report
# The check writes it only when asked, so that a check of another database
# leaves the flow's report alone.
if {[info exists ::env(SPARES_REPORT)] && $::env(SPARES_REPORT) ne ""} {
  set path $::env(SPARES_REPORT)
} elseif {$alone} {
  set path $::env(FLOW_REPORTS)/spares.txt
} else {
  return
}
file mkdir [file dirname $path]
set report [open $path w]
puts $report "[file tail $::env(FLOW_IN)]: $summary"
puts $report ""
puts $report [format "%-18s %-20s %8s %8s %5s %-5s %5s %8s  %s" cell master "x um" "y um" group clock chain position state]
foreach row $spare_rows {
  set x [expr {[dict get $row x] / double($dbu)}]
  set y [expr {[dict get $row y] / double($dbu)}]
  puts $report [format "%-18s %-20s %8.3f %8.3f %5d %-5s %5s %8s  %s" [dict get $row name] [dict get $row master] \
    $x $y {*}[lmap key {group clock chain position state} { dict get $row $key }]]
}
close $report
puts "Wrote $path"
