# Clock tree, timing and routed layout checks

# Name CHECK_SPEF on the command line to time from that file instead of
# extracting the routed wires.
CHECK_DIR ?= $(BUILD)/lchecks$(OUTLINE_SUFFIX)
CHECK_DB ?= $(FLOW_DIR)/final.odb
TREE_DB ?= $(FLOW_DIR)/cts.odb
CHECK_TIMEOUT ?= 1800
CLOCK_CORNERS := SS TT FF

.PHONY: layout-checks check-routed clock-report accumulator-slack check-exceptions layout-checks-bad-input
.PHONY: check-chains check-chains-bad-input check-hold-buffers check-hold-buffers-bad-input

layout-checks: check-routed clock-report accumulator-slack check-exceptions check-chains check-hold-buffers check-slvt

$(CHECK_DIR):
	mkdir -p $@

# Run a check script on a database, keeping its log
# The layout command may begin with settings of its own, so env runs it.
# $(call run_check,script,database,log,environment)
run_check = set -o pipefail; FLOW_IN=$(2) FLOW_THREADS=$(TOOL_THREADS) CHECK_DIR=$(CHECK_DIR) $(4) timeout $(CHECK_TIMEOUT) env $(LAYOUT) $(1) 2>&1 | tee $(CHECK_DIR)/$(3).log

# Layers, supply mesh and M7 reservation of the routed layout
check-routed: | $(CHECK_DIR)
	$(call run_check,flow/check_routed.tcl,$(CHECK_DB),check_routed)

# Clock tree at each corner, one session a corner
# Every corner runs even if one fails, so that the report is complete.
clock-report: | $(CHECK_DIR)
	@mkdir -p $(FLOW_REPORTS)
	@rm -f $(FLOW_REPORTS)/clock_tree.rpt $(CLOCK_CORNERS:%=$(CHECK_DIR)/clock_%.rpt)
	@status=0; \
	for corner in $(CLOCK_CORNERS); do \
	  echo "clock report: $$corner"; \
	  ( $(call run_check,flow/clock_report.tcl,$(CHECK_DB),clock_$$corner,CHECK_CORNER=$$corner CHECK_REPORT=$(CHECK_DIR)/clock_$$corner.rpt) ) || status=1; \
	done; \
	cat $(CLOCK_CORNERS:%=$(CHECK_DIR)/clock_%.rpt) > $(FLOW_REPORTS)/clock_tree.rpt || status=1; \
	exit $$status

# Setup slack of the accumulator loops at SS
accumulator-slack: | $(CHECK_DIR)
	@mkdir -p $(FLOW_REPORTS)
	@rm -f $(FLOW_REPORTS)/accumulator_slack.rpt
	$(call run_check,flow/accumulator_slack.tcl,$(CHECK_DB),accumulator_slack,CHECK_REPORT=$(FLOW_REPORTS)/accumulator_slack.rpt)

# Timing exceptions of both modes against the accumulators
check-exceptions: | $(CHECK_DIR)
	$(call run_check,flow/check_exceptions.tcl,$(CHECK_DB),check_exceptions)

# Scan chains of the final design, held to their report
check-chains: | $(CHECK_DIR)
	$(call run_check,flow/check_chains.tcl,$(CHECK_DB),check_chains,CHECK_CHAINS_REPORT=$(FLOW_REPORTS)/scan_chains.txt)

# Hold buffers of the final design, at most HOLD_BUFFER_LIMIT
# $(call judge_hold_buffers,report)
judge_hold_buffers = total=$$(sed -n 's/^hold buffers in .*: \([0-9]*\), at most .*/\1/p' $(1)); \
	if [ -z "$$total" ]; then echo "FAIL  $(1) gives no count"; exit 1; fi; \
	if [ $$total -gt $(HOLD_BUFFER_LIMIT) ]; then echo "FAIL  $$total hold buffers, more than $(HOLD_BUFFER_LIMIT)"; exit 1; fi; \
	echo "pass  $$total hold buffers, at most $(HOLD_BUFFER_LIMIT)"

# SLVT share of the final database, at most a quarter of the cells
.PHONY: check-slvt check-slvt-bad-input
check-slvt: | $(CHECK_DIR)
	$(call run_check,flow/check_slvt.tcl,$(CHECK_DB),check_slvt)

