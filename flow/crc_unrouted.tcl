# Changed layout without its signal wires, for the floorplan check

source flow/open.tcl
set block [ord::get_db_block]

# Take the wires off every signal net
set nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr nets
  }
}
puts "Took the wires off $nets nets"

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
