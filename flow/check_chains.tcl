# Scan chain check

# Open the design when the check runs alone
# The floorplan check sources this file with the design open and its own
# tally of failures.
set alone [expr {[info procs judge] eq ""}]
if {$alone} {
  source flow/open.tcl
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
}

puts "Scan"
source flow/scan_trace.tcl

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}

set in_chain {}
set lengths {}
set last {}
for {set index 0} {$index < 16} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set chain {}
  set domains {}
  set end ""
  while {$net ne "NULL"} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      puts "      chain $index branches or stops after [llength $chain] flops: [lmap load $loads { $load getName }]"
      break
    }
    set next [lindex $loads 0]
    if {[string match *dbBTerm* $next]} {
      if {[$next getName] eq "scan_out\[$index\]"} { set end [$next getName] }
      break
    }
    if {[dict exists $in_chain $next]} break
    dict set in_chain $next $index
    lappend chain $next
    dict set domains [clock_source [[$next findITerm CLK] getNet]] 1
    set net [[$next findITerm QN] getNet]
  }
  set domain [expr {$index in $pclk_chains ? "pclk" : "clk"}]
  judge [expr {$end ne "" && [dict keys $domains] eq $domain}] \
    "chain $index: [llength $chain] flops on [join [dict keys $domains] {, }] to [expr {$end eq {} ? {no port} : $end}]"
  dict lappend lengths $domain [llength $chain]
  dict set last $index [lindex $chain end]
  dict set traced $index [lmap inst $chain { $inst getName }]

  # Hold the chain's ports to the chain's clock in the constraints
  foreach {port paths} [list "scan_in\[$index\]" [find_timing_paths -from [get_ports "scan_in\[$index\]"] -path_delay max] \
                            "scan_out\[$index\]" [find_timing_paths -to [get_ports "scan_out\[$index\]"] -path_delay max]] {
    set clocks [lsort -unique [lmap path $paths { get_name [$path target_clk] }]]
    judge [expr {$clocks eq $domain}] "$port timed on [expr {$clocks eq {} ? {no clock} : $clocks}]"
  }
}
judge [expr {[dict size $in_chain] == $scan_flops}] "[dict size $in_chain] of $scan_flops scan flops in chains"
dict for {domain counts} $lengths {
  set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
  judge [expr {$spread <= 1}] "$domain chains of [tcl::mathfunc::min {*}$counts] to [tcl::mathfunc::max {*}$counts] flops"
}

# Find flops that receive from the other clock
set sources {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set pin [$inst findITerm [expr {[$master isBlock] ? "clk" : "CLK"}]]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  if {!([$master isBlock] || [string match DFF* [$master getName]] || [string match SDFH* [$master getName]])} continue
  set domain_of($inst) [clock_source [$pin getNet]]
  dict lappend sources $domain_of($inst) $inst
}
set receiver {}
dict for {domain registers} $sources {
  set visited {}
  set queue {}
  foreach inst $registers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend queue [$iterm getNet] }
    }
  }
  while {[llength $queue]} {
    set next {}
    foreach net $queue {
      if {[dict exists $visited $net]} continue
      dict set visited $net 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[info exists domain_of($inst)]} {
          if {$domain_of($inst) ne $domain && [[$iterm getMTerm] getName] eq "D"} { dict set receiver $inst 1 }
          continue
        }
        if {[[$inst getMaster] isSequential]} continue
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
        }
      }
    }
    set queue $next
  }
}
set ends 0
dict for {index inst} $last {
  if {$inst ne "" && [dict exists $receiver $inst]} {
    puts "      chain $index ends on [$inst getName], which receives from the other clock"
    incr ends
  }
}
judge [expr {[dict size $receiver] > 0 && $ends == 0}] "no chain ends on one of [dict size $receiver] receiving flops"

# Keep spare flops and irq off the chain ends
# A metal-only change may feed them from the other clock, and can't restitch.
set barred 0
dict for {index inst} $last {
  if {$inst eq ""} continue
  foreach pattern $chain_end_barred {
    if {[string match $pattern [$inst getName]]} {
      puts "      chain $index ends on [$inst getName], which a metal-only change may feed from the other clock"
      incr barred
    }
  }
}
judge [expr {$barred == 0}] "no chain ends on a spare flop or irq ($chain_end_barred)"

# Check the scan enable tree
set enables 0
set widest 0
set queue [list [$block findNet scan_en]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SE"} {
      incr enables
    } elseif {[repeater $inst]} {
      lappend queue [[$inst findITerm Y] getNet]
    }
  }
  set widest [expr {max($widest, $loads)}]
}
judge [expr {$enables >= $scan_flops && $widest <= 64}] "scan_en reaches $enables enable pins, at most $widest loads a net"

if {!$alone} return

# Hold the chain report to the database
# Each chain's line gives its clock and length, and its flops follow in
# order from the scan input.
set listed {}
set listed_flops {}
set report $::env(CHECK_CHAINS_REPORT)
if {![file readable $report]} { error "cannot run: $report is missing" }
set channel [open $report]
set index ""
while {[gets $channel line] >= 0} {
  if {[regexp {^chain (\d+) (\w+) (\d+) } $line -> index domain count]} {
    dict set listed $index [list $domain $count]
    dict set listed_flops $index {}
  } elseif {[regexp {^  (\S+)$} $line -> name] && $index ne ""} {
    dict lappend listed_flops $index $name
  }
}
close $channel
set differ 0
for {set index 0} {$index < 16} {incr index} {
  set domain [expr {$index in $pclk_chains ? "pclk" : "clk"}]
  set names [expr {[dict exists $traced $index] ? [dict get $traced $index] : {}}]
  if {![dict exists $listed $index]} {
    puts "      chain $index is not in the report"
    incr differ
    continue
  }
  lassign [dict get $listed $index] listed_domain count
  set flops [dict get $listed_flops $index]
  if {$listed_domain ne $domain || $count != [llength $flops] || $flops ne $names} {
    set at 0
    while {$at < [llength $names] && [lindex $names $at] eq [lindex $flops $at]} { incr at }
    puts "      chain $index differs from the report from flop $at on ([llength $names] flops traced, $count listed on $listed_domain)"
    incr differ
  }
}
judge [expr {[dict size $listed] == 16 && $differ == 0}] "[file tail $report] lists [dict size $listed] chains, $differ unlike the database"

puts [expr {$failures ? "$failures failures" : "chain check passed"}]
if {$failures} { exit 1 }
