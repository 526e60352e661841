# Result CRC unit bench
# ECO_SRC is the root of the patched copy, whose rtl/result_crc.sv is tested.

ECO_SRC ?= $(BUILD)/crc/src
CRC_UNIT_DIR := $(BUILD)/units/crc
CRC_UNIT_RTL = $(ECO_SRC)/rtl/result_crc.sv
CRC_UNIT_BENCH := tests/units/result_crc_tb.sv
CRC_UNIT_SEEDS ?= 1 2 3 4
CRC_UNIT_BAD_SEED ?= 1

.PHONY: crc-unit crc-unit-bad-input

# Build the bench on one copy of the unit: $(call crc_unit_build,folder,unit)
define crc_unit_build
	@[ -f $(2) ] || { echo "crc-unit FAIL: $(2) is missing"; exit 1; }
	@mkdir -p $(1)
	@echo "Building result_crc_tb on $(2)"
	@$(call SIM_BUILD,result_crc_tb,$(1),$(2) $(CRC_UNIT_BENCH)) > $(1)/build.log 2>&1 \
		|| { tail -n 40 $(1)/build.log; echo "crc-unit FAIL: the build failed"; exit 1; }
endef

$(CRC_UNIT_DIR)/good/simulation: $(CRC_UNIT_RTL) $(CRC_UNIT_BENCH)
	$(call crc_unit_build,$(CRC_UNIT_DIR)/good,$(CRC_UNIT_RTL))

# Run once a seed and require every named check and the PASS line
crc-unit: $(CRC_UNIT_DIR)/good/simulation
	@for seed in $(CRC_UNIT_SEEDS); do \
		echo "Running result_crc_tb, seed $$seed"; \
		log=$(CRC_UNIT_DIR)/good/seed$$seed.log; \
		$(call SIM_RUN,$(CRC_UNIT_DIR)/good,+seed=$$seed) > $$log 2>&1; \
		if [ $$? -eq 0 ] && [ "$$($(call SIM_LAST_LINE,$$log))" = "PASS result_crc_tb" ] && ! $(call SIM_FAILED,$$log); then \
			grep -e "^check " -e "^CRCs " $$log; \
		else grep -m 20 -e "ERROR" -e "^check " $$log; tail -n 3 $$log; echo "crc-unit FAIL, seed $$seed"; exit 1; fi; \
	done
	@echo "crc-unit: $(words $(CRC_UNIT_SEEDS)) seeds passed"

# Faults in a copy of the unit
# A fault that does not apply or build, a run that passes or ends without its
# summary, or a quiet named check fails the target.
include tests/cases/crc_unit/faults.mk

CRC_UNIT_BAD_DIR := $(CRC_UNIT_DIR)/faults

$(CRC_UNIT_BAD_DIR)/%/verdict.txt: $(CRC_UNIT_RTL) $(CRC_UNIT_BENCH) tests/cases/crc_unit/%.patch tests/cases/crc_unit/faults.mk
	@rm -rf $(CRC_UNIT_BAD_DIR)/$* && mkdir -p $(CRC_UNIT_BAD_DIR)/$*/rtl
	@cp $(CRC_UNIT_RTL) $(CRC_UNIT_BAD_DIR)/$*/rtl/
	@patch -d $(CRC_UNIT_BAD_DIR)/$* -p1 -F 0 --batch --no-backup-if-mismatch < tests/cases/crc_unit/$*.patch \
		> $(CRC_UNIT_BAD_DIR)/$*/patch.log 2>&1 || { cat $(CRC_UNIT_BAD_DIR)/$*/patch.log; echo "$* FAIL: the fault does not apply"; exit 1; }
	$(call crc_unit_build,$(CRC_UNIT_BAD_DIR)/$*,$(CRC_UNIT_BAD_DIR)/$*/rtl/result_crc.sv)
	@echo "Running result_crc_tb on the fault $*, seed $(CRC_UNIT_BAD_SEED)"
	@log=$(CRC_UNIT_BAD_DIR)/$*/run.log; \
	$(call SIM_RUN,$(CRC_UNIT_BAD_DIR)/$*,+seed=$(CRC_UNIT_BAD_SEED)) > $$log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] || grep -q "^PASS result_crc_tb$$" $$log; then echo "$* FAIL: the bench passed"; exit 1; fi; \
	if ! grep -q "^check $(CRC_UNIT_CHECK_$*): [0-9]* passed, [0-9]* failed$$" $$log; then \
		tail -n 5 $$log; echo "$* FAIL: the run ended without its check summary"; exit 1; fi; \
	if ! grep -q "^check $(CRC_UNIT_CHECK_$*): [0-9]* passed, [1-9][0-9]* failed$$" $$log; then \
		echo "$* FAIL: $(CRC_UNIT_CHECK_$*) did not report the fault"; exit 1; fi; \
	grep -m 1 "ERROR at .*: $(CRC_UNIT_CHECK_$*): " $$log; \
	failed=$$(sed -n -e 's/^check \([a-z0-9_]*\): [0-9]* passed, [1-9][0-9]* failed$$/\1/p' $$log | tr '\n' ' '); \
	echo "$* PASS: reported by $(CRC_UNIT_CHECK_$*); checks that failed: $$failed" | tee $@

crc-unit-bad-input: $(foreach fault,$(CRC_UNIT_FAULTS),$(CRC_UNIT_BAD_DIR)/$(fault)/verdict.txt)
	@if [ -z "$(CRC_UNIT_FAULTS)" ]; then echo "crc-unit-bad-input FAIL: no faults"; exit 1; fi
	@cat $^
	@echo "crc-unit-bad-input: $(words $(CRC_UNIT_FAULTS)) of $(words $(CRC_UNIT_FAULTS)) faults reported by their checks"