# The same on a copy with LVT cells swapped to their SLVT twins past 26%
check-slvt-bad-input: $(CHECK_DIR)/bad_slvt.odb
	$(call expect_failure,slvt,flow/check_slvt.tcl,$(CHECK_DIR)/bad_slvt.odb,,^FAIL  SLVT on 2[6-9]\.,1)

check-hold-buffers: $(FLOW_REPORTS)/hold_buffers.txt
	@cat $<
	@$(call judge_hold_buffers,$<)

# Bad routed database
# A signal wire on M8, a special signal wire on M9, a signal wire through a
# reserved stripe and a wide supply shape on M7 each break one rule.
define spoil_routed
read_db $::env(FLOW_IN)
source flow/settings.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m7 [$tech findLayer M7]
lassign [[$block findTrackGrid $m7] getGridPatternX 0] origin count step

proc add_path {net layer points} {
  set wire [$net getWire]
  set encoder [odb::dbWireEncoder]
  if {$wire eq "NULL"} {
    $encoder begin [odb::dbWire_create $net]
  } else {
    $encoder append $wire
  }
  $encoder newPath $layer ROUTED
  foreach {x y} $points { $encoder addPoint $x $y }
  $encoder end
}

set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] > 1} { lappend nets $net }
}

# Put a signal wire on M8 and a special signal wire on M9
set x [expr {$origin + 200 * $step}]
add_path [lindex $nets 0] [$tech findLayer M8] [list $x [expr {20 * $dbu}] [expr {$x + 10 * $dbu}] [expr {20 * $dbu}]]
set swire [odb::dbSWire_create [lindex $nets 1] ROUTED]
odb::dbSBox_create $swire [$tech findLayer M9] $x [expr {30 * $dbu}] [expr {$x + 2 * $dbu}] [expr {40 * $dbu}] STRIPE

# Run a signal wire along a track of the fourth reserved stripe
set x [expr {$origin + (3 * $reserved_period + 5) * $step}]
add_path [lindex $nets 2] $m7 [list $x [expr {10 * $dbu}] $x [expr {20 * $dbu}]]

# Lay a supply shape across nearly the whole die on M7
set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $swire $m7 [expr {[$die xMin] + 5 * $dbu}] [expr {1 * $dbu}] [expr {[$die xMax] - 5 * $dbu}] [expr {2 * $dbu}] STRIPE

puts "spoiled [[lindex $nets 0] getName], [[lindex $nets 1] getName], [[lindex $nets 2] getName] and VDD"
write_db $::env(FLOW_OUT)
endef

# Bad scan chains: the receiver u_*_sync.stage moved to the end of its
# chain, and five flops of one clk chain moved into another
define spoil_chains
read_db $::env(FLOW_IN)
set block [ord::get_db_block]

# Read the order from the report
set chains {}
set channel [open $::env(CHECK_CHAINS_REPORT)]
while {[gets $channel line] >= 0} {
  if {[regexp {^chain (\d+) } $line -> index]} {
    dict set chains $index {}
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    dict lappend chains $index [$block findInst $name]
  }
}
close $channel

proc si {inst} { $inst findITerm SI }
proc move {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $held
}

# Find a synchronizer's first stage inside a chain
set found ""
dict for {index chain} $chains {
  for {set k 0} {$k < [llength $chain] - 1} {incr k} {
    if {[string match *_sync.stage* [[lindex $chain $k] getName]]} { set found [list $index $k] }
  }
}
if {$found eq ""} { error "no synchronizer stage inside a chain" }
lassign $found moved at
set chain [dict get $chains $moved]
set receiver [lindex $chain $at]

# Close the chain behind it and hang it after the old last flop
set out [[$block findBTerm "scan_out\[$moved\]"] getNet]
set tail NULL
foreach iterm [$out getITerms] {
  if {[$iterm isOutputSignal]} { set tail [[$iterm getInst] findITerm A] }
}
if {$tail eq "NULL"} { error "scan_out\[$moved\] has no port buffer" }
move [si [lindex $chain [expr {$at + 1}]]] [[si $receiver] getNet]
move [si $receiver] [$tail getNet]
move $tail [[$receiver findITerm QN] getNet]
puts "moved [$receiver getName] to the end of chain $moved"

