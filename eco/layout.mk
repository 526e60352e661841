# Release 1.2 change: the change in the synthesized netlist and the metal-only
# change on a copy of the base layout

ECO_LOGS := $(ECO_DIR)/logs
ECO_REPORTS := $(ECO_DIR)/reports
ECO_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

.PHONY: eco-synth eco-layout eco-final

# Make the same change in the base's synthesized netlist, in cells of its
# own: the reference of the changed layout's equivalence and the sign-off's
# synthesized netlist. A synthesis of the patched copy builds the datapath
# anew, and neither checker decides its multipliers against the base's.
$(ECO_DIR)/synth_eco.digest: $(FLOW_DIR)/synth.v FORCE
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	$(call digest,eco/map.tcl $(LAYOUT_COMMON) $(FLOW_DIR)/synth.v,$(LAYOUT) $(PLATFORM_DIR))

$(ECO_DIR)/synth_eco.v: $(ECO_DIR)/synth_eco.digest
	@echo "eco: the change in the synthesized netlist"
	FLOW_IN=$(FLOW_DIR)/synth.v FLOW_OUT=$(ECO_DIR)/synth_eco ECO_REPORT=$(ECO_REPORTS)/eco_netlist.txt FLOW_REPORTS=$(ECO_REPORTS) \
	  timeout $(STAGE_TIMEOUT) $(LAYOUT) eco/map.tcl > $(ECO_LOGS)/map_netlist.log 2>&1 || { tail -20 $(ECO_LOGS)/map_netlist.log; exit 1; }
	@grep "^ECO:" $(ECO_LOGS)/map_netlist.log

eco-synth: $(ECO_DIR)/synth_eco.v

# Map the change onto spare cells of a copy of the base layout
$(ECO_DIR)/mapped.digest: $(FLOW_DIR)/final.odb FORCE
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	$(call digest,eco/map.tcl $(LAYOUT_COMMON) $(FLOW_DIR)/final.odb,$(LAYOUT) $(PLATFORM_DIR))

$(ECO_DIR)/mapped.odb: $(ECO_DIR)/mapped.digest
	@echo "eco: mapping onto spare cells"
	FLOW_IN=$(FLOW_DIR)/final.odb FLOW_OUT=$(ECO_DIR)/mapped ECO_REPORT=$(ECO_REPORTS)/eco.txt FLOW_REPORTS=$(ECO_REPORTS) \
	  timeout $(STAGE_TIMEOUT) $(LAYOUT) eco/map.tcl > $(ECO_LOGS)/map.log 2>&1 || { tail -20 $(ECO_LOGS)/map.log; exit 1; }
	@grep "^ECO:" $(ECO_LOGS)/map.log

# Route the touched nets alone, every other net held as special wiring
$(ECO_DIR)/held.def: $(ECO_DIR)/mapped.odb flow/eco_wires.py
	$(PYTHON) flow/eco_wires.py hold $(ECO_TECH_LEF) $(ECO_DIR)/mapped.def $(ECO_DIR)/mapped.touched $@

$(ECO_DIR)/routed.def: $(ECO_DIR)/held.def flow/eco_route.tcl
	@echo "eco: routing the touched nets"
	FLOW_IN=$< FLOW_OUT=$(ECO_DIR)/routed FLOW_REPORTS=$(ECO_REPORTS) \
	  timeout $(STAGE_TIMEOUT) $(LAYOUT) flow/eco_route.tcl > $(ECO_LOGS)/route.log 2>&1 || { tail -20 $(ECO_LOGS)/route.log; exit 1; }
	@grep -h "Number of violations\|Antenna violations" $(ECO_LOGS)/route.log | tail -2

# Splice the new wiring into the changed DEF and write the final design
$(ECO_DIR)/spliced.def: $(ECO_DIR)/routed.def flow/eco_wires.py
	$(PYTHON) flow/eco_wires.py splice $(ECO_DIR)/mapped.def $< $(ECO_DIR)/mapped.touched $@

$(ECO_DIR)/final.odb: $(ECO_DIR)/spliced.def flow/eco_final.tcl
	FLOW_IN=$< FLOW_OUT=$(ECO_DIR)/final FLOW_REPORTS=$(ECO_REPORTS) ECO_DONT_TOUCH=$(ECO_DIR)/mapped.dont_touch \
	  timeout $(STAGE_TIMEOUT) $(LAYOUT) flow/eco_final.tcl > $(ECO_LOGS)/final.log 2>&1 || { tail -20 $(ECO_LOGS)/final.log; exit 1; }
	@grep -h "^DRC markers" $(ECO_LOGS)/final.log

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.odb flow/merge_gds.py
	timeout 1200 $(PYTHON) flow/merge_gds.py $(ECO_DIR)/final.def $@ \
	  > $(ECO_LOGS)/merge_gds.log 2>&1 || { tail -20 $(ECO_LOGS)/merge_gds.log; exit 1; }

