# Spare cell check

# Open the database and the spares stage's results
foreach variable {FLOW_IN SPARES_LOG SPARES_PLACED} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    error "cannot run: $variable [expr {[info exists ::env($variable)] ? "($::env($variable)) is missing" : "is not set"}]"
  }
}
read_db $::env(FLOW_IN)
source flow/settings.tcl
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

# Keep the items that a list lacks
proc outside {items list} {
  set found {}
  foreach item $items {
    if {$item ni $list} { lappend found $item }
  }
  return $found
}

# Show the first few offenders under a verdict
proc detail {lines} {
  foreach line [lrange $lines 0 9] { puts "      $line" }
  if {[llength $lines] > 10} { puts "      and [expr {[llength $lines] - 10}] more" }
}

source flow/spare_report.tcl

# Read the list of spares in use
set used {}
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
  if {![file readable $::env(SPARES_USED)]} { error "cannot run: SPARES_USED ($::env(SPARES_USED)) is missing" }
  set channel [open $::env(SPARES_USED)]
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} { dict set used $line 1 }
  }
  close $channel
}

# Read the group count from the spares stage's log
set channel [open $::env(SPARES_LOG)]
set log [read $channel]
close $channel
if {![regexp -line {^Placed (\d+) spare groups, (\d+) with flops} $log -> placed_groups placed_flop_groups]} {
  error "cannot run: $::env(SPARES_LOG) has no line Placed N spare groups, M with flops"
}

# Read where the spares stage put each cell and which clock it gave each flop
set orients {N R0 S R180 W R90 E R270 FN MY FS MX FW MXR90 FE MYR90}
set placed {}
set stage_clock {}
set section ""
set net ""
set channel [open $::env(SPARES_PLACED)]
while {[gets $channel line] >= 0} {
  if {[regexp {^(COMPONENTS|NETS|END) } $line -> word]} {
    set section [expr {$word eq "END" ? "" : $word}]
    continue
  }
  if {$section eq "COMPONENTS" && [string match "*- spare_*" $line]} {
    if {[regexp {^\s*- (spare_\d+_\w+) (\S+) \+ \w+ \( (-?\d+) (-?\d+) \) (\w+)} $line -> name master x y orient]} {
      dict set placed $name [list $master $x $y [dict get $orients $orient]]
    }
  } elseif {$section eq "NETS"} {
    regexp {^\s*- (\S+)} $line -> net
    if {$net in {clk pclk}} {
      foreach {-> name} [regexp -all -inline {\( (spare_\d+_flop\d+) CLK \)} $line] { dict set stage_clock $name $net }
    }
  }
}
close $channel
if {[dict size $placed] == 0} { error "cannot run: $::env(SPARES_PLACED) places no spare cell" }
set stage_groups [lsort -unique -integer [lmap name [dict keys $placed] { lindex [split $name _] 1 }]]
puts "The spares stage placed $placed_groups groups, $placed_flop_groups with flops, [dict size $placed] cells in [file tail $::env(SPARES_PLACED)]"

# Hold the groups to the spares stage's count
puts "Groups"
set numbers [dict keys $groups]
set expected {}
for {set group 1} {$group <= $placed_groups} {incr group} { lappend expected $group }
detail [concat [lmap group [outside $expected $numbers] { list group $group is missing }] \
          [lmap group [outside $numbers $expected] { list group $group is extra }]]
judge [expr {$numbers eq $expected && $stage_groups eq $expected}] \
  "spare groups: [llength $numbers] in [file tail $::env(FLOW_IN)], $placed_groups placed by the spares stage ([llength $stage_groups] in its DEF)"

# Hold each group to the settings' list
# A group holds either all the listed flops or none, where no free-running
# register stood near it.
set counts {flop 0 gate 0 tie 0}
dict for {suffix entry} $group_cells { dict incr counts [lindex $entry 1] }
set without_flops [lmap suffix [dict keys $group_cells] { expr {[lindex [dict get $group_cells $suffix] 1] eq "flop" ? [continue] : $suffix} }]
set wrong {}
set flop_groups 0
dict for {group cells} $groups {
  set has_flops 0
  foreach suffix [dict keys $cells] {
    if {[dict exists $group_cells $suffix] && [lindex [dict get $group_cells $suffix] 1] eq "flop"} { set has_flops 1 }
  }
  set listed [expr {$has_flops ? [dict keys $group_cells] : $without_flops}]
  incr flop_groups $has_flops
  set lacking [outside $listed [dict keys $cells]]
  set surplus [outside [dict keys $cells] $listed]
  if {[llength $lacking]} { lappend wrong "group $group lacks [join $lacking {, }]" }
  if {[llength $surplus]} { lappend wrong "group $group holds [join $surplus {, }] beyond the list" }
}
detail $wrong
judge [expr {[llength $wrong] == 0 && $flop_groups == $placed_flop_groups}] \
  [format "group contents: %d groups, %d with flops (the spares stage placed %d), against a list of %d flops, %d gates and %d ties, %d faults" \
    [dict size $groups] $flop_groups $placed_flop_groups {*}[dict values $counts] [llength $wrong]]