# Move five flops from one clk chain into another
set pair {}
dict for {index chain} $chains {
  if {$index != $moved && $index != 15 && [llength $pair] < 2} { lappend pair $index }
}
lassign $pair from to
set source [dict get $chains $from]
set target [dict get $chains $to]
set first [lindex $source 100]
set last [lindex $source 104]
set into [[si [lindex $target 100]] getNet]
move [si [lindex $source 105]] [[si $first] getNet]
move [si $first] $into
move [si [lindex $target 100]] [[$last findITerm QN] getNet]
puts "moved five flops of chain $from into chain $to"
write_def $::env(FLOW_OUT)
endef

# Bad hold buffers: 2,001 more on scan inputs
define spoil_slvt
read_db $::env(FLOW_IN)
set block [ord::get_db_block]
set cells 0
set slvt 0
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt; continue }
  if {[string match *_L [$master getName]]} { lappend candidates $inst }
}
foreach inst $candidates {
  if {100.0 * $slvt / $cells > 26.0} break
  set twin [[ord::get_db] findMaster [regsub {_L$} [[$inst getMaster] getName] _SL]]
  if {$twin eq "NULL"} continue
  $inst swapMaster $twin
  incr slvt
}
puts [format "spoiled: SLVT on %d of %d cells" $slvt $cells]
write_db $::env(FLOW_OUT)
endef

define spoil_hold
read_db $::env(FLOW_IN)
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set added 0
foreach inst [$block getInsts] {
  if {$added == 2001} break
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm SI]
  set net [$pin getNet]
  set name hold[expr {9000000 + $added}]
  set hold [odb::dbInst_create $block $buffer $name]
  set out [odb::dbNet_create $block ${name}_net]
  $hold setLocation {*}[$inst getLocation]
  $hold setPlacementStatus PLACED
  $pin disconnect
  [$hold findITerm A] connect $net
  [$hold findITerm Y] connect $out
  $pin connect $out
  incr added
}
puts "added $added hold buffers"
write_db $::env(FLOW_OUT)
endef

# Bad clock tree: every SRAM clock pin moved onto a register's leaf net
define spoil_clock
read_db $::env(FLOW_IN)
set block [ord::get_db_block]

# Find a leaf net of the register tree
set leaf NULL
foreach inst [$block getInsts] {
  if {[string match {u_accum.acc*} [$inst getName]]} {
    set leaf [[$inst findITerm CLK] getNet]
    break
  }
}
if {$leaf eq "NULL"} { error "no accumulator register" }

# Move the SRAM clock pins onto it
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  $pin disconnect
  $pin connect $leaf
  puts "moved [$inst getName] onto [$leaf getName]"
}
write_db $::env(FLOW_OUT)
endef

# Bad clock slew: an accumulator's leaf buffer and the pclk root buffer
# swapped to the weakest buffer. The leaf's registers then exceed the clock
# slew limit, and the root's net its Liberty max_transition.
define spoil_slew
read_db $::env(FLOW_IN)
set block [ord::get_db_block]
set weak [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L]

# Swap a clock buffer to the weakest buffer
proc weaken {inst} {
  global weak
  puts "[$inst getName]: [[$inst getMaster] getName] swapped to [$weak getName]"
  $inst swapMaster $weak
}

# Weaken the leaf buffer of an accumulator register
foreach inst [$block getInsts] {
  if {[string match {u_accum.acc*} [$inst getName]]} {
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { weaken [$iterm getInst] }
    }
    break
  }
}

# Weaken the pclk root buffer
foreach iterm [[[$block findBTerm pclk] getNet] getITerms] {
  weaken [$iterm getInst]
}
write_db $::env(FLOW_OUT)
endef

# Bad constraints: five exceptions that each touch an accumulator
define bad_exceptions

# Exceptions on the accumulators
set_false_path -to [get_cells -regexp {u_accum\.acc\[100\].*}]
set_multicycle_path 2 -setup -through [get_nets -of_objects [get_pins -of_objects [get_cells -regexp {u_accum\.acc\[200\].*}] -filter "name == D"]]
set_false_path -setup -from [get_clocks clk] -to [get_clocks clk]
set_disable_timing [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects [get_cells -regexp {u_accum\.acc\[300\].*}] -filter "name == D"]] -filter "direction == output"]]
set_case_analysis 0 [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects [get_cells -regexp {u_accum\.acc\[400\].*}] -filter "name == D"]] -filter "direction == output"]
endef

# Bad clock: a period that no accumulator loop meets
define bad_period

