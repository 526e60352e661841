# Release 1.5 change: the result CRC in a copy of the square's final layout
# These stages take the place of the layout stages for OUTLINE=square_crc.

ifdef CHANGE_BASE
CRC_CELLS := $(FLOW_DIR)/new_cells.txt
CRC_TOUCHED := $(FLOW_DIR)/touched_nets.txt
CRC_CHANGE_LOG := $(FLOW_REPORTS)/crc_change.txt
CRC_ROUTE_LOG := $(FLOW_REPORTS)/crc_route.txt

.PHONY: crc-base crc-final
crc-base:
	$(MAKE) --no-print-directory OUTLINE=$(FLOW_OUTLINE) $(CHANGE_BASE)/final.odb

# Cells, placement, clock leaves and scan
$(FLOW_DIR)/inserted.digest: $(CRC_CONES)/crc.change FORCE | crc-base
	$(call digest,flow/crc_insert.tcl $(LAYOUT_COMMON) $(CHANGE_BASE)/final.odb $(CRC_CONES)/crc.change,$(LAYOUT) $(PLATFORM_DIR))

$(FLOW_DIR)/inserted.odb: $(FLOW_DIR)/inserted.digest
	@echo "crc: cells, placement, clock leaves and scan"
	FLOW_IN=$(CHANGE_BASE)/final.odb FLOW_OUT=$(FLOW_DIR)/inserted CRC_CHANGE=$(CRC_CONES)/crc.change \
	  CRC_LOG=$(CRC_CHANGE_LOG) CRC_TOUCHED=$(CRC_TOUCHED) CRC_CELLS=$(CRC_CELLS) \
	  timeout $(STAGE_TIMEOUT) $(LAYOUT) flow/crc_insert.tcl > $(FLOW_LOGS)/crc_insert.log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/crc_insert.log; exit 1; }
	@grep -E "^(Change|Removed|Created|Connected|Added|Placed|Flops on|Shared|New cells)" $(CRC_CHANGE_LOG)

# Routing, repair of the changed nets, routing again
$(FLOW_DIR)/routed.digest: $(FLOW_DIR)/inserted.odb FORCE
	$(call digest,flow/crc_route.tcl $(LAYOUT_COMMON) $(FLOW_DIR)/inserted.odb,$(LAYOUT) $(PLATFORM_DIR))

$(FLOW_DIR)/routed.odb: $(FLOW_DIR)/routed.digest
	@echo "crc: routing and repair of the changed nets"
	FLOW_IN=$(FLOW_DIR)/inserted.odb FLOW_OUT=$(FLOW_DIR)/routed CRC_LOG=$(CRC_ROUTE_LOG) \
	  CRC_TOUCHED=$(CRC_TOUCHED) CRC_CELLS=$(CRC_CELLS) \
	  timeout $(STAGE_TIMEOUT) $(LAYOUT) flow/crc_route.tcl > $(FLOW_LOGS)/crc_route.log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/crc_route.log; exit 1; }
	@grep -E "^(Routing|Routed|Repair)" $(CRC_ROUTE_LOG)

# Fill and write the final design as the base's final stage does
$(FLOW_DIR)/final.digest: $(FLOW_DIR)/routed.odb FORCE
	$(call digest,flow/final.tcl $(LAYOUT_COMMON) $(FLOW_DIR)/routed.odb,$(LAYOUT) $(PLATFORM_DIR))

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/final.digest
	@echo "crc: fill and final design"
	FLOW_IN=$(FLOW_DIR)/routed.odb FLOW_OUT=$(FLOW_DIR)/final timeout $(STAGE_TIMEOUT) $(LAYOUT) flow/final.tcl \
	  > $(FLOW_LOGS)/final.log 2>&1 || { tail -20 $(FLOW_LOGS)/final.log; exit 1; }

# The changed layout's cells, the change's own in red
MARK_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_256x256.lef)
$(FLOW_DIR)/marked.png: $(FLOW_DIR)/final.odb flow/mark_picture.py
	timeout 600 $(PYTHON) flow/mark_picture.py $(FLOW_DIR)/final.def $(CRC_CELLS).routed $@ $(MARK_LEFS) \
	  > $(FLOW_LOGS)/marked_picture.log 2>&1 || { tail -5 $(FLOW_LOGS)/marked_picture.log; exit 1; }
final: $(FLOW_DIR)/marked.png

# The pictures of the change's records, with the marked cells
RECORD_PICTURES := runs/crc
RECORD_PICTURE_NAME :=
.PHONY: record-marked
record-picture: record-marked
record-marked: $(FLOW_DIR)/marked.png
	@mkdir -p $(RECORD_PICTURES)
	cp $(FLOW_DIR)/marked.png $(RECORD_PICTURES)/marked.png