# Find the centre of each group
puts "Spread"
set centres {}
dict for {group cells} $groups {
  set boxes [lmap inst [dict values $cells] { $inst getBBox }]
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
  dict set centres $group [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# Sort the centres into square bins
# A centre found in the cell's own bin or its eight neighbours within one
# bin width is the nearest, and otherwise every centre is tried.
set bin [expr {40 * $dbu}]
set bins {}
dict for {group centre} $centres {
  lassign $centre x y
  dict lappend bins [expr {$x / $bin}],[expr {$y / $bin}] [list $x $y $group]
}
proc nearest {x y} {
  global bin bins centres
  set best -1
  set best_group ""
  foreach i [list [expr {$x / $bin - 1}] [expr {$x / $bin}] [expr {$x / $bin + 1}]] {
    foreach j [list [expr {$y / $bin - 1}] [expr {$y / $bin}] [expr {$y / $bin + 1}]] {
      if {![dict exists $bins $i,$j]} continue
      foreach entry [dict get $bins $i,$j] {
        lassign $entry cx cy group
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best < 0 || $distance < $best} { set best $distance; set best_group $group }
      }
    }
  }
  if {$best >= 0 && $best <= $bin} { return [list $best $best_group] }
  dict for {group centre} $centres {
    lassign $centre cx cy
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$best < 0 || $distance < $best} { set best $distance; set best_group $group }
  }
  list $best $best_group
}

# Measure every standard cell by its region
# Fill, decaps and taps are not logic, and SRAMs are not standard cells.
set regions [concat [dict keys $spare_regions] other]
foreach region $regions {
  set reach($region) [expr {[dict exists $spare_reach $region] ? [dict get $spare_reach $region] : [dict get $spare_reach other]}]
  set measured($region) 0
  set worst($region) {-1 "" ""}
  set beyond($region) {}
}
set logic_types {CORE CORE_TIEHIGH CORE_TIELOW}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni $logic_types} continue
  set name [$inst getName]
  if {[regexp {^spare_\d+_} $name]} continue
  set region other
  foreach {candidate patterns} $spare_regions {
    set hit 0
    foreach pattern $patterns { if {[string match $pattern $name]} { set hit 1; break } }
    if {$hit} { set region $candidate; break }
  }
  set box [$inst getBBox]
  lassign [nearest [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] distance group
  set distance [expr {$distance / double($dbu)}]
  incr measured($region)
  if {$distance > [lindex $worst($region) 0]} { set worst($region) [list $distance $name $group] }
  if {$distance > $reach($region)} { lappend beyond($region) [list $distance $name $group] }
}
foreach region $regions {
  lassign $worst($region) distance name group
  detail [lmap entry [lrange [lsort -real -decreasing -index 0 $beyond($region)] 0 9] {
    format "%s %.1f um from group %s" [lindex $entry 1] [lindex $entry 0] [lindex $entry 2]
  }]
  judge [expr {$measured($region) > 0 && [llength $beyond($region)] == 0}] [format \
    "spread %s: %d cells, worst %.1f um of %s um (%s from group %s), %d beyond" \
    $region $measured($region) $distance $reach($region) $name $group [llength $beyond($region)]]
}