# Tighten the clock
create_clock -name clk -period 300 [get_ports clk]
endef

$(CHECK_DIR)/spoil_routed.tcl $(CHECK_DIR)/spoil_clock.tcl $(CHECK_DIR)/spoil_chains.tcl $(CHECK_DIR)/spoil_hold.tcl $(CHECK_DIR)/spoil_slvt.tcl \
$(CHECK_DIR)/spoil_slew.tcl: $(CHECK_DIR)/spoil_%.tcl: flow/checks.mk | $(CHECK_DIR)
	$(file > $@,$(value spoil_$*))

$(CHECK_DIR)/bad_func.sdc: constraints/func.sdc flow/checks.mk | $(CHECK_DIR)
	$(file > $@,$(file < constraints/func.sdc)$(value bad_exceptions))

$(CHECK_DIR)/bad_period.sdc: constraints/func.sdc flow/checks.mk | $(CHECK_DIR)
	$(file > $@,$(file < constraints/func.sdc)$(value bad_period))

$(CHECK_DIR)/bad_routed.odb: $(CHECK_DIR)/spoil_routed.tcl FORCE
	FLOW_IN=$(CHECK_DB) FLOW_OUT=$@ timeout $(CHECK_TIMEOUT) env $(LAYOUT) $< > $(CHECK_DIR)/spoil_routed.log 2>&1 \
	  || { tail -20 $(CHECK_DIR)/spoil_routed.log; exit 1; }

$(CHECK_DIR)/bad_clock.odb: $(CHECK_DIR)/spoil_clock.tcl FORCE
	FLOW_IN=$(TREE_DB) FLOW_OUT=$@ timeout $(CHECK_TIMEOUT) env $(LAYOUT) $< > $(CHECK_DIR)/spoil_clock.log 2>&1 \
	  || { tail -20 $(CHECK_DIR)/spoil_clock.log; exit 1; }

$(CHECK_DIR)/bad_slew.odb: $(CHECK_DIR)/spoil_slew.tcl FORCE
	FLOW_IN=$(TREE_DB) FLOW_OUT=$@ timeout $(CHECK_TIMEOUT) env $(LAYOUT) $< > $(CHECK_DIR)/spoil_slew.log 2>&1 \
	  || { tail -20 $(CHECK_DIR)/spoil_slew.log; exit 1; }

$(CHECK_DIR)/bad_chains.def: $(CHECK_DIR)/spoil_chains.tcl FORCE
	FLOW_IN=$(CHECK_DB) FLOW_OUT=$@ CHECK_CHAINS_REPORT=$(FLOW_REPORTS)/scan_chains.txt timeout $(CHECK_TIMEOUT) env $(LAYOUT) $< \
	  > $(CHECK_DIR)/spoil_chains.log 2>&1 || { tail -20 $(CHECK_DIR)/spoil_chains.log; exit 1; }

$(CHECK_DIR)/bad_slvt.odb: $(CHECK_DIR)/spoil_slvt.tcl FORCE
	FLOW_IN=$(CHECK_DB) FLOW_OUT=$@ timeout $(CHECK_TIMEOUT) env $(LAYOUT) $< > $(CHECK_DIR)/spoil_slvt.log 2>&1 \
	  || { tail -20 $(CHECK_DIR)/spoil_slvt.log; exit 1; }

$(CHECK_DIR)/bad_hold.odb: $(CHECK_DIR)/spoil_hold.tcl FORCE
	FLOW_IN=$(CHECK_DB) FLOW_OUT=$@ timeout $(CHECK_TIMEOUT) env $(LAYOUT) $< > $(CHECK_DIR)/spoil_hold.log 2>&1 \
	  || { tail -20 $(CHECK_DIR)/spoil_hold.log; exit 1; }

# Run a check on a bad input and demand that it finds the faults
# A check that cannot run, or reports fewer faulty lines than were put in,
# fails here too.
# $(call expect_failure,name,script,database,environment,pattern,count)
define expect_failure
	@echo "bad input $(1): $(2)"
	@log=$(CHECK_DIR)/bad_$(1).log; \
	if FLOW_IN=$(3) FLOW_THREADS=$(TOOL_THREADS) CHECK_DIR=$(CHECK_DIR) $(4) \
	  timeout $(CHECK_TIMEOUT) env $(LAYOUT) $(2) > $$log 2>&1; then \
	  echo "FAIL  $(2) passed on bad input $(1)"; exit 1; \
	fi; \
	if grep "cannot run" $$log; then echo "FAIL  $(2) did not run on bad input $(1)"; exit 1; fi; \
	found=$$(grep -cE '$(5)' $$log); \
	grep -E '$(5)' $$log | head -5; \
	if [ $$found -lt $(6) ]; then echo "FAIL  $(2) reported $$found of $(6) faults of bad input $(1)"; exit 1; fi; \
	echo "pass  $(2) failed on bad input $(1) with $$found faults"
