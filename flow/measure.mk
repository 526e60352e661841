# Measurements on a finished layout

# Name FLOW_IN for another routed database, and MOVE_CLASSES_RECORD=1 to
# keep the table under runs/reports with the run's name in its header.
MOVE_CLASSES_DIR := $(BUILD)/measure/move_classes
MOVE_CLASSES_RUN ?= measure-2
MOVE_CLASSES_RECORD ?= 0
MOVE_CLASSES_REPORT ?= runs/reports/move_classes_1_3.txt
.PHONY: move-classes move-classes-bad-input

move-classes move-classes-bad-input: FLOW_IN ?= $(BUILD)/tateyama_emu/final.odb
move-classes: CHECK_DIR = $(MOVE_CLASSES_DIR)
move-classes-bad-input: CHECK_DIR = $(MOVE_CLASSES_DIR)/bad

$(MOVE_CLASSES_DIR) $(MOVE_CLASSES_DIR)/bad:
	mkdir -p $@

# Setup slack, delays and distances of the path classes that new pin edges
# and SRAM places move, at SS
move-classes: | $(MOVE_CLASSES_DIR)
	@rm -f $(MOVE_CLASSES_DIR)/move_classes.txt
	$(call run_check,flow/move_classes.tcl,$(FLOW_IN),move_classes,MOVE_CLASSES_RUN=$(MOVE_CLASSES_RUN))
	@cat $(MOVE_CLASSES_DIR)/move_classes.txt
	@if [ "$(MOVE_CLASSES_RECORD)" = 1 ]; then \
	  cp $(MOVE_CLASSES_DIR)/move_classes.txt $(MOVE_CLASSES_REPORT) && echo "table kept in $(MOVE_CLASSES_REPORT)"; \
	fi

# Bad classes: a bank read straight into a lane, which the stores' own
# registers rule out, a pixel bus under a name that the block lacks, and an
# end given as pins
define bad_move_classes
set classes {
  {1 {frame banks straight to the lanes} {
    {{cells u_frame_store.group*.bank*.u_sram.u_macro} {cells lane*.u_lane.*}}
  }}
  {2 {pixel bus under another name} {
    {{ports {pix_data[*]}} {cells u_ingest.*}}
  }}
  {3 {frame bank inputs as pins} {
    {{cells u_ingest.*} {pins u_frame_store.*}}
  }}
}
endef

$(MOVE_CLASSES_DIR)/bad/classes.tcl: flow/measure.mk | $(MOVE_CLASSES_DIR)/bad
	$(file > $@,$(value bad_move_classes))

# Run on the bad classes, then without a database
move-classes-bad-input: $(MOVE_CLASSES_DIR)/bad/classes.tcl
	$(call expect_failure,classes,flow/move_classes.tcl,$(FLOW_IN),MOVE_CLASSES_DEFS=$<,^FAIL  leg [0-9]+a: ,3)
	@log=$(CHECK_DIR)/bad_database.log; \
	if FLOW_IN=$(CHECK_DIR)/missing.odb FLOW_THREADS=$(TOOL_THREADS) CHECK_DIR=$(CHECK_DIR) \
	  timeout $(CHECK_TIMEOUT) env $(LAYOUT) flow/move_classes.tcl > $$log 2>&1; then \
	  echo "FAIL  flow/move_classes.tcl passed without a database"; exit 1; \
	fi; \
	grep "^FAIL  move classes cannot run: no database" $$log \
	  || { echo "FAIL  flow/move_classes.tcl stopped without naming the missing database"; tail -5 $$log; exit 1; }
	@echo "move-classes fails on every bad input"