$(ECO_DIR)/routed.png: $(ECO_DIR)/final.odb flow/picture.tcl
	PICTURE_ROUTED=1 PICTURE_DEF=$(ECO_DIR)/final.def PICTURE_PNG=$(abspath $@) timeout 600 $(PICTURE) flow/picture.tcl \
	  > $(ECO_LOGS)/routed_picture.log 2>&1 || { tail -20 $(ECO_LOGS)/routed_picture.log; exit 1; }

$(ECO_REPORTS)/hold_buffers.txt: $(ECO_DIR)/final.odb flow/hold_buffers.tcl
	$(call hold_buffer_report,$<,$(ECO_REPORTS),$(ECO_LOGS)/hold_buffers.log)

eco-layout: $(ECO_DIR)/final.odb
eco-final: $(ECO_SRC)/.done $(ECO_DIR)/synth_eco.v $(ECO_DIR)/final.gds $(ECO_DIR)/routed.png $(ECO_REPORTS)/hold_buffers.txt

# Hand-off views of the changed layout
ECO_VIEWS_DIR := $(ECO_DIR)/views
eco_views = $(MAKE) --no-print-directory $(1) VIEWS_DIR=$(ECO_VIEWS_DIR) VIEWS_DB=$(ECO_DIR)/final.odb VIEWS_LOGS=$(ECO_LOGS)

.PHONY: eco-views eco-check-views
eco-views: $(ECO_DIR)/final.gds
	$(call eco_views,views)

eco-check-views: $(ECO_DIR)/final.gds
	$(call eco_views,check-views)

# Own checks of the changed layout
# The chains are the base's, so the base's chain report stands for both.
ECO_CHECK_DIR := $(BUILD)/lchecks_eco
ECO_CHECKS_DIR := $(BUILD)/checks_eco

.PHONY: eco-own-checks eco-layout-checks eco-check-floorplan eco-scan-flush eco-reset-check eco-equiv \
	eco-check-spares eco-check-hold-buffers eco-check-clock eco-check-clock-bad-input

$(ECO_REPORTS)/scan_chains.txt: $(FLOW_REPORTS)/scan_chains.txt $(ECO_DIR)/final.odb
	@mkdir -p $(ECO_REPORTS)
	cp $< $@

eco-layout-checks: $(ECO_DIR)/final.odb $(ECO_REPORTS)/scan_chains.txt
	$(MAKE) --no-print-directory -k check-routed clock-report accumulator-slack check-exceptions check-chains \
	  CHECK_DB=$(ECO_DIR)/final.odb CHECK_DIR=$(ECO_CHECK_DIR) FLOW_REPORTS=$(ECO_REPORTS)

# The floorplan check reads a placed design, so the changed layout goes to it
# without its signal wires
eco-check-floorplan: $(ECO_DIR)/final.odb
	$(PYTHON) flow/eco_wires.py unrouted $(ECO_DIR)/final.def $(ECO_DIR)/unrouted.def
	FLOW_IN=$(ECO_DIR)/unrouted.def CHECK_NETLIST=$(FLOW_DIR)/synth.v timeout 600 $(LAYOUT) flow/check_floorplan.tcl

eco-scan-flush: $(ECO_DIR)/final.odb
	$(MAKE) --no-print-directory scan-flush NETLIST=$(ECO_DIR)/final.v CHECKS_DIR=$(ECO_CHECKS_DIR)

eco-reset-check: $(ECO_SRC)/.done
	@$(call reset_check,$(ECO_RTL_FILES),$(ECO_CHECKS_DIR)/reset)

eco-check-spares: $(ECO_DIR)/final.odb
	$(MAKE) --no-print-directory check-spares SPARES_DB=$(ECO_DIR)/final.odb SPARES_USED=$(ECO_DIR)/mapped.used \
	  SPARES_REPORT=$(ECO_REPORTS)/spares.txt

# No more hold buffers than the base, since the change can add none
eco-check-hold-buffers: $(ECO_REPORTS)/hold_buffers.txt $(FLOW_REPORTS)/hold_buffers.txt
	@cat $<
	@count='s/^hold buffers in .*: \([0-9]*\), at most .*/\1/p'; \
	base=$$(sed -n "$$count" $(FLOW_REPORTS)/hold_buffers.txt); total=$$(sed -n "$$count" $<); \
	if [ -z "$$base" ] || [ -z "$$total" ]; then echo "FAIL  a hold buffer report gives no count"; exit 1; fi; \
	if [ $$total -gt $$base ]; then echo "FAIL  $$total hold buffers, more than the base's $$base"; exit 1; fi; \
	echo "pass  $$total hold buffers, no more than the base's $$base"

