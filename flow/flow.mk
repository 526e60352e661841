# Synthesis and layout through placement

FLOW_DIR ?= $(BUILD)/$(LAYOUT_NAME)
SYNTH_DIR ?= $(BUILD)/tateyama_emu
PYTHON ?= python3
FLOW_LOGS := $(FLOW_DIR)/logs
FLOW_REPORTS := $(FLOW_DIR)/reports
RTL_FILES ?= rtl/tateyama_pkg.sv $(filter-out rtl/tateyama_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FILES := $(sort $(wildcard constraints/*.sdc))
OUTLINE_FILES := $(sort $(wildcard flow/$(FLOW_OUTLINE)/*.tcl))
LAYOUT_COMMON := flow/open.tcl flow/settings.tcl $(OUTLINE_FILES) $(LAYOUT_HOOKS) $(SDC_FILES)

export PLATFORM_DIR
export FLOW_THREADS := $(TOOL_THREADS)
export FLOW_REPORTS

.PHONY: FORCE flow synth floorplan place clock route final check-floorplan early
FORCE:

flow:
	$(MAKE) --no-print-directory OUTLINE=wide final
	$(MAKE) --no-print-directory OUTLINE=square final

# Write a digest of the inputs, touched only when their content changes
# $(call digest,files,words): make then redoes a stage only for new content.
define digest
	@mkdir -p $(dir $@) $(FLOW_LOGS) $(FLOW_REPORTS)
	@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Synthesis
# Both outlines lay out this one netlist.
$(SYNTH_DIR)/synth.digest: FLOW_LOGS = $(SYNTH_DIR)/logs
$(SYNTH_DIR)/synth.digest: FLOW_REPORTS = $(SYNTH_DIR)/reports
$(SYNTH_DIR)/synth.digest: FORCE
	$(call digest,$(RTL_FILES) $(SYNTH_SCRIPT) $(SDC_FILES),$(SYNTHESIZE) $(RTL_FILES) LANES=$(LANES))

$(SYNTH_DIR)/synth.v: FLOW_LOGS = $(SYNTH_DIR)/logs
$(SYNTH_DIR)/synth.v: $(SYNTH_DIR)/synth.digest
	@echo "synthesis: $(words $(RTL_FILES)) files, LANES=$(LANES)"
	SYNTH_OUT=$(SYNTH_DIR) SYNTH_TOP=tateyama_emu SYNTH_RTL="$(RTL_FILES)" \
	SYNTH_PARAMETERS="LANES=$(LANES)" SYNTH_SDC=constraints/func.sdc SYNTH_THREADS=$(TOOL_THREADS) \
	timeout $(STAGE_TIMEOUT) $(SYNTHESIZE) > $(FLOW_LOGS)/synth.log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack)" $(FLOW_LOGS)/synth.log

# Layout stages, each from the database of the one before
# $(call layout_stage,stage,input)
define layout_stage
$(FLOW_DIR)/$(1).digest: $(2) FORCE
	$$(call digest,flow/$(1).tcl $(LAYOUT_COMMON) $(2),$$(LAYOUT) $$(PLATFORM_DIR))

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).digest
	@echo "layout: $(1)"
	FLOW_IN=$(2) FLOW_OUT=$(FLOW_DIR)/$(1) timeout $$(STAGE_TIMEOUT) $$(LAYOUT) flow/$(1).tcl \
	  > $(FLOW_LOGS)/$(1).log 2>&1 || { tail -20 $(FLOW_LOGS)/$(1).log; exit 1; }
endef

# A change of a released layout has stages of its own (eco/layout.mk)
ifndef CHANGE_BASE
$(eval $(call layout_stage,floorplan,$(SYNTH_DIR)/synth.v))
$(eval $(call layout_stage,macros,$(FLOW_DIR)/floorplan.odb))
$(eval $(call layout_stage,pins,$(FLOW_DIR)/macros.odb))
$(eval $(call layout_stage,power,$(FLOW_DIR)/pins.odb))
$(eval $(call layout_stage,scan_swap,$(FLOW_DIR)/power.odb))
$(eval $(call layout_stage,global_place,$(FLOW_DIR)/scan_swap.odb))
$(eval $(call layout_stage,spares,$(FLOW_DIR)/global_place.odb))
$(eval $(call layout_stage,scan_stitch,$(FLOW_DIR)/spares.odb))
$(eval $(call layout_stage,repair,$(FLOW_DIR)/scan_stitch.odb))
$(eval $(call layout_stage,detail_place,$(FLOW_DIR)/repair.odb))
$(eval $(call layout_stage,cts,$(FLOW_DIR)/detail_place.odb))
$(eval $(call layout_stage,scan_order,$(FLOW_DIR)/cts.odb))
$(eval $(call layout_stage,cts_repair,$(FLOW_DIR)/scan_order.odb))
$(eval $(call layout_stage,global_route,$(FLOW_DIR)/cts_repair.odb))
$(eval $(call layout_stage,detail_route,$(FLOW_DIR)/global_route.odb))
$(eval $(call layout_stage,eco,$(FLOW_DIR)/detail_route.odb))
$(eval $(call layout_stage,final,$(FLOW_DIR)/eco.odb))

# Placed design
$(FLOW_DIR)/placed.def: $(FLOW_DIR)/detail_place.odb
	cp $(FLOW_DIR)/detail_place.odb $(FLOW_DIR)/placed.odb
	cp $(FLOW_DIR)/detail_place.def $@
endif

$(FLOW_DIR)/placed.png: $(FLOW_DIR)/placed.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$(abspath $@) timeout 600 $(PICTURE) flow/picture.tcl \
	  > $(FLOW_LOGS)/picture.log 2>&1 || { tail -20 $(FLOW_LOGS)/picture.log; exit 1; }

synth: $(SYNTH_DIR)/synth.v
floorplan: $(FLOW_DIR)/scan_swap.odb
place: $(FLOW_DIR)/placed.def $(FLOW_DIR)/placed.png
	@grep -hE "^(Design area|worst slack|tns)" $(FLOW_LOGS)/detail_place.log

clock: $(FLOW_DIR)/cts_repair.odb
	@grep -hE "^(SRAM clock leads|worst slack|tns)" $(FLOW_LOGS)/cts.log $(FLOW_LOGS)/cts_repair.log

route: $(FLOW_DIR)/eco.odb
	@grep -hE "^(Routed slack|ECO:|worst slack|tns)" $(FLOW_LOGS)/eco.log

# Final design, merged with the cells' layouts
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb flow/merge_gds.py
	timeout 1200 $(PYTHON) flow/merge_gds.py $(FLOW_DIR)/final.def $@ \
	  > $(FLOW_LOGS)/merge_gds.log 2>&1 || { tail -20 $(FLOW_LOGS)/merge_gds.log; exit 1; }

$(FLOW_DIR)/routed.png: $(FLOW_DIR)/final.odb flow/picture.tcl
	PICTURE_ROUTED=1 PICTURE_DEF=$(FLOW_DIR)/final.def PICTURE_PNG=$(abspath $@) timeout 600 $(PICTURE) flow/picture.tcl \
	  > $(FLOW_LOGS)/routed_picture.log 2>&1 || { tail -20 $(FLOW_LOGS)/routed_picture.log; exit 1; }

# Hold buffers of the final design by class
# $(call hold_buffer_report,database,folder,log)
HOLD_BUFFER_LIMIT ?= 2000
hold_buffer_report = rm -f $(2)/hold_buffers.txt && mkdir -p $(2) && FLOW_IN=$(1) FLOW_REPORTS=$(2) \
	HOLD_BUFFER_LIMIT=$(HOLD_BUFFER_LIMIT) timeout 600 $(LAYOUT) flow/hold_buffers.tcl > $(3) 2>&1 || { tail -20 $(3); exit 1; }

$(FLOW_REPORTS)/hold_buffers.txt: $(FLOW_DIR)/final.odb flow/hold_buffers.tcl
	$(call hold_buffer_report,$<,$(FLOW_REPORTS),$(FLOW_LOGS)/hold_buffers.log)

final: $(FLOW_DIR)/final.gds $(FLOW_DIR)/routed.png $(FLOW_REPORTS)/hold_buffers.txt

# The pictures of the records and the README: the routed wires at 0.375 um a
# pixel, and an overview of the final layout's cells, SRAMs, pins and M4, M5
# and M7 straps at 0.25 um
RECORD_PICTURES := $(if $(OUTLINE_SUFFIX),runs/square,runs)
RECORD_PICTURE_NAME := $(if $(OUTLINE_SUFFIX),,_lanes1)
.PHONY: record-picture
record-picture: $(FLOW_DIR)/final.odb flow/picture.tcl
	@mkdir -p $(RECORD_PICTURES)
	PICTURE_ROUTED=1 PICTURE_RESOLUTION=0.375 PICTURE_DEF=$(FLOW_DIR)/final.def PICTURE_PNG=$(abspath $(RECORD_PICTURES)/routed$(RECORD_PICTURE_NAME).png) \
	  timeout 600 $(PICTURE) flow/picture.tcl > $(FLOW_LOGS)/record_picture.log 2>&1 || { tail -20 $(FLOW_LOGS)/record_picture.log; exit 1; }
	PICTURE_OVERVIEW=1 PICTURE_DEF=$(FLOW_DIR)/final.def PICTURE_PNG=$(abspath $(RECORD_PICTURES)/overview$(RECORD_PICTURE_NAME).png) \
	  timeout 600 $(PICTURE) flow/picture.tcl > $(FLOW_LOGS)/overview_picture.log 2>&1 || { tail -20 $(FLOW_LOGS)/overview_picture.log; exit 1; }

# Floorplan and scan targets on the placed design
FLOORPLAN_NETLIST ?= $(SYNTH_DIR)/synth.v
check-floorplan: $(FLOW_DIR)/placed.def
	FLOW_IN=$< CHECK_NETLIST=$(FLOORPLAN_NETLIST) timeout 600 $(LAYOUT) flow/check_floorplan.tcl

# Constraints and taps before routing
early: $(FLOW_DIR)/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $<

# Hand-off views: LEF abstract, Liberty at SS and FF, netlist, SPEF, SDC by
# mode and GDS. Each timing model comes from a session of its own.
VIEWS_DIR ?= $(BUILD)/views$(OUTLINE_SUFFIX)
VIEWS_DB ?= $(FLOW_DIR)/final.odb
VIEWS_LOGS ?= $(FLOW_LOGS)
VIEW_KINDS := abstract shift SS FF
VIEW_FILES := $(addprefix $(VIEWS_DIR)/tateyama_emu,.lef .spef _func.sdc _shift.sdc _ss.lib _ff.lib .v .gds)

$(VIEWS_DIR)/%.done: $(VIEWS_DB) flow/views.tcl
	@mkdir -p $(VIEWS_DIR) $(VIEWS_LOGS)
	VIEW_KIND=$* VIEW_OUT=$(VIEWS_DIR)/tateyama_emu FLOW_IN=$< timeout $(STAGE_TIMEOUT) $(LAYOUT) flow/views.tcl \
	  > $(VIEWS_LOGS)/views_$*.log 2>&1 || { tail -20 $(VIEWS_LOGS)/views_$*.log; exit 1; }
	touch $@

$(VIEWS_DIR)/tateyama_emu.v: $(VIEWS_DB)
	@mkdir -p $(VIEWS_DIR)
	cp $(VIEWS_DB:.odb=.v) $@

$(VIEWS_DIR)/tateyama_emu.gds: $(VIEWS_DB:.odb=.gds)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

.PHONY: views
views: $(VIEW_KINDS:%=$(VIEWS_DIR)/%.done) $(VIEWS_DIR)/tateyama_emu.v $(VIEWS_DIR)/tateyama_emu.gds
	@for file in $(VIEW_FILES); do test -s $$file || { echo "views: $$file missing or empty"; exit 1; }; done
	@echo "views: $(notdir $(VIEW_FILES))"

# Hold the views to the final layout and to each other
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
.PHONY: check-views check-views-bad-input
check-views: views
	set -o pipefail; $(PYTHON) flow/check_views.py $(VIEWS_DIR) $(VIEWS_DB:.odb=.def) $(TECH_LEF) | tee $(VIEWS_LOGS)/check_views.log

# Bad views: the FF model is a copy of the SS model, the LEF has lost the irq
# pin and blocks the whole of M7, and the func SDC sets clk at the 1.41 GHz
# grade's 709 ps. Five items must fail.
BAD_VIEWS := $(BUILD)/views_bad$(OUTLINE_SUFFIX)
check-views-bad-input: views
	rm -rf $(BAD_VIEWS) && mkdir -p $(BAD_VIEWS)
	for file in $(VIEW_FILES); do ln -s $(abspath $$file) $(BAD_VIEWS)/; done
	rm $(BAD_VIEWS)/tateyama_emu_ff.lib $(BAD_VIEWS)/tateyama_emu.lef $(BAD_VIEWS)/tateyama_emu_func.sdc
	cp $(VIEWS_DIR)/tateyama_emu_ss.lib $(BAD_VIEWS)/tateyama_emu_ff.lib
	sed -E 's/^(create_clock -name clk -period )[0-9.]+/\1709.0000/' $(VIEWS_DIR)/tateyama_emu_func.sdc > $(BAD_VIEWS)/tateyama_emu_func.sdc
	cmp -s $(VIEWS_DIR)/tateyama_emu_func.sdc $(BAD_VIEWS)/tateyama_emu_func.sdc && { echo "FAIL  the bad func SDC equals the good one"; exit 1; } || true
	sed '/^  PIN irq$$/,/^  END irq$$/d' $(VIEWS_DIR)/tateyama_emu.lef \
	  | awk '/^  OBS/ { obs = 1 } obs && /^    LAYER M7 ;/ { print; print "     RECT  0 0 371.79 247.86 ;"; skip = 1; next } \
	         skip && /^     RECT/ { next } { skip = 0; print }' > $(BAD_VIEWS)/tateyama_emu.lef
	@log=$(BAD_VIEWS)/check.log; \
	if $(PYTHON) flow/check_views.py $(BAD_VIEWS) $(FLOW_DIR)/final.def $(TECH_LEF) > $$log 2>&1; then \
	  cat $$log; echo "FAIL  the views check passed on bad views"; exit 1; fi; \
	if grep "cannot run" $$log; then echo "FAIL  the views check did not run on bad views"; exit 1; fi; \
	grep "^FAIL" $$log; found=$$(grep -c "^FAIL" $$log); \
	if [ $$found -lt 5 ]; then echo "FAIL  the views check found $$found of 5 faults"; exit 1; fi; \
	grep -q "^FAIL  func mode: clk period 709" $$log || { echo "FAIL  the views check missed the func SDC's period"; exit 1; }; \
	echo "pass  the views check failed on bad views with $$found faults"

# Faulty floorplans: a stretched die, a pixel pin on the south edge, an SRAM
# turned by 90 degrees and a cell on an SRAM's pin edge. The square outline
# adds clk on the south edge, res_tready under the frame banks, pix_tvalid
# among the APB pins and the north row against the core's edge. The check
# must fail each with its own line.
FLOORPLAN_FAULTS := outline:"FAIL  die" pin:"FAIL  signal ports on their edges" \
  orientation:"FAIL  .* stands upright" keepout:"FAIL  [1-9][0-9]* cells within the SRAM halos"
ifeq ($(FLOW_OUTLINE),square)
FLOORPLAN_FAULTS += clock_edge:"clk lies on the south edge, not the west edge" \
  result_edge:"res_tready lies west of the south row's east end" \
  pixel_half:"pix_tvalid lies outside the west half of its edge" strip:"FAIL  .*group 0 on the north row"
endif
BAD_FLOORPLANS := $(BUILD)/floorplan_bad$(OUTLINE_SUFFIX)
.PHONY: check-floorplan-bad-input
check-floorplan-bad-input: $(FLOW_DIR)/placed.def
	@rm -rf $(BAD_FLOORPLANS) && mkdir -p $(BAD_FLOORPLANS)
	@for entry in $(FLOORPLAN_FAULTS); do fault=$${entry%%:*}; \
	  CHECK_FAULT=$$fault FLOW_IN=$(FLOW_DIR)/placed.odb FLOW_OUT=$(BAD_FLOORPLANS)/$$fault.def timeout 600 $(LAYOUT) \
	    flow/floorplan_faults.tcl > $(BAD_FLOORPLANS)/$$fault.write.log 2>&1 \
	    || { tail -5 $(BAD_FLOORPLANS)/$$fault.write.log; echo "FAIL  no faulty floorplan $$fault"; exit 1; }; \
	done
	@for entry in $(FLOORPLAN_FAULTS); do \
	  fault=$${entry%%:*}; line=$${entry#*:}; log=$(BAD_FLOORPLANS)/$$fault.log; \
	  if FLOW_IN=$(BAD_FLOORPLANS)/$$fault.def CHECK_NETLIST=$(FLOORPLAN_NETLIST) timeout 600 $(LAYOUT) flow/check_floorplan.tcl \
	    > $$log 2>&1; then echo "FAIL  the floorplan check passed the $$fault fault"; exit 1; fi; \
	  grep -E "$$line" $$log || { tail -5 $$log; echo "FAIL  the floorplan check missed the $$fault fault"; exit 1; }; \
	done
	@count=0; for entry in $(FLOORPLAN_FAULTS); do count=$$((count + 1)); done; \
	echo "pass  the floorplan check failed on each of the $$count faults"
