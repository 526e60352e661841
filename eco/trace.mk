# Port traces of the result CRC change against release 1.4
# ECO_SRC is the patched copy's root (its rtl/ and tb/), CRC_BASE_RTL the base
# sources, CRC_TRACE_RUNS the bench runs, CRC_RUN_ARGS the options added to
# every run, CRC_BASE_ARGS those added on the base sources, CRC_CASES_ROOT the
# folder whose tests/cases hold the cases with their crc.hex, and
# CRC_TRACE_ENABLE the patched INT_ENABLE bit 3 as seen from the top.

ECO_SRC ?= $(BUILD)/crc/src
CRC_BASE_RTL ?= $(TB_RTL)
CRC_TRACE_RUNS ?= $(TB_RUNS)
CRC_RUN_ARGS ?= +crc
CRC_BASE_ARGS ?= +report_only_new
CRC_CASES_ROOT ?= .
CRC_TRACE_ENABLE ?= u_regs.u_crc_registers.enable
CRC_TRACE_DIR ?= $(BUILD)/crc/trace

CRC_PATCHED_RTL = $(ECO_SRC)/rtl/tateyama_pkg.sv $(filter-out %/tateyama_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))
CRC_PATCHED_TB = $(patsubst tb/%,$(ECO_SRC)/tb/%,$(TB_MODELS) tb/tateyama_emu_tb.sv)
CRC_TRACE_LOGGER := tests/units/crc_port_trace.sv

.PHONY: crc-trace crc-trace-bad-input

# Build the traced bench, with the logger bound to the top: $(call crc_trace_build,folder,INT_ENABLE bit 3,files)
define crc_trace_build
	@[ -f $(ECO_SRC)/rtl/result_crc.sv ] && [ -f $(ECO_SRC)/tb/tateyama_emu_tb.sv ] \
		|| { echo "crc-trace FAIL: no patched copy at $(ECO_SRC)"; exit 1; }
	@mkdir -p $(1)
	@echo "bind tateyama_emu crc_port_trace u_crc_port_trace (.*, .crc_enable($(2)));" > $(1)/bind.sv
	@echo "Building the traced bench in $(1)"
	@$(call SIM_BUILD,$(TB_TOP),$(1),$(3) $(CRC_TRACE_LOGGER) $(1)/bind.sv) > $(1)/build.log 2>&1 \
		|| { tail -n 40 $(1)/build.log; echo "crc-trace FAIL: the build failed"; exit 1; }
endef

