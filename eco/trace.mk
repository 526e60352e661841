# Port traces of the result CRC change against release 1.4
# The patched bench runs on the patched RTL and records every input port at
# each time step. Both designs are then driven from that record alone, so
# that the base sees the stimulus that the patched design saw, even where
# the bench times an access from a CRC's arrival. The replay on the patched
# design must give its bench run's trace line for line, and the replay on
# the base must give it under the masks of design review W5.
# ECO_SRC is the patched copy's root (its rtl/ and tb/), CRC_BASE_RTL the base
# sources, CRC_TRACE_RUNS the bench runs, CRC_RUN_ARGS the options added to
# every bench run, CRC_CASES_ROOT the folder whose tests/cases hold the cases
# with their crc.hex, and CRC_TRACE_ENABLE the patched INT_ENABLE bit 3 as
# seen from the top.

ECO_SRC ?= $(BUILD)/crc/src
CRC_BASE_RTL ?= $(TB_RTL)
CRC_TRACE_RUNS ?= $(TB_RUNS)
CRC_RUN_ARGS ?= +crc
CRC_CASES_ROOT ?= .
CRC_TRACE_ENABLE ?= u_regs.u_crc_registers.enable
CRC_TRACE_DIR ?= $(BUILD)/crc/trace

CRC_PATCHED_RTL = $(ECO_SRC)/rtl/tateyama_pkg.sv $(filter-out %/tateyama_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))
CRC_PATCHED_TB = $(patsubst tb/%,$(ECO_SRC)/tb/%,$(TB_MODELS) tb/tateyama_emu_tb.sv)
CRC_PATCHED_MODELS = $(patsubst tb/%,$(ECO_SRC)/tb/%,$(TB_MODELS))
CRC_TRACE_LOGGER := tests/units/crc_port_trace.sv
CRC_INPUT_RECORDER := tests/units/crc_input_record.sv
CRC_REPLAY_TB := tests/units/crc_replay_tb.sv

.PHONY: crc-trace crc-trace-bad-input

# Build a traced simulation, with the logger and the recorder bound to the top:
# $(call crc_trace_build,folder,INT_ENABLE bit 3,files)
define crc_trace_build
	@[ -f $(ECO_SRC)/rtl/result_crc.sv ] && [ -f $(ECO_SRC)/tb/tateyama_emu_tb.sv ] \
		|| { echo "crc-trace FAIL: no patched copy at $(ECO_SRC)"; exit 1; }
	@mkdir -p $(1)
	@{ echo "bind tateyama_emu crc_port_trace u_crc_port_trace (.*, .crc_enable($(2)));"; \
	   echo "bind tateyama_emu crc_input_record u_crc_input_record (.*);"; } > $(1)/bind.sv
	@echo "Building the traced simulation in $(1)"
	@$(call SIM_BUILD,$(TB_TOP),$(1),$(SIM_KEEP_REGISTERS) $(3) $(CRC_TRACE_LOGGER) $(CRC_INPUT_RECORDER) $(1)/bind.sv) > $(1)/build.log 2>&1 \
		|| { tail -n 40 $(1)/build.log; echo "crc-trace FAIL: the build failed"; exit 1; }
endef

CRC_TRACE_TOOLS := $(CRC_TRACE_LOGGER) $(CRC_INPUT_RECORDER) tools/sim.mk
# The default patched copy is made first; another one must exist already
CRC_TRACE_SOURCE := $(if $(filter $(CRC_SRC),$(ECO_SRC)),$(CRC_SRC)/.done)