endef

ROUTED_FAULTS := ^FAIL  ([0-9]+ signal nets above|M8 and M9 carry|[0-9]+ of [0-9]+ M7 tracks|[0-9]+ signal shapes on the reserved|[0-9]+ supply shapes on the reserved)

# The clock report on weakened clock buffers, at SS in both modes
# The tree before routing is timed on estimated wires, since a swapped
# master's pins no longer meet the routed wires.
SLEW_FAULTS := ^FAIL  (func|shift) (registers: [0-9]+ pins, worst slew|buffers: [0-9]+ pins over their Liberty)

.PHONY: clock-report-slew-bad-input
clock-report-slew-bad-input: $(CHECK_DIR)/bad_slew.odb
	$(call expect_failure,slew,flow/clock_report.tcl,$(CHECK_DIR)/bad_slew.odb,CHECK_CORNER=SS CHECK_REPORT=$(CHECK_DIR)/bad_slew.rpt,$(SLEW_FAULTS),4)

layout-checks-bad-input: clock-report-slew-bad-input $(CHECK_DIR)/bad_routed.odb $(CHECK_DIR)/bad_clock.odb $(CHECK_DIR)/bad_func.sdc $(CHECK_DIR)/bad_period.sdc
	$(call expect_failure,routed,flow/check_routed.tcl,$(CHECK_DIR)/bad_routed.odb,,$(ROUTED_FAULTS),5)
	$(call expect_failure,clock,flow/clock_report.tcl,$(CHECK_DIR)/bad_clock.odb,CHECK_CORNER=FF CHECK_REPORT=$(CHECK_DIR)/bad_clock.rpt,^FAIL  u_.*u_macro early by,13)
	$(call expect_failure,enables,flow/clock_report.tcl,$(CHECK_DB),CHECK_CORNER=SS CHECK_SDC=$(CHECK_DIR)/bad_period.sdc CHECK_REPORT=$(CHECK_DIR)/bad_enables.rpt,^FAIL  .* enable slack .* less than,24)
	$(call expect_failure,exceptions,flow/check_exceptions.tcl,$(CHECK_DB),CHECK_SDC="$(CHECK_DIR)/bad_func.sdc constraints/shift.sdc",^FAIL  bad_func: ,5)
	$(call expect_failure,period,flow/accumulator_slack.tcl,$(CHECK_DB),CHECK_SDC=$(CHECK_DIR)/bad_period.sdc CHECK_REPORT=$(CHECK_DIR)/bad_period.rpt,^FAIL  u_accum.g_acc.* slack,27)
	$(call expect_failure,loops,flow/accumulator_slack.tcl,$(CHECK_DB),CHECK_SDC=$(CHECK_DIR)/bad_func.sdc CHECK_REPORT=$(CHECK_DIR)/bad_loops.rpt,0 loop paths,27)
	@echo "layout checks fail on every bad input"

# The chain check on a DEF whose chains break two rules and the report
CHAIN_FAULTS := ^FAIL  (no chain ends on|clk chains of|scan_chains.txt lists)

check-chains-bad-input: $(CHECK_DIR)/bad_chains.def
	$(call expect_failure,chains,flow/check_chains.tcl,$(CHECK_DIR)/bad_chains.def,CHECK_CHAINS_REPORT=$(FLOW_REPORTS)/scan_chains.txt,$(CHAIN_FAULTS),3)