# Sort the faults of each spare cell
puts "Ties"
set untied {}
set loose_ties {}
set loose_flops {}
set unfixed {}
set moved {}
set retyped {}
foreach row $spare_rows {
  set name [dict get $row name]
  set inst [dict get $row inst]
  set role [dict get $row role]
  set master [dict get $row master]

  # Demand the ties of every spare not in use
  if {![dict exists $used $name] && [dict get $row state] ne "tied"} {
    switch $role {
      flop {
        set net [[$inst findITerm D] getNet]
        lappend loose_flops "$name D on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
      }
      tie { lappend loose_ties "$name drives no spare_[dict get $row group] net" }
      gate {
        set pins {}
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
          set net [$iterm getNet]
          lappend pins "[[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "open" : [$net getName]}]"
        }
        lappend untied "$name: [join $pins {, }]"
      }
    }
  }

  # Keep gates and ties dont_touch and every spare fixed
  if {![$inst isFixed] || ($role ne "flop" && ![$inst isDoNotTouch])} {
    lappend unfixed "$name [$inst getPlacementStatus][expr {[$inst isDoNotTouch] ? ", dont_touch" : ""}]"
  }

  # Hold place and cell to the spares stage
  if {![dict exists $placed $name]} {
    lappend moved "$name is not in [file tail $::env(SPARES_PLACED)]"
    continue
  }
  lassign [dict get $placed $name] stage_master x y orient
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    lappend moved [format "%s at %.3f %.3f %s, placed at %.3f %.3f %s" $name \
      {*}[lmap value [$inst getLocation] { expr {$value / double($dbu)} }] [$inst getOrient] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $orient]
  }
  if {$role eq "flop" ? ![string match SDFH* $master] : $master ne $stage_master} {
    lappend retyped "$name is $master, placed as $stage_master"
  }
}
detail $untied
judge [expr {[llength $untied] == 0}] "unused spare gates: [llength $untied] with an input off the low tie or a connected output"
detail $loose_ties
judge [expr {[llength $loose_ties] == 0}] "unused tie cells: [llength $loose_ties] off their group's net"
detail $loose_flops
judge [expr {[llength $loose_flops] == 0}] "unused spare flops: [llength $loose_flops] with D off the high tie"
detail $unfixed
judge [expr {[llength $unfixed] == 0}] "spare cells fixed, gates and ties dont_touch: [llength $unfixed] are not"
detail $moved
judge [expr {[llength $moved] == 0}] "spare cells moved from the spares stage: [llength $moved]"
detail $retyped
judge [expr {[llength $retyped] == 0}] "spare cell types: [llength $retyped] unlike the spares stage (flops may be any SDFH)"

# Hold the used list to the spare cells
if {[dict size $used]} {
  set names [lmap row $spare_rows { dict get $row name }]
  set strangers [outside [dict keys $used] $names]
  foreach row $spare_rows {
    if {[dict exists $used [dict get $row name]] && [dict get $row state] eq "tied"} {
      puts "      [dict get $row name] is in use and keeps its ties"
    }
  }
  detail [lmap name $strangers { list $name is not a spare cell }]
  judge [expr {[llength $strangers] == 0}] "spares in use: [dict size $used] listed in [file tail $::env(SPARES_USED)], [llength $strangers] not spare cells"
} else {
  puts "      no spares in use"
}

# Keep each spare flop on its clock's chains
puts "Chains"
set astray {}
set off_chain {}
foreach row $spare_rows {
  if {[dict get $row role] ne "flop"} continue
  set name [dict get $row name]
  set clock [dict get $row clock]
  set chain [dict get $row chain]
  if {[dict exists $stage_clock $name] && $clock ne [dict get $stage_clock $name]} {
    lappend astray "$name on $clock, placed on [dict get $stage_clock $name]"
  }
  if {$chain eq "none"} {
    lappend off_chain "$name ($clock) is on no chain"
  } elseif {$clock ne [expr {$chain in $pclk_chains ? "pclk" : "clk"}]} {
    lappend off_chain "$name ($clock) is on chain $chain"
  }
}
detail $astray
judge [expr {[llength $astray] == 0 && [dict size $stage_clock] > 0}] \
  "spare flop clocks: [llength $astray] unlike the spares stage's [dict size $stage_clock]"
detail $off_chain
judge [expr {[llength $off_chain] == 0}] "spare flops on chains of their own clock: [llength $off_chain] are not"

# Keep spare flops off the chain ends
set ends {}
dict for {index inst} $chain_last {
  if {$inst ne "" && [regexp {^spare_\d+_flop} [$inst getName]]} { lappend ends "chain $index ends on [$inst getName]" }
}
detail $ends
judge [expr {[llength $ends] == 0}] "chain ends on a spare flop: [llength $ends] of $scan_chains chains"

puts [expr {$failures ? "$failures failures" : "spare check passed"}]
if {$failures} { exit 1 }