# The patched bench on the patched RTL
$(CRC_TRACE_DIR)/patched/simulation: $(CRC_TRACE_SOURCE) $(wildcard $(ECO_SRC)/rtl/*.sv $(ECO_SRC)/tb/*.sv) $(CRC_TRACE_TOOLS)
	$(call crc_trace_build,$(CRC_TRACE_DIR)/patched,$(CRC_TRACE_ENABLE),$(CRC_PATCHED_RTL) $(CRC_PATCHED_TB))

# The replay on the patched RTL and on the base RTL
$(CRC_TRACE_DIR)/replay_patched/simulation: $(CRC_TRACE_SOURCE) $(wildcard $(ECO_SRC)/rtl/*.sv $(ECO_SRC)/tb/*.sv) $(CRC_TRACE_TOOLS) $(CRC_REPLAY_TB)
	$(call crc_trace_build,$(CRC_TRACE_DIR)/replay_patched,$(CRC_TRACE_ENABLE),$(CRC_PATCHED_RTL) $(CRC_PATCHED_MODELS) $(CRC_REPLAY_TB))

$(CRC_TRACE_DIR)/replay_base/simulation: $(CRC_TRACE_SOURCE) $(CRC_BASE_RTL) $(wildcard $(ECO_SRC)/tb/*.sv) $(CRC_TRACE_TOOLS) $(CRC_REPLAY_TB)
	$(call crc_trace_build,$(CRC_TRACE_DIR)/replay_base,1'b0,$(CRC_BASE_RTL) $(CRC_PATCHED_MODELS) $(CRC_REPLAY_TB))

CRC_TRACE_SIMULATIONS := $(foreach kind,patched replay_patched replay_base,$(CRC_TRACE_DIR)/$(kind)/simulation)

# Run the patched bench with its trace and input record: $(call crc_trace_run,run)
# A run that does not pass keeps neither, which the comparison then reports.
define crc_trace_run
	@folder=$(CRC_TRACE_DIR)/patched; echo "Tracing $(1) on the patched design"; \
	rm -f $$folder/$(1).trace $$folder/$(1).inputs; \
	(cd $(CRC_CASES_ROOT) && $(call SIM_RUN,$(abspath $(CRC_TRACE_DIR)/patched),$(TB_ARGS_$(1)) $(CRC_RUN_ARGS) +period_ns=$(TB_PERIOD_NS) \
		+port_trace=$(abspath $(CRC_TRACE_DIR)/patched)/$(1).trace +input_record=$(abspath $(CRC_TRACE_DIR)/patched)/$(1).inputs)) \
		> $$folder/$(1).log 2>&1; \
	if [ "$$($(call SIM_LAST_LINE,$$folder/$(1).log))" != "BENCH PASS" ] || $(call SIM_FAILED,$$folder/$(1).log) \
		|| [ ! -s $$folder/$(1).trace ] || [ ! -s $$folder/$(1).inputs ]; then \
		grep -m 3 -e "MISMATCH" -e "%Error" $$folder/$(1).log; echo "$(1) FAIL: the traced run on the patched design did not pass"; \
		rm -f $$folder/$(1).trace $$folder/$(1).inputs; fi

endef

# Replay an input record on one design: $(call crc_replay_run,design,run,input record,trace)
# The run's options come along for its random start; the replay ignores the
# others. A replay that does not end with REPLAY DONE keeps no trace.
define crc_replay_run
	@rm -f $(4); \
	if [ -s $(3) ]; then \
		$(call SIM_RUN,$(abspath $(CRC_TRACE_DIR)/replay_$(1)),$(TB_ARGS_$(2)) +replay=$(abspath $(3)) +port_trace=$(abspath $(4))) \
			> $(4:.trace=.log) 2>&1; \
		if [ "$$($(call SIM_LAST_LINE,$(4:.trace=.log)) | cut -d' ' -f1-2)" != "REPLAY DONE" ] || $(call SIM_FAILED,$(4:.trace=.log)); then \
			grep -m 3 -e "REPLAY FAIL" -e "%Error" $(4:.trace=.log); echo "$(2) FAIL: the replay on the $(1) design did not end"; rm -f $(4); \
		else echo "Replayed $(2) on the $(1) design: $$($(call SIM_LAST_LINE,$(4:.trace=.log)) | cut -d' ' -f3) steps"; fi; \
	else echo "$(2) FAIL: no input record to replay on the $(1) design"; fi

endef

# Replay a run on both designs: $(call crc_replay_both,run)
crc_replay_both = $(foreach design,patched base,$(call crc_replay_run,$(design),$(1),$(CRC_TRACE_DIR)/patched/$(1).inputs,$(CRC_TRACE_DIR)/replay_$(design)/$(1).trace))

# Compare the traces of a list of runs: $(call crc_trace_runs,runs,summary)
# Each run must first replay on the patched design to its bench trace line
# for line, which shows that the record holds the whole stimulus; the base's
# replay is then compared with the bench trace under the masks.
define crc_trace_runs
	@rm -f $(2); \
	for run in $(1); do \
		bench=$(CRC_TRACE_DIR)/patched/$$run.trace; \
		if [ ! -s $$bench ] || [ ! -s $(CRC_TRACE_DIR)/replay_patched/$$run.trace ] || [ ! -s $(CRC_TRACE_DIR)/replay_base/$$run.trace ]; then \
			echo "FAIL  $$run: no trace of a passing bench run and of its replay on both designs"; continue; fi; \
		if ! cmp -s $$bench $(CRC_TRACE_DIR)/replay_patched/$$run.trace; then \
			echo "FAIL  $$run: the replay on the patched design differs from its bench run, first at line" \
				"$$(cmp $$bench $(CRC_TRACE_DIR)/replay_patched/$$run.trace 2>&1 | sed -n 's/.* line \([0-9]*\).*/\1/p;s/.*EOF on \([^ ]*\).*/end of \1/p')"; \
			continue; fi; \
		$(call crc_trace_compare,$$run,$$bench,$(CRC_TRACE_DIR)/replay_base/$$run.trace); \
	done | tee $(2); \
	passed=$$(grep -c "^pass " $(2)); \
	echo "crc trace: $$passed of $(words $(1)) runs equal under the masks, $$(grep -c "lines differ" $(2)) differ," \
		"$$(grep -c "replay on the patched design differs" $(2)) not replayed faithfully, $$(grep -c "no trace" $(2)) without traces"; \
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

crc-trace: $(CRC_TRACE_SIMULATIONS)
	$(foreach run,$(CRC_TRACE_RUNS),$(call crc_trace_run,$(run))$(call crc_replay_both,$(run)))
	$(call crc_trace_runs,$(CRC_TRACE_RUNS),$(CRC_TRACE_DIR)/compare.txt)
	@for run in $$(sed -n 's/^pass  \([a-z0-9_]*\):.*/\1/p' $(CRC_TRACE_DIR)/compare.txt); do \
		rm -f $(CRC_TRACE_DIR)/*/$$run.trace $(CRC_TRACE_DIR)/patched/$$run.inputs; done

# Changes planted in copies of two patched traces, whose runs must first
# compare equal. Each masked plant must pass the comparison, and each other
# plant must fail it. The power-up run sees INT_ENABLE bit 3 set from its
# random start. Changes planted in copies of an input record must each make
# the replay on the patched design differ from the bench run, or end it.
CRC_PLANT_RUN ?= reset_core
CRC_ENABLE_PLANT_RUN ?= power_up_40
CRC_PLANT_DIR := $(CRC_TRACE_DIR)/planted
CRC_MASKED_PLANTS := int_status_bit3:$(CRC_PLANT_RUN) crc_read_data:$(CRC_PLANT_RUN) crc_read_error:$(CRC_PLANT_RUN) \
	irq_enabled:$(CRC_ENABLE_PLANT_RUN)
CRC_PLANTS := tvalid_late:$(CRC_PLANT_RUN) irq_disabled:$(CRC_PLANT_RUN) int_status_bit2:$(CRC_PLANT_RUN) \
	status_bit3:$(CRC_PLANT_RUN) truncated:$(CRC_PLANT_RUN)
CRC_RECORD_PLANTS := clk_edge_dropped record_cut unparsed_step

# Flip one hex digit of a field on the first line that matches: $(call crc_plant,condition,field,digit,flip)
crc_plant = awk '!done && $(1) { \
	  value = index("0123456789abcdef", substr($$$(2), $(3), 1)) - 1; \
	  value = value - (int(value / $(4)) % 2) * $(4) + (1 - int(value / $(4)) % 2) * $(4); \
	  $$$(2) = substr($$$(2), 1, $(3) - 1) substr("0123456789abcdef", value + 1, 1) substr($$$(2), $(3) + 1); \
	  done = 1 } { print }'

CRC_READ = NR > 100 && $$13 == "1" && $$14 == "1" && $$15 == "0"

# The first step in the second half of a record at which clk rises; the
# first hex digit of a step holds clk in its bit 3
CRC_CLK_RISE = awk -v half=$$(( $$(wc -l < $$record) / 2 )) \
	'{ high = index("89abcdef", substr($$2, 1, 1)) > 0 } NR > half && high && !last && !done { done = 1; next } { last = high; print }'

crc-trace-bad-input: $(CRC_TRACE_SIMULATIONS)
	$(foreach run,$(CRC_PLANT_RUN) $(CRC_ENABLE_PLANT_RUN),$(call crc_trace_run,$(run))$(call crc_replay_both,$(run)))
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
	@record=$(CRC_TRACE_DIR)/patched/$(CRC_PLANT_RUN).inputs; \
	$(CRC_CLK_RISE) $$record > $(CRC_PLANT_DIR)/clk_edge_dropped.inputs; \
	head -n $$(( $$(wc -l < $$record) / 2 )) $$record > $(CRC_PLANT_DIR)/record_cut.inputs; \
	awk -v half=$$(( $$(wc -l < $$record) / 2 )) 'NR == half { $$2 = "step" } { print }' $$record > $(CRC_PLANT_DIR)/unparsed_step.inputs
	@failed=0; \
	for entry in $(CRC_MASKED_PLANTS) $(CRC_PLANTS); do \
		plant=$${entry%%:*}; run=$${entry#*:}; \
		if cmp -s $(CRC_TRACE_DIR)/patched/$$run.trace $(CRC_PLANT_DIR)/$$plant.trace; then \
			echo "FAIL  the $$plant plant found no line to change in $$run"; failed=1; fi; \
	done; \
	for plant in $(CRC_RECORD_PLANTS); do \
		if cmp -s $(CRC_TRACE_DIR)/patched/$(CRC_PLANT_RUN).inputs $(CRC_PLANT_DIR)/$$plant.inputs; then \
			echo "FAIL  the $$plant plant found no step to change in $(CRC_PLANT_RUN)"; failed=1; fi; \
	done; \
	[ $$failed -eq 0 ]
	@for entry in $(CRC_MASKED_PLANTS); do \
		plant=$${entry%%:*}; run=$${entry#*:}; \
		if ! $(call crc_trace_compare,$$plant,$(CRC_PLANT_DIR)/$$plant.trace,$(CRC_TRACE_DIR)/replay_base/$$run.trace); then \
			echo "FAIL  the comparison failed on the $$plant plant under the masks"; exit 1; fi; \
	done; \
	for entry in $(CRC_PLANTS); do \
		plant=$${entry%%:*}; run=$${entry#*:}; \
		if $(call crc_trace_compare,$$plant,$(CRC_PLANT_DIR)/$$plant.trace,$(CRC_TRACE_DIR)/replay_base/$$run.trace) > $(CRC_PLANT_DIR)/$$plant.txt; then \
			cat $(CRC_PLANT_DIR)/$$plant.txt; echo "FAIL  the comparison passed with the $$plant plant"; exit 1; fi; \
		grep -A 2 -m 1 "^  $$plant line" $(CRC_PLANT_DIR)/$$plant.txt; tail -n 1 $(CRC_PLANT_DIR)/$$plant.txt; \
	done
	$(foreach plant,$(CRC_RECORD_PLANTS),$(call crc_replay_run,patched,$(CRC_PLANT_RUN),$(CRC_PLANT_DIR)/$(plant).inputs,$(CRC_PLANT_DIR)/$(plant).trace))
	@for plant in $(CRC_RECORD_PLANTS); do \
		replay=$(CRC_PLANT_DIR)/$$plant.trace; \
		if [ -s $$replay ] && cmp -s $(CRC_TRACE_DIR)/patched/$(CRC_PLANT_RUN).trace $$replay; then \
			echo "FAIL  the replay of the $$plant plant gave the bench run's trace"; exit 1; fi; \
		if [ -s $$replay ]; then echo "fail  $$plant: the replay differs from the bench run:" \
			"$$(cmp $(CRC_TRACE_DIR)/patched/$(CRC_PLANT_RUN).trace $$replay 2>&1 | head -n 1)"; \
		else echo "fail  $$plant: the replay left no trace"; fi; \
	done
	@echo "pass  the trace comparison passed $(words $(CRC_MASKED_PLANTS)) plants under the masks and failed each of the" \
		"$(words $(CRC_PLANTS)) others, and the replay failed each of the $(words $(CRC_RECORD_PLANTS)) plants in its input record"
