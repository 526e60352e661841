# Placement repair

source flow/open.tcl

# Buffer the ports
# Every port that switches gets a buffer of its own, so that the outside
# driver and load see one known cell. The clocks get their root buffers from
# the tree, and scan_en its buffer tree from the stitching.
buffer_ports -inputs -outputs

# Hold the port buffers
# Later repair steps may otherwise rebuild a port's first gates without them.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
}

# Repair slew, load and fanout, then setup
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

# Swap failing paths to SLVT
unset_dont_use $slvt_cells
set_dont_use $barred_cells
repair_timing -setup -repair_tns 100 -sequence vt_swap

# Give the spare slack back to LVT
# The swap above moves whole groups of cells at once, which leaves SLVT on
# paths that meet without it.
repair_timing -recover_power 100

report_slvt_share
report_worst_slack -max
report_tns

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