# The hold buffer check on a database with too many, and on none
check-hold-buffers-bad-input: $(CHECK_DIR)/bad_hold.odb
	@$(call hold_buffer_report,$(CHECK_DIR)/bad_hold.odb,$(CHECK_DIR)/bad_hold,$(CHECK_DIR)/bad_hold.log)
	@cat $(CHECK_DIR)/bad_hold/hold_buffers.txt
	@if ( $(call judge_hold_buffers,$(CHECK_DIR)/bad_hold/hold_buffers.txt) ); then \
	  echo "FAIL  the hold buffer check passed on $(CHECK_DIR)/bad_hold.odb"; exit 1; fi
	@if ( $(call hold_buffer_report,$(CHECK_DIR)/missing.odb,$(CHECK_DIR)/bad_none,$(CHECK_DIR)/bad_none.log) ) > /dev/null 2>&1 \
	  && ( $(call judge_hold_buffers,$(CHECK_DIR)/bad_none/hold_buffers.txt) ) > /dev/null 2>&1; then \
	  echo "FAIL  the hold buffer check passed without a database"; exit 1; fi
	@echo "pass  the hold buffer check failed on too many hold buffers and without a database"

# Windows that the DRC draws read together
# DRC_DRAWS lists sign-off output folders of one layout, each from a run with
# the drc group (a whole run or --only drc --seed N).
DRC_DRAWS ?= $(sort $(wildcard $(BUILD)/signoff/drc$(OUTLINE_SUFFIX)_seed*))
MACRO_LEF := $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
.PHONY: drc-windows drc-windows-bad-input

drc-windows:
	@mkdir -p $(FLOW_REPORTS)
	set -o pipefail; $(PYTHON) flow/drc_windows.py $(FLOW_DIR)/final.def $(MACRO_LEF) $(DRC_DRAWS) \
	  | tee $(FLOW_REPORTS)/drc_windows.rpt

# Bad draws: one whose window files were doubled, and one without a report
BAD_DRAWS := $(BUILD)/drc_bad$(OUTLINE_SUFFIX)
drc-windows-bad-input:
	@test -n "$(DRC_DRAWS)" || { echo "drc-windows-bad-input: no draw in DRC_DRAWS"; exit 1; }
	rm -rf $(BAD_DRAWS) && mkdir -p $(BAD_DRAWS)/doubled/drc $(BAD_DRAWS)/unreported/drc
	draw=$(firstword $(DRC_DRAWS)); \
	cp $$draw/report.json $(BAD_DRAWS)/doubled/; \
	for file in $$draw/drc/window*.gds; do ln -s $$(readlink -f $$file) $(BAD_DRAWS)/doubled/drc/; done; \
	rm $(BAD_DRAWS)/doubled/drc/window1.gds; ln -s $$(readlink -f $$draw/drc/window0.gds) $(BAD_DRAWS)/doubled/drc/window1.gds; \
	for file in $$draw/drc/window*.gds; do ln -s $$(readlink -f $$file) $(BAD_DRAWS)/unreported/drc/; done
	@for bad in doubled unreported; do \
	  if $(PYTHON) flow/drc_windows.py $(FLOW_DIR)/final.def $(MACRO_LEF) $(BAD_DRAWS)/$$bad > $(BAD_DRAWS)/$$bad.log 2>&1; then \
	    echo "FAIL  drc_windows.py passed on bad draw $$bad"; exit 1; \
	  fi; \
	  grep "^drc windows: FAIL" $(BAD_DRAWS)/$$bad.log || { echo "FAIL  drc_windows.py stopped without a verdict on $$bad"; tail -5 $(BAD_DRAWS)/$$bad.log; exit 1; }; \
	done
	@echo "drc-windows fails on both bad draws"

# Hold slack of the flow's routed ends against the sign-off's, end by end
# Run it after a sign-off run whose timing folder HOLD_GAP_TIMING names.
HOLD_GAP_TIMING ?= $(BUILD)/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))/timing
.PHONY: hold-gap
hold-gap: | $(CHECK_DIR)
	$(call run_check,flow/hold_ends.tcl,$(CHECK_DB),hold_ends)
	$(PYTHON) flow/hold_gap.py $(CHECK_DIR)/hold_ends.rpt $(HOLD_GAP_TIMING)