# The change's clock tree is the base's: the same insertion delays at every
# corner, within what the new wires' coupling to it can move them
ECO_CLOCK_TOLERANCE ?= 0.5
eco-check-clock: $(ECO_REPORTS)/clock_tree.rpt $(FLOW_REPORTS)/clock_tree.rpt
	$(PYTHON) flow/clock_compare.py $(FLOW_REPORTS)/clock_tree.rpt $< $(ECO_CLOCK_TOLERANCE)

# The same with every SRAM arrival of the change moved by 1 ps must fail
eco-check-clock-bad-input: $(ECO_REPORTS)/clock_tree.rpt $(FLOW_REPORTS)/clock_tree.rpt
	@mkdir -p $(ECO_CHECK_DIR)
	awk '/u_macro/ { $$2 = sprintf("%.1f", $$2 + 1.0) } { print }' $< > $(ECO_CHECK_DIR)/clock_moved.rpt
	@if $(PYTHON) flow/clock_compare.py $(FLOW_REPORTS)/clock_tree.rpt $(ECO_CHECK_DIR)/clock_moved.rpt $(ECO_CLOCK_TOLERANCE); then \
	  echo "FAIL  the clock comparison passed on moved arrivals"; exit 1; fi
	@echo "pass  the clock comparison failed on moved arrivals"

# Prove the changed layout's netlist equal to the changed synthesized one
# The copy names the spare flops after the registers they hold, and drops the
# spares the change left unused.
ECO_EQUIV_OPTIONS = -remove-cells 'spare_*' -rename-file $(ECO_DIR)/mapped.registers -keep-file $(ECO_DIR)/mapped.used
.PHONY: eco-equiv-bad-input
eco-equiv: $(ECO_DIR)/final.odb $(ECO_DIR)/synth_eco.v
	$(MAKE) --no-print-directory equiv-netlists EQUIV_JOB=eco NETLIST=$(ECO_DIR)/final.v EQUIV_GOLDEN=$(ECO_DIR)/synth_eco.v \
	  EQUIV_NETLIST_OPTIONS="$(ECO_EQUIV_OPTIONS)"

# The same proof with a fault planted behind apb_prdata must not pass
eco-equiv-bad-input: $(ECO_DIR)/final.odb $(ECO_DIR)/synth_eco.v
	@if $(MAKE) --no-print-directory equiv-netlists EQUIV_JOB=eco_bad_input NETLIST=$(ECO_DIR)/final.v \
	  EQUIV_GOLDEN=$(ECO_DIR)/synth_eco.v EQUIV_NETLIST_OPTIONS="$(ECO_EQUIV_OPTIONS) -plant-fault apb_prdata"; then \
	  echo "FAIL  the change's proof passed with a planted fault"; exit 1; fi
	@test "$$(cat $(EQUIV_DIR)/eco_bad_input/exit)" = 1 \
	  || { echo "FAIL  the change's proof with a planted fault ended with exit $$(cat $(EQUIV_DIR)/eco_bad_input/exit), not a difference"; exit 1; }
	@echo "pass  the change's proof found the planted fault"

# Only the touched nets may differ from the base's wiring
.PHONY: eco-check-rerouted eco-check-rerouted-bad-input
eco-check-rerouted: $(ECO_DIR)/final.odb
	$(PYTHON) flow/eco_wires.py compare $(FLOW_DIR)/final.def $(ECO_DIR)/final.def $(ECO_DIR)/mapped.touched

# The same check with one touched net left off the list, and with the base
# compared with itself: both must fail
eco-check-rerouted-bad-input: $(ECO_DIR)/final.odb
	@mkdir -p $(ECO_CHECK_DIR)
	sed 1d $(ECO_DIR)/mapped.touched > $(ECO_CHECK_DIR)/touched_short.txt
	@if $(PYTHON) flow/eco_wires.py compare $(FLOW_DIR)/final.def $(ECO_DIR)/final.def $(ECO_CHECK_DIR)/touched_short.txt; then \
	  echo "FAIL  the rerouted check passed with a touched net left off"; exit 1; fi
	@if $(PYTHON) flow/eco_wires.py compare $(FLOW_DIR)/final.def $(FLOW_DIR)/final.def $(ECO_DIR)/mapped.touched; then \
	  echo "FAIL  the rerouted check passed on the unchanged base"; exit 1; fi
	@echo "pass  the rerouted check failed on both bad inputs"
