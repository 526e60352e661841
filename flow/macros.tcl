# Macro placement

source flow/open.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Find the SRAMs by master and sort them by role
# Frame banks are named after their group and bank, depth banks after their
# bank, as in u_frame_store.group[1].bank[2].u_sram.u_macro.
set frame {}
set depth {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x256"} continue
  set name [$inst getName]
  set numbers [regexp -all -inline {\d+} $name]
  if {[string match -nocase *frame* $name] && [llength $numbers] >= 2} {
    dict set frame [lrange $numbers 0 1] $inst
  } elseif {[string match -nocase *depth* $name] && [llength $numbers] >= 1} {
    dict set depth [lindex $numbers 0] $inst
  } else {
    error "SRAM $name is neither a frame nor a depth bank"
  }
}
if {[dict size $frame] != 8 || [dict size $depth] != 5} {
  error "expected 8 frame and 5 depth banks, found [dict size $frame] and [dict size $depth]"
}
set sram_width 33.25
set sram_height 84.0

# Place the SRAMs as the outline arranges them
source flow/$outline/macros.tcl

# Report the places
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [concat [dict values $frame] [dict values $depth]]] {
  set box [$inst getBBox]
  puts [format "  %-40s %-3s (%8.3f %8.3f) (%8.3f %8.3f)" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
