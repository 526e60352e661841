# Scan flop swap

source flow/open.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Swap each DFFHQNx<n> for SDFHx<n> and join its scan enable
# SDFH has only QN, like DFFHQN, and holds QN = !D while SE is low, so the
# swap keeps every function. The scan flop has two more pins, so it replaces
# the flop under the same name rather than by a master swap. Flops with an
# asynchronous clear have no scan twin and stay out of the chains.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w)$} [$master getName] -> drive vt]} continue
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets { [$inst findITerm $pin] connect $net }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "Swapped $swapped flops for scan flops"

# Count what stays without scan
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]]} {
    dict incr plain [$master getName]
  }
}
dict for {name count} $plain { puts "  without scan: $count $name" }

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