# The floorplan check reads the changed layout before fill, without its
# signal wires, against the changed netlist
$(FLOW_DIR)/placed.def: $(FLOW_DIR)/routed.odb flow/crc_unrouted.tcl
	FLOW_IN=$< FLOW_OUT=$(FLOW_DIR)/placed timeout $(STAGE_TIMEOUT) $(LAYOUT) flow/crc_unrouted.tcl \
	  > $(FLOW_LOGS)/unrouted.log 2>&1 || { tail -20 $(FLOW_LOGS)/unrouted.log; exit 1; }

FLOORPLAN_NETLIST := $(CRC_DIR)/synth_crc.v
check-floorplan check-floorplan-bad-input: $(CRC_DIR)/synth_crc.v

# The change's sign-off also reads the changed synthesized netlist and the
# patched copy's design description
final: $(CRC_DIR)/synth_crc.v $(CRC_DIR)/design.json
crc-final: final

# The spare check reads the spares stage of the base, whose spares the
# change leaves unused
SPARES_LOG := $(CHANGE_BASE)/logs/spares.log
SPARES_PLACED := $(CHANGE_BASE)/spares.def

# The reset check reads the patched copy
CHECKS_RTL := $(CRC_RTL_FILES)
reset-check: $(CRC_SRC)/.done

# Equivalence in two proofs: the changed layout's netlist against the
# changed synthesized netlist, whose new cones come from the patched copy's
# synthesis, and that synthesis against the patched RTL with its own stages
# as hints. A direct proof of the layout's netlist against the patched RTL
# had the base's stages only, which no longer match the patched design, and
# left 108 points of the lanes' products undecided after an hour.
.PHONY: crc-equiv crc-check-clock-leaves crc-check-clock-leaves-bad-input
crc-equiv: $(CRC_SRC)/.done $(FLOW_DIR)/final.odb $(CRC_DIR)/synth_crc.v $(CRC_SYNTH_DIR)/synth.v
	$(MAKE) --no-print-directory OUTLINE=$(OUTLINE) equiv-netlists EQUIV_JOB=crc_layout \
	  NETLIST=$(FLOW_DIR)/final.v EQUIV_GOLDEN=$(CRC_DIR)/synth_crc.v
	$(MAKE) --no-print-directory OUTLINE=$(OUTLINE) equiv EQUIV_JOB=crc_patched RTL_FILES="$(CRC_RTL_FILES)" \
	  NETLIST=$(CRC_SYNTH_DIR)/synth.v EQUIV_STAGES=$(CRC_SYNTH_DIR)/stages EQUIV_NETLIST_OPTIONS=

# New flops hang on free-running leaves only, and the accepted-beat flop on
# the result port's leaf by the res_tready pin buffer
CRC_CLOCK_DIR := $(BUILD)/crc/clock_check
crc-check-clock-leaves: $(FLOW_DIR)/final.odb $(CRC_CONES)/crc.change
	@mkdir -p $(CRC_CLOCK_DIR)
	set -o pipefail; FLOW_IN=$< CRC_CHANGE=$(CRC_CONES)/crc.change timeout 600 $(LAYOUT) flow/check_crc_clock.tcl \
	  2>&1 | tee $(CRC_CLOCK_DIR)/check.log | grep -E "^(pass|FAIL|CRC|      )"

# Clock arrivals of every register and SRAM against the square's layout, at
# SS and FF, each corner in a session of its own: base pins within
# CLOCK_SHIFT_TOLERANCE ps of their arrival in the base, new clk flops within
# the 25 ps skew bound of the base register spread. The new pclk flops lie
# far from the pclk tree's branches, so their arrival is stated only.
CLOCK_SHIFT_TOLERANCE ?= 10
CLOCK_SHIFT_SKEW ?= clk:25
.PHONY: crc-check-clock-shift crc-check-clock-shift-bad-input
$(CRC_CLOCK_DIR)/base_%.txt: $(CHANGE_BASE)/final.odb flow/clock_arrivals.tcl
	@mkdir -p $(CRC_CLOCK_DIR)
	FLOW_IN=$< CHECK_CORNER=$* CHECK_SPEF=$(CHANGE_BASE)/eco.spef CHECK_REPORT=$@ timeout 600 $(LAYOUT) flow/clock_arrivals.tcl \
	  > $(CRC_CLOCK_DIR)/base_$*.log 2>&1 || { tail -5 $(CRC_CLOCK_DIR)/base_$*.log; exit 1; }

