# Bad inputs of the result CRC checks
# ECO_SRC is the patched copy's root (its rtl/ and tb/), CRC_RUN_ARGS the
# options added to every run, and CRC_CASES_ROOT the folder whose tests/cases
# hold the cases with their crc.hex.

ECO_SRC ?= $(BUILD)/crc/src
CRC_RUN_ARGS ?= +crc
CRC_CASES_ROOT ?= .
CRC_FAULT_DIR ?= $(BUILD)/crc/faults
CRC_FAULT_TIMEOUT ?= timeout 900

CRC_FAULT_TB = $(patsubst tb/%,$(ECO_SRC)/tb/%,$(TB_MODELS) tb/tateyama_emu_tb.sv)

.PHONY: crc-bench-bad-input

# Each fault is a patch on the patched RTL that breaks one behaviour of the
# CRC. It names the bench runs that must fail and the check that must report
# it. A fault that does not apply or build, a run that passes, or a named
# check that stays quiet fails the target. The named runs must first pass on
# the unchanged copy, since a run that fails there tells no fault apart.
include tests/cases/crc_faults/faults.mk

CRC_FAULT_VERDICTS := $(foreach fault,$(CRC_FAULTS),$(CRC_FAULT_DIR)/$(fault)/verdict.txt)
CRC_FAULT_CONTROL_RUNS := $(sort $(foreach fault,$(CRC_FAULTS),$(CRC_FAULT_RUNS_$(fault))))

