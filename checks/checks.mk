# Scan flush and reset checks

CHECKS_DIR := $(BUILD)/checks$(OUTLINE_SUFFIX)
NETLIST ?= $(FLOW_DIR)/final.v
PLACED_ODB ?= $(FLOW_DIR)/placed.odb
CHECKS_TIMEOUT ?= 900
CHECKS_CELLS ?= $(PLATFORM_DIR)/verilog/stdcell
CHECKS_RAM_MODEL := tb/fakeram7_256x256_model.sv
CHECKS_RTL := rtl/tateyama_pkg.sv $(filter-out rtl/tateyama_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CHECKS_RTL_MODELS := $(CHECKS_RAM_MODEL) tb/cells/ICGx2_ASAP7_75t_L.sv

.PHONY: scan-flush reset-check checks-bad-input scan-flush-bad reset-check-bad

# Command of a scan flush on a netlist: $(call scan_flush,netlist,folder,trace only)
scan_flush = mkdir -p $(2) && set -o pipefail && CHECK_TRACE_ONLY=$(if $(3),1,0) CHECK_NETLIST=$(1) CHECK_DIR=$(2) \
	CHECK_CELLS=$(CHECKS_CELLS) CHECK_MODELS="$(CHECKS_RAM_MODEL)" CHECK_FILE_LIST=$(2)/files.f \
	CHECK_TIMEOUT=$(CHECKS_TIMEOUT) CHECK_SIMULATE="$(call CHECKS_SIMULATE_NETLIST,scan_flush_tb,$(2)/files.f,$(2)/cache)" \
	tclsh checks/scan_flush.tcl | tee $(2)/check.log

# Command of a reset check on RTL files: $(call reset_check,files,folder)
reset_check = mkdir -p $(2) && set -o pipefail && CHECK_DIR=$(2) CHECK_RTL="$(1)" \
	CHECK_MODELS="$(CHECKS_RTL_MODELS)" CHECK_FILE_LIST=$(2)/files.f CHECK_TIMEOUT=$(CHECKS_TIMEOUT) \
	CHECK_SIMULATE="$(call CHECKS_SIMULATE,reset_check_tb,$(2)/files.f,$(2)/cache)" \
	tclsh checks/reset_check.tcl | tee $(2)/check.log

# Write a netlist from the placed database, for a scan flush before routing
$(CHECKS_DIR)/placed.v: TOOL_THREADS = $(CHECKS_THREADS)
$(CHECKS_DIR)/placed.v: $(PLACED_ODB) checks/write_netlist.tcl
	@mkdir -p $(CHECKS_DIR)
	FLOW_IN=$< FLOW_OUT=$@ timeout 600 $(LAYOUT) checks/write_netlist.tcl > $(CHECKS_DIR)/write_netlist.log 2>&1 \
	  || { tail -20 $(CHECKS_DIR)/write_netlist.log; exit 1; }

# Only the placed netlist is made here, and a missing netlist fails the check
scan-flush: $(filter $(CHECKS_DIR)/placed.v,$(NETLIST))
	@$(call scan_flush,$(NETLIST),$(CHECKS_DIR)/scan)

reset-check:
	@$(call reset_check,$(CHECKS_RTL),$(CHECKS_DIR)/reset)

# Show both checks failing on faulty inputs
# The faulty netlist cuts chain 2, swaps a scan input of chain 5 with one of
# chain 6 and holds one flop of chain 9 out of shift mode. The trace finds
# the first two faults, and only the simulation can find the third. The
# faulty RTL leaves the result stream's frame markers without a reset.
scan-flush-bad: $(filter $(CHECKS_DIR)/placed.v,$(NETLIST))
	@echo "Tracing the good netlist"
	@$(call scan_flush,$(NETLIST),$(CHECKS_DIR)/scan_bad/good,yes)
	tclsh checks/scan_faults.tcl $(NETLIST) $(CHECKS_DIR)/scan_bad/good/chains.txt $(CHECKS_DIR)/scan_bad/faulty.v
	@echo "Running the scan flush on the faulty netlist, which must fail"
	@! ( $(call scan_flush,$(CHECKS_DIR)/scan_bad/faulty.v,$(CHECKS_DIR)/scan_bad/run) )
	@log=$(CHECKS_DIR)/scan_bad/run/check.log; \
	grep -q "^scan: chain 2 FAIL, cut" $$log && grep -q "^scan: chain 5 FAIL, ends at scan_out.6." $$log \
	  && grep -q "^scan: chain 6 FAIL, ends at scan_out.5." $$log \
	  && grep -q "^scan: chain 9 FAIL, [0-9]* of [0-9]* bits wrong" $$log \
	  && grep -q "^scan: SIMULATION FAIL" $$log && [ "$$(tail -n 1 $$log)" = "SCAN FLUSH FAIL" ] \
	  && [ $$(grep -c "^scan: chain [0-9]* PASS" $$log) -eq 12 ] \
	  && echo "scan-flush-bad: the scan flush failed on chains 2, 5, 6 and 9 as expected" \
	  || { echo "scan-flush-bad: the scan flush did not fail as expected, see $$log"; exit 1; }

reset-check-bad:
	tclsh checks/reset_faults.tcl rtl $(CHECKS_DIR)/reset_bad/rtl
	@echo "Running the reset check on the faulty RTL, which must fail"
	@! ( $(call reset_check,$(patsubst rtl/%,$(CHECKS_DIR)/reset_bad/rtl/%,$(CHECKS_RTL)),$(CHECKS_DIR)/reset_bad/run) )
	@log=$(CHECKS_DIR)/reset_bad/run/check.log; \
	grep -q "^reset: res_tlast FAIL" $$log && grep -q "^reset: res_tuser FAIL" $$log \
	  && [ $$(grep -c "^reset: [a-z_]* PASS$$" $$log) -eq 6 ] && [ "$$(tail -n 1 $$log)" = "RESET CHECK FAIL" ] \
	  && echo "reset-check-bad: the reset check failed on res_tlast and res_tuser as expected" \
	  || { echo "reset-check-bad: the reset check did not fail as expected, see $$log"; exit 1; }

checks-bad-input: scan-flush-bad reset-check-bad
	@echo "checks-bad-input PASS"