$(CRC_TRACE_DIR)/patched/simulation: $(wildcard $(ECO_SRC)/rtl/*.sv $(ECO_SRC)/tb/*.sv) $(CRC_TRACE_LOGGER)
	$(call crc_trace_build,$(CRC_TRACE_DIR)/patched,$(CRC_TRACE_ENABLE),$(CRC_PATCHED_RTL) $(CRC_PATCHED_TB))

$(CRC_TRACE_DIR)/base/simulation: $(CRC_BASE_RTL) $(wildcard $(ECO_SRC)/tb/*.sv) $(CRC_TRACE_LOGGER)
	$(call crc_trace_build,$(CRC_TRACE_DIR)/base,1'b0,$(CRC_BASE_RTL) $(CRC_PATCHED_TB))

# Run one traced run: $(call crc_trace_run,folder,run,plusargs)
# A run that does not pass keeps no trace, which the comparison then reports.
define crc_trace_run
	@echo "Tracing $(2) on the $(notdir $(1)) design"; \
	rm -f $(1)/$(2).trace; \
	(cd $(CRC_CASES_ROOT) && $(call SIM_RUN,$(abspath $(1)),$(TB_ARGS_$(2)) $(CRC_RUN_ARGS) $(3) +period_ns=$(TB_PERIOD_NS) \
		+port_trace=$(abspath $(1))/$(2).trace)) > $(1)/$(2).log 2>&1; \
	if [ "$$($(call SIM_LAST_LINE,$(1)/$(2).log))" != "BENCH PASS" ] || $(call SIM_FAILED,$(1)/$(2).log) || [ ! -s $(1)/$(2).trace ]; then \
		grep -m 3 -e "MISMATCH" -e "%Error" $(1)/$(2).log; echo "$(2) FAIL: the traced run on the $(notdir $(1)) design did not pass"; \
		rm -f $(1)/$(2).trace; fi

endef

# Compare the traces of a list of runs: $(call crc_trace_runs,runs,summary)
define crc_trace_runs
	@rm -f $(2); \
	for run in $(1); do \
		if [ ! -s $(CRC_TRACE_DIR)/patched/$$run.trace ] || [ ! -s $(CRC_TRACE_DIR)/base/$$run.trace ]; then \
			echo "FAIL  $$run: no trace of a passing run on both designs"; continue; fi; \
		$(call crc_trace_compare,$$run,$(CRC_TRACE_DIR)/patched/$$run.trace,$(CRC_TRACE_DIR)/base/$$run.trace); \
	done | tee $(2); \
	passed=$$(grep -c "^pass " $(2)); \
	echo "crc trace: $$passed of $(words $(1)) runs equal under the masks, $$(grep -c "lines differ" $(2)) differ, $$(grep -c "no trace" $(2)) without a passing run on both designs"; \
	[ $$passed -eq $(words $(1)) ]
endef

# Compare two traces line by line under the masks: $(call crc_trace_compare,name,patched trace,base trace)
# Fields of a line: clock, edge, pix_tready, res_tvalid, res_tdata, res_tlast,
# res_tuser, scan_out, prdata, pready, pslverr, irq, psel, penable, pwrite,
# paddr and the patched INT_ENABLE bit 3, which is not compared. The masks
# are bit 3 of prdata in reads of INT_STATUS and INT_ENABLE, prdata and
# pslverr in reads of 0x130 and 0x134, and irq while the patched INT_ENABLE
# bit 3 is 1.
crc_trace_compare = awk -v name=$(1) -v other=$(3) ' \
	function strip(line,   field, result, k) { \
	  split(line, field, " "); \
	  result = field[1]; \
	  for (k = 2; k <= 16; k++) result = result " " field[k]; \
	  return result; \
	} \
	function masked(line, enable,   field, result, read, digit, k) { \
	  split(line, field, " "); \
	  read = field[13] == "1" && field[14] == "1" && field[15] == "0"; \
	  if (read && field[16] ~ /^0(0[c-f]|1[0-3])$$/) { \
	    digit = index("0123456789abcdef", substr(field[9], 8, 1)); \
	    field[9] = substr(field[9], 1, 7) substr("0123456701234567", digit, 1); \
	  } \
	  if (read && field[16] ~ /^13[0-7]$$/) { field[9] = "-"; field[11] = "-" } \
	  if (enable == "1") field[12] = "-"; \
	  result = field[1]; \
	  for (k = 2; k <= 16; k++) result = result " " field[k]; \
	  return result; \
	} \
	{ \
	  if ((getline theirs < other) <= 0) { longer++; next } \
	  lines++; \
	  if (split($$0, ours, " ") != 17 || split(theirs, field, " ") != 17) { unparsed++; next } \
	  if (strip($$0) == strip(theirs)) next; \
	  if (masked($$0, ours[17]) == masked(theirs, ours[17])) { allowed++; next } \
	  differ++; \
	  if (differ <= 5) printf "  %s line %d\n    patched: %s\n    base:    %s\n", name, NR, $$0, theirs; \
	} \
	END { \
	  while ((getline theirs < other) > 0) shorter++; \
	  if (lines == 0 || differ || unparsed || longer || shorter) { \
	    printf "FAIL  %s: %d of %d lines differ outside the masks, %d unparsed, %d more lines patched and %d more base\n", \
	      name, differ, lines, unparsed, longer, shorter; \
	    exit 1; \
	  } \
	  printf "pass  %s: %d lines equal, %d of them only under the masks\n", name, lines, allowed; \
	}' $(2)

crc-trace: $(CRC_TRACE_DIR)/patched/simulation $(CRC_TRACE_DIR)/base/simulation
	$(foreach run,$(CRC_TRACE_RUNS),$(call crc_trace_run,$(CRC_TRACE_DIR)/patched,$(run),))
	$(foreach run,$(CRC_TRACE_RUNS),$(call crc_trace_run,$(CRC_TRACE_DIR)/base,$(run),$(CRC_BASE_ARGS)))
	$(call crc_trace_runs,$(CRC_TRACE_RUNS),$(CRC_TRACE_DIR)/compare.txt)
	@for run in $$(sed -n 's/^pass  \([a-z0-9_]*\):.*/\1/p' $(CRC_TRACE_DIR)/compare.txt); do \
		rm -f $(CRC_TRACE_DIR)/patched/$$run.trace $(CRC_TRACE_DIR)/base/$$run.trace; done

# Changes planted in copies of two patched traces, whose runs must first
# compare equal. Each masked plant must pass the comparison, and each other
# plant must fail it. Only the power-up runs see INT_ENABLE bit 3 set among
# the runs that compare equal, from their random start.
CRC_PLANT_RUN ?= reset_core
CRC_ENABLE_PLANT_RUN ?= power_up_40
CRC_PLANT_DIR := $(CRC_TRACE_DIR)/planted
CRC_MASKED_PLANTS := int_status_bit3:$(CRC_PLANT_RUN) crc_read_data:$(CRC_PLANT_RUN) crc_read_error:$(CRC_PLANT_RUN) \
	irq_enabled:$(CRC_ENABLE_PLANT_RUN)
CRC_PLANTS := tvalid_late:$(CRC_PLANT_RUN) irq_disabled:$(CRC_PLANT_RUN) int_status_bit2:$(CRC_PLANT_RUN) \
	status_bit3:$(CRC_PLANT_RUN) truncated:$(CRC_PLANT_RUN)

# Flip one hex digit of a field on the first line that matches: $(call crc_plant,condition,field,digit,flip)
crc_plant = awk '!done && $(1) { \
	  value = index("0123456789abcdef", substr($$$(2), $(3), 1)) - 1; \
	  value = value - (int(value / $(4)) % 2) * $(4) + (1 - int(value / $(4)) % 2) * $(4); \
	  $$$(2) = substr($$$(2), 1, $(3) - 1) substr("0123456789abcdef", value + 1, 1) substr($$$(2), $(3) + 1); \
	  done = 1 } { print }'

CRC_READ = NR > 100 && $$13 == "1" && $$14 == "1" && $$15 == "0"

crc-trace-bad-input: $(CRC_TRACE_DIR)/patched/simulation $(CRC_TRACE_DIR)/base/simulation
	$(foreach run,$(CRC_PLANT_RUN) $(CRC_ENABLE_PLANT_RUN),$(call crc_trace_run,$(CRC_TRACE_DIR)/patched,$(run),))
	$(foreach run,$(CRC_PLANT_RUN) $(CRC_ENABLE_PLANT_RUN),$(call crc_trace_run,$(CRC_TRACE_DIR)/base,$(run),$(CRC_BASE_ARGS)))
	$(call crc_trace_runs,$(CRC_PLANT_RUN) $(CRC_ENABLE_PLANT_RUN),$(CRC_TRACE_DIR)/unplanted.txt)
	@rm -rf $(CRC_PLANT_DIR) && mkdir -p $(CRC_PLANT_DIR)
	@trace=$(CRC_TRACE_DIR)/patched/$(CRC_PLANT_RUN).trace; \
	$(call crc_plant,$(CRC_READ) && $$16 == "00c" && $$9 ~ /[0-7]$$/,9,8,8) $$trace > $(CRC_PLANT_DIR)/int_status_bit3.trace; \
	$(call crc_plant,$(CRC_READ) && $$16 == "130",9,1,4) $$trace > $(CRC_PLANT_DIR)/crc_read_data.trace; \
	$(call crc_plant,$(CRC_READ) && $$16 == "134",11,1,1) $$trace > $(CRC_PLANT_DIR)/crc_read_error.trace; \
	awk '$$1 == "c" && !done && NR > 100 && $$4 == "1" && last == "0" { $$4 = "0"; done = 1 } $$1 == "c" { last = $$4 } { print }' \
		$$trace > $(CRC_PLANT_DIR)/tvalid_late.trace; \
	$(call crc_plant,$$1 == "p" && NR > 100 && $$17 == "0",12,1,1) $$trace > $(CRC_PLANT_DIR)/irq_disabled.trace; \
	$(call crc_plant,$(CRC_READ) && $$16 == "00c",9,8,4) $$trace > $(CRC_PLANT_DIR)/int_status_bit2.trace; \
	$(call crc_plant,$(CRC_READ) && $$16 == "008",9,8,8) $$trace > $(CRC_PLANT_DIR)/status_bit3.trace; \
	sed '$$d' $$trace > $(CRC_PLANT_DIR)/truncated.trace; \
	$(call crc_plant,$$17 == "1",12,1,1) $(CRC_TRACE_DIR)/patched/$(CRC_ENABLE_PLANT_RUN).trace > $(CRC_PLANT_DIR)/irq_enabled.trace
	@failed=0; \
	for entry in $(CRC_MASKED_PLANTS) $(CRC_PLANTS); do \
		plant=$${entry%%:*}; run=$${entry#*:}; \
		if cmp -s $(CRC_TRACE_DIR)/patched/$$run.trace $(CRC_PLANT_DIR)/$$plant.trace; then \
			echo "FAIL  the $$plant plant found no line to change in $$run"; failed=1; fi; \
	done; \
	[ $$failed -eq 0 ]
	@for entry in $(CRC_MASKED_PLANTS); do \
		plant=$${entry%%:*}; run=$${entry#*:}; \
		if ! $(call crc_trace_compare,$$plant,$(CRC_PLANT_DIR)/$$plant.trace,$(CRC_TRACE_DIR)/base/$$run.trace); then \
			echo "FAIL  the comparison failed on the $$plant plant under the masks"; exit 1; fi; \
	done; \
	for entry in $(CRC_PLANTS); do \
		plant=$${entry%%:*}; run=$${entry#*:}; \
		if $(call crc_trace_compare,$$plant,$(CRC_PLANT_DIR)/$$plant.trace,$(CRC_TRACE_DIR)/base/$$run.trace) > $(CRC_PLANT_DIR)/$$plant.txt; then \
			cat $(CRC_PLANT_DIR)/$$plant.txt; echo "FAIL  the comparison passed with the $$plant plant"; exit 1; fi; \
		grep -A 2 -m 1 "^  $$plant line" $(CRC_PLANT_DIR)/$$plant.txt; tail -n 1 $(CRC_PLANT_DIR)/$$plant.txt; \
	done
	@echo "pass  the trace comparison passed $(words $(CRC_MASKED_PLANTS)) plants under the masks and failed each of the $(words $(CRC_PLANTS)) others"