# Sources of one copy, the package first: $(call crc_fault_rtl,folder)
# The shell lists them, since make expands a recipe before the copy exists.
crc_fault_rtl = $(1)/rtl/tateyama_pkg.sv $$(ls $(1)/rtl/*.sv | grep -v /tateyama_pkg.sv)

# Run one bench run of a fault and append its verdict: $(call crc_fault_run,folder,run)
define crc_fault_run
	@echo "Running $(2) on the copy $(notdir $(1))"; \
	(cd $(CRC_CASES_ROOT) && $(CRC_FAULT_TIMEOUT) $(call SIM_RUN,$(abspath $(1)),$(TB_ARGS_$(2)) $(CRC_RUN_ARGS) \
		+period_ns=$(TB_PERIOD_NS))) > $(1)/$(2).log 2>&1; \
	if [ "$$($(call SIM_LAST_LINE,$(1)/$(2).log))" = "BENCH PASS" ] && ! $(call SIM_FAILED,$(1)/$(2).log); then \
		verdict=PASS; else verdict=FAIL; fi; \
	echo "$(2) $$verdict $$(grep -c "MISMATCH" $(1)/$(2).log) mismatches" | tee -a $(1)/summary.txt

endef

# Keep a copy's sources and logs, not its build: $(call crc_fault_clean,folder)
crc_fault_clean = @find $(1) -maxdepth 1 -type f ! -name '*.log' ! -name summary.txt -delete

$(CRC_FAULT_DIR)/%/verdict.txt: tests/cases/crc_faults/%.patch tests/cases/crc_faults/faults.mk \
		$(wildcard $(ECO_SRC)/rtl/*.sv $(ECO_SRC)/tb/*.sv)
	@[ -f $(ECO_SRC)/rtl/result_crc.sv ] && [ -f $(ECO_SRC)/tb/tateyama_emu_tb.sv ] \
		|| { echo "$* FAIL: no patched copy at $(ECO_SRC)"; exit 1; }
	@[ -n "$(CRC_FAULT_RUNS_$*)" ] && [ -n "$(CRC_FAULT_CHECK_$*)" ] || { echo "$* FAIL: no runs or check named"; exit 1; }
	@rm -rf $(CRC_FAULT_DIR)/$* && mkdir -p $(CRC_FAULT_DIR)/$*
	@cp -r $(ECO_SRC)/rtl $(CRC_FAULT_DIR)/$*/
	@echo "Applying the fault $*"
	@patch -d $(CRC_FAULT_DIR)/$* -p1 -F 0 --batch --no-backup-if-mismatch < tests/cases/crc_faults/$*.patch \
		> $(CRC_FAULT_DIR)/$*/patch.log 2>&1 || { cat $(CRC_FAULT_DIR)/$*/patch.log; echo "$* FAIL: the fault does not apply"; exit 1; }
	@echo "Building the bench on the fault $*"
	@$(call SIM_BUILD,$(TB_TOP),$(CRC_FAULT_DIR)/$*,$(call crc_fault_rtl,$(CRC_FAULT_DIR)/$*) $(CRC_FAULT_TB)) \
		> $(CRC_FAULT_DIR)/$*/build.log 2>&1 || { tail -n 40 $(CRC_FAULT_DIR)/$*/build.log; echo "$* FAIL: the build failed"; exit 1; }
	@rm -f $(CRC_FAULT_DIR)/$*/summary.txt
	$(foreach run,$(CRC_FAULT_RUNS_$*),$(call crc_fault_run,$(CRC_FAULT_DIR)/$*,$(run)))
	$(call crc_fault_clean,$(CRC_FAULT_DIR)/$*)
	@passed=$$(grep -c " PASS " $(CRC_FAULT_DIR)/$*/summary.txt); \
	named=$$(cat $(addprefix $(CRC_FAULT_DIR)/$*/,$(addsuffix .log,$(CRC_FAULT_RUNS_$*))) \
		| grep -o "MISMATCH [a-z0-9_]*:" | sed -e 's/^MISMATCH //' -e 's/:$$//' | sort -u | tr '\n' ' '); \
	if [ "$$passed" != 0 ]; then echo "$* FAIL: $$passed of its runs passed"; exit 1; fi; \
	if ! echo " $$named" | grep -q " $(CRC_FAULT_CHECK_$*) "; then \
		echo "$* FAIL: checks that failed: $${named:-none}, expected $(CRC_FAULT_CHECK_$*)"; exit 1; fi; \
	grep -h -m 1 "MISMATCH $(CRC_FAULT_CHECK_$*):" $(addprefix $(CRC_FAULT_DIR)/$*/,$(addsuffix .log,$(CRC_FAULT_RUNS_$*))) | head -n 1; \
	echo "$* PASS: caught by $(CRC_FAULT_CHECK_$*) in $(CRC_FAULT_RUNS_$*); checks that failed: $$named" | tee $@

# Run the named runs on the unchanged copy
$(CRC_FAULT_DIR)/unchanged/verdict.txt: tests/cases/crc_faults/faults.mk $(wildcard $(ECO_SRC)/rtl/*.sv $(ECO_SRC)/tb/*.sv)
	@[ -f $(ECO_SRC)/rtl/result_crc.sv ] && [ -f $(ECO_SRC)/tb/tateyama_emu_tb.sv ] \
		|| { echo "unchanged FAIL: no patched copy at $(ECO_SRC)"; exit 1; }
	@rm -rf $(CRC_FAULT_DIR)/unchanged && mkdir -p $(CRC_FAULT_DIR)/unchanged
	@cp -r $(ECO_SRC)/rtl $(CRC_FAULT_DIR)/unchanged/
	@echo "Building the bench on the unchanged copy"
	@$(call SIM_BUILD,$(TB_TOP),$(CRC_FAULT_DIR)/unchanged,$(call crc_fault_rtl,$(CRC_FAULT_DIR)/unchanged) $(CRC_FAULT_TB)) \
		> $(CRC_FAULT_DIR)/unchanged/build.log 2>&1 || { tail -n 40 $(CRC_FAULT_DIR)/unchanged/build.log; echo "unchanged FAIL: the build failed"; exit 1; }
	$(foreach run,$(CRC_FAULT_CONTROL_RUNS),$(call crc_fault_run,$(CRC_FAULT_DIR)/unchanged,$(run)))
	$(call crc_fault_clean,$(CRC_FAULT_DIR)/unchanged)
	@failed=$$(grep " FAIL " $(CRC_FAULT_DIR)/unchanged/summary.txt | cut -d ' ' -f 1 | tr '\n' ' '); \
	if [ -n "$$failed" ]; then echo "unchanged FAIL: runs that fail without a fault: $$failed"; exit 1; fi; \
	echo "unchanged PASS: $(CRC_FAULT_CONTROL_RUNS) pass without a fault" | tee $@

crc-bench-bad-input: $(CRC_FAULT_DIR)/unchanged/verdict.txt $(CRC_FAULT_VERDICTS)
	@if [ -z "$(CRC_FAULTS)" ]; then echo "crc-bench-bad-input FAIL: no faults"; exit 1; fi
	@cat $^
	@echo "crc-bench-bad-input: $(words $(CRC_FAULTS)) of $(words $(CRC_FAULTS)) faults caught by their named checks"