# A spare flop on a clock gate's input net, in a copy of the repaired tree
# The clock report at SS must fail it.
BAD_CLOCK := $(BUILD)/clock_bad$(OUTLINE_SUFFIX)
.PHONY: clock-report-spare-bad-input
clock-report-spare-bad-input: $(FLOW_DIR)/cts_repair.odb
	rm -rf $(BAD_CLOCK) && mkdir -p $(BAD_CLOCK)
	FLOW_IN=$< FLOW_OUT=$(BAD_CLOCK)/bad.odb timeout 600 $(LAYOUT) flow/clock_faults.tcl > $(BAD_CLOCK)/write.log 2>&1 \
	  || { tail -5 $(BAD_CLOCK)/write.log; echo "FAIL  no faulty tree"; exit 1; }
	@if CHECK_DIR=$(BAD_CLOCK) CHECK_CORNER=SS CHECK_REPORT=$(BAD_CLOCK)/clock_SS.rpt FLOW_IN=$(BAD_CLOCK)/bad.odb \
	  timeout $(CHECK_TIMEOUT) $(LAYOUT) flow/clock_report.tcl > $(BAD_CLOCK)/check.log 2>&1; then \
	  echo "FAIL  the clock report passed a spare flop on a gate's input"; exit 1; fi
	@grep -E "^FAIL  clk: [1-9][0-9]* of [0-9]+ spare flops clocked outside" $(BAD_CLOCK)/check.log \
	  || { tail -5 $(BAD_CLOCK)/check.log; echo "FAIL  the clock report missed the spare flop"; exit 1; }
	@echo "pass  the clock report failed on a spare flop clocked ahead of the leaves"

# Setup endpoints under SLACK_LIMIT ps at SS on CHECK_DB, by class
# CHECK_IDEAL=1 for a database before the clock tree.
SLACK_LIMIT ?= 0
CHECK_IDEAL ?= 0
.PHONY: slack-classes
slack-classes: | $(CHECK_DIR)
	$(call run_check,flow/slack_classes.tcl,$(CHECK_DB),slack_classes,CHECK_LIMIT=$(SLACK_LIMIT) CHECK_IDEAL=$(CHECK_IDEAL))
	@cat $(CHECK_DIR)/slack_classes.txt

# The square configuration's outline goals on the wide layout
# A copy of the square configuration that names the wide layout's files
# must fail the goals on the die's width and on its sides' difference.
GOALS_WIDE := $(BUILD)/goals_wide
.PHONY: square-goals-bad-input
square-goals-bad-input: $(BUILD)/tateyama_emu/final.def
	rm -rf $(GOALS_WIDE) && mkdir -p $(GOALS_WIDE)
	sed -e 's|build/tateyama_emu_square/final\.|build/tateyama_emu/final.|' signoff/tateyama_emu_square.toml \
	  > $(GOALS_WIDE)/tateyama_emu_square.toml
	cmp -s signoff/tateyama_emu_square.toml $(GOALS_WIDE)/tateyama_emu_square.toml \
	  && { echo "FAIL  the copy still names the square layout"; exit 1; } || true
	@log=$(GOALS_WIDE)/signoff.log; \
	if signoff run $(GOALS_WIDE)/tateyama_emu_square.toml --only placement,goals --out $(GOALS_WIDE)/run > $$log 2>&1; then \
	  cat $$log; echo "FAIL  the square goals passed on the wide layout"; exit 1; fi; \
	grep -E "^ +fail die_width_um: 371" $$log && grep -E "^ +fail die_side_difference_um" $$log \
	  || { cat $$log; echo "FAIL  the square goals did not fail on the wide die's width and sides"; exit 1; }; \
	echo "pass  the square goals failed on the wide layout"

# The layout files of an outline against their committed digests
# tests/cases/layout_digests/OUTLINE.txt lists a digest and a file of the
# layout folder a line. Every file must be there and match.
LAYOUT_DIGESTS ?= tests/cases/layout_digests/$(OUTLINE).txt
check_digests = set -o pipefail; test -s $(1) || { echo "FAIL  no digest list $(1)"; exit 1; }; \
	grep -v '^\#' $(1) | sed 's|  |  $(FLOW_DIR)/|' | md5sum --check --strict
.PHONY: check-digests check-digests-bad-input
check-digests:
	@$(call check_digests,$(LAYOUT_DIGESTS)) && echo "pass  $(OUTLINE) layout equals $(LAYOUT_DIGESTS)"

# A list whose placed digest is one digit off must fail
check-digests-bad-input: FLOW_DIR = $(BUILD)/tateyama_emu
check-digests-bad-input:
	@if ( $(call check_digests,tests/cases/layout_digests/wide_bad.txt) ) > /dev/null 2>&1; then \
	  echo "FAIL  the digest check passed a wrong digest"; exit 1; fi
	@echo "pass  the digest check refused a wrong digest"
