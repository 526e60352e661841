# A spare flop clocked ahead of the leaves, for the clock report

set clock_tree_built 1
source flow/open.tcl
set block [ord::get_db_block]

# Move the first clk spare flop onto a clock gate's input net
set gate_net ""
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [string match lane* [$inst getName]]} {
    set gate_net [[$inst findITerm CLK] getNet]
    break
  }
}
if {$gate_net eq ""} { error "no clock gate of the lanes" }
foreach inst [$block getInsts] {
  if {![string match spare_*_flop* [$inst getName]]} continue
  set clock_pin [$inst findITerm CLK]
  if {[$clock_pin getNet] eq "NULL"} continue
  $clock_pin disconnect
  $clock_pin connect $gate_net
  puts "[$inst getName] moved to [$gate_net getName]"
  break
}
write_db $::env(FLOW_OUT)
