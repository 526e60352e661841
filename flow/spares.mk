# Spare cell report and check

# Name SPARES_DB to report or check another final database, and SPARES_USED
# for a file that lists the spare cells a metal-only change has taken, one
# instance a line.
SPARES_DB ?= $(FLOW_DIR)/final.odb
SPARES_REPORT ?= $(FLOW_REPORTS)/spares.txt
SPARES_LOG ?= $(FLOW_LOGS)/spares.log
SPARES_PLACED ?= $(FLOW_DIR)/spares.def
SPARES_USED ?=
SPARE_CHECK_DIR := $(BUILD)/spare_check$(OUTLINE_SUFFIX)
spare_inputs = SPARES_LOG=$(SPARES_LOG) SPARES_PLACED=$(SPARES_PLACED) SPARES_USED=$(SPARES_USED)

.PHONY: spare-report check-spares check-spares-bad-input

# Keep the logs of the spare check apart from those of the other checks
spare-report check-spares check-spares-bad-input $(SPARE_CHECK_DIR)/bad_spares.odb: CHECK_DIR = $(SPARE_CHECK_DIR)

$(SPARE_CHECK_DIR):
	mkdir -p $@

# One line a spare cell, with its clock, chain place and state
spare-report: | $(SPARE_CHECK_DIR)
	@mkdir -p $(dir $(SPARES_REPORT))
	$(call run_check,flow/spare_report.tcl,$(SPARES_DB),spare_report,SPARES_REPORT=$(SPARES_REPORT))

# Groups, spread, ties and chain places of the spare cells
check-spares: | $(SPARE_CHECK_DIR)
	$(call run_check,flow/check_spares.tcl,$(SPARES_DB),check_spares,$(spare_inputs) SPARES_REPORT=$(SPARE_CHECK_DIR)/spares.txt)

# Bad spares: group 2 removed, an input of spare_3_nand20 on scan_en,
# spare_4_xor20 moved by 2 um and a spare flop at the end of chain 0
define spoil_spares
read_db $::env(FLOW_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Move a pin to another net, around dont_touch on the cell and the old net
proc move {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set held [list [$inst isDoNotTouch] [$old isDoNotTouch]]
  $inst setDoNotTouch 0
  $old setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch [lindex $held 0]
  $old setDoNotTouch [lindex $held 1]
}

# Take a flop out of its chain, and return its free output net
proc splice {flop} {
  set in [[$flop findITerm SI] getNet]
  set out [[$flop findITerm QN] getNet]
  foreach iterm [$out getITerms] {
    if {[$iterm isInputSignal]} { move $iterm $in }
  }
  return $out
}

# Remove group 2, closing its flops' chains
foreach name {spare_2_low spare_2_high} {
  [$block findNet $name] setDoNotTouch 0
}
set removed 0
foreach inst [$block getInsts] {
  if {![string match spare_2_* [$inst getName]]} continue
  set freed NULL
  if {[$inst findITerm QN] ne "NULL"} { set freed [splice $inst] }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  if {$freed ne "NULL"} { odb::dbNet_destroy $freed }
  incr removed
}
foreach name {spare_2_low spare_2_high} {
  odb::dbNet_destroy [$block findNet $name]
}
puts "removed $removed cells of group 2"

# Untie an input of a gate
set gate [$block findInst spare_3_nand20]
move [$gate findITerm B] [$block findNet scan_en]
puts "moved spare_3_nand20 B onto scan_en"

# Move a gate by 2 um
set gate [$block findInst spare_4_xor20]
set status [$gate getPlacementStatus]
lassign [$gate getLocation] x y
$gate setPlacementStatus PLACED
$gate setLocation [expr {$x + 2 * $dbu}] $y
$gate setPlacementStatus $status
puts "moved spare_4_xor20 by 2 um"

# Hang a spare flop after the last flop of chain 0
# The first spare flop outside group 2 serves, since which groups hold flops
# follows the placement of the registers around them.
set flop NULL
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_flop0$} [$inst getName]] && ![string match spare_2_* [$inst getName]]} {
    set flop $inst
    break
  }
}
if {$flop eq "NULL"} { error "no spare flop outside group 2" }
puts "chain end: [$flop getName]"
set freed [splice $flop]
set tail NULL
foreach iterm [[[$block findBTerm "scan_out\[0\]"] getNet] getITerms] {
  if {[$iterm isOutputSignal]} { set tail [[$iterm getInst] findITerm A] }
}
if {$tail eq "NULL"} { error "scan_out\[0\] has no port buffer" }
move [$flop findITerm SI] [$tail getNet]
move $tail $freed
puts "moved [$flop getName] to the end of chain 0"
write_db $::env(FLOW_OUT)
endef

$(SPARE_CHECK_DIR)/spoil_spares.tcl: flow/spares.mk | $(SPARE_CHECK_DIR)
	$(file > $@,$(value spoil_spares))

$(SPARE_CHECK_DIR)/bad_spares.odb: $(SPARE_CHECK_DIR)/spoil_spares.tcl FORCE
	FLOW_IN=$(SPARES_DB) FLOW_OUT=$@ timeout $(CHECK_TIMEOUT) env $(LAYOUT) $< > $(SPARE_CHECK_DIR)/spoil_spares.log 2>&1 \
	  || { tail -20 $(SPARE_CHECK_DIR)/spoil_spares.log; exit 1; }

# The spare check on the bad spares, with no spare in use
SPARE_FAULTS := ^FAIL  (spare groups|unused spare gates|spare cells moved|chain ends on a spare flop)

check-spares-bad-input: $(SPARE_CHECK_DIR)/bad_spares.odb
	$(call expect_failure,spares,flow/check_spares.tcl,$<,SPARES_LOG=$(SPARES_LOG) SPARES_PLACED=$(SPARES_PLACED) SPARES_USED=,$(SPARE_FAULTS),4)