$(CRC_CLOCK_DIR)/changed_%.txt: $(FLOW_DIR)/final.odb flow/clock_arrivals.tcl
	@mkdir -p $(CRC_CLOCK_DIR)
	FLOW_IN=$< CHECK_CORNER=$* CHECK_SPEF=$(FLOW_DIR)/routed.spef CHECK_REPORT=$@ timeout 600 $(LAYOUT) flow/clock_arrivals.tcl \
	  > $(CRC_CLOCK_DIR)/changed_$*.log 2>&1 || { tail -5 $(CRC_CLOCK_DIR)/changed_$*.log; exit 1; }

crc-check-clock-shift: $(foreach corner,SS FF,$(CRC_CLOCK_DIR)/base_$(corner).txt $(CRC_CLOCK_DIR)/changed_$(corner).txt)
	@status=0; for corner in SS FF; do echo "Clock arrivals at $$corner"; \
	  $(PYTHON) flow/clock_shift.py $(CRC_CLOCK_DIR)/base_$$corner.txt $(CRC_CLOCK_DIR)/changed_$$corner.txt \
	    $(CLOCK_SHIFT_TOLERANCE) $(CLOCK_SHIFT_SKEW) || status=1; done; exit $$status

# The comparison must fail on the base with one register moved 11 ps late
# and one new flop 30 ps past its clock's spread
crc-check-clock-shift-bad-input: $(CRC_CLOCK_DIR)/base_SS.txt $(CRC_CLOCK_DIR)/changed_SS.txt
	awk 'NR == 1 { $$4 = sprintf("%.2f", $$4 + 11) } { print }' $(CRC_CLOCK_DIR)/base_SS.txt > $(CRC_CLOCK_DIR)/bad_moved.txt
	echo "u_crc.bad_flop clk register 900.00" >> $(CRC_CLOCK_DIR)/bad_moved.txt
	@if $(PYTHON) flow/clock_shift.py $(CRC_CLOCK_DIR)/base_SS.txt $(CRC_CLOCK_DIR)/bad_moved.txt \
	  $(CLOCK_SHIFT_TOLERANCE) $(CLOCK_SHIFT_SKEW) > $(CRC_CLOCK_DIR)/bad.log 2>&1; then \
	  cat $(CRC_CLOCK_DIR)/bad.log; echo "FAIL  the clock arrival comparison passed a moved register"; exit 1; fi
	@grep "^FAIL  1 base clock pins moved" $(CRC_CLOCK_DIR)/bad.log && grep "^FAIL  1 new clk pins" $(CRC_CLOCK_DIR)/bad.log \
	  || { cat $(CRC_CLOCK_DIR)/bad.log; echo "FAIL  the clock arrival comparison missed a fault"; exit 1; }
	@echo "pass  the clock arrival comparison failed on both faults"

# The same check on a copy in which one new remainder flop hangs on a
# gated leaf of the result FIFO must fail on that item
define spoil_crc_clock
read_db $::env(FLOW_IN)
set block [ord::get_db_block]
set gated [[[$block findInst {u_stream.fifo\[0\]$_DFFE_PP_}] findITerm CLK] getNet]
set flop [$block findInst {u_crc.remainder\[0\]$_DFFE_PP_}]
if {$gated eq "NULL" || $flop eq "NULL"} { error "no FIFO leaf or remainder flop to move" }
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect $gated
puts "moved [$flop getName] to [$gated getName]"
write_db $::env(FLOW_OUT)
endef

crc-check-clock-leaves-bad-input: $(FLOW_DIR)/final.odb $(CRC_CONES)/crc.change
	@mkdir -p $(CRC_CLOCK_DIR)
	$(file > $(CRC_CLOCK_DIR)/spoil.tcl,$(value spoil_crc_clock))
	FLOW_IN=$< FLOW_OUT=$(CRC_CLOCK_DIR)/bad.odb timeout 600 $(LAYOUT) $(CRC_CLOCK_DIR)/spoil.tcl > $(CRC_CLOCK_DIR)/spoil.log 2>&1 \
	  || { tail -5 $(CRC_CLOCK_DIR)/spoil.log; exit 1; }
	@if FLOW_IN=$(CRC_CLOCK_DIR)/bad.odb CRC_CHANGE=$(CRC_CONES)/crc.change timeout 600 $(LAYOUT) flow/check_crc_clock.tcl \
	  > $(CRC_CLOCK_DIR)/bad.log 2>&1; then echo "FAIL  the clock leaf check passed a flop on a gated leaf"; exit 1; fi
	@grep -q "cannot run" $(CRC_CLOCK_DIR)/bad.log && { echo "FAIL  the clock leaf check did not run"; exit 1; } || true
	@grep "^FAIL  no new flop behind a clock gate (1 are)" $(CRC_CLOCK_DIR)/bad.log \
	  || { tail -8 $(CRC_CLOCK_DIR)/bad.log; echo "FAIL  the clock leaf check missed the gated flop"; exit 1; }
	@echo "pass  the clock leaf check failed on a new flop moved to a gated leaf"

endif
