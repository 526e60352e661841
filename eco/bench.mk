# Release 1.2 bench, its bad inputs and the trace comparison

ECO_BENCH_DIR := $(ECO_DIR)/bench
ECO_BENCH_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TB_RTL))
ECO_BENCH_TB := $(patsubst tb/%,$(ECO_SRC)/tb/%,$(TB_MODELS) tb/tateyama_emu_tb.sv)

.PHONY: eco-bench eco-bench-bad-input eco-trace eco-trace-bad-input

# Build a bench binary: $(call eco_build,folder,files,what)
define eco_build
	@mkdir -p $(1)
	@echo "Building $(3)"
	@$(call SIM_BUILD,$(TB_TOP),$(1),$(2)) > $(1)/build.log 2>&1 || { tail -n 40 $(1)/build.log; exit 1; }
endef

# Run one bench run and append its verdict to the folder's summary: $(call eco_run,run,binary folder,plusargs,log folder)
define eco_run
	@echo "Running $(1)"
	@start=$$(date +%s.%N); \
	$(call SIM_RUN,$(2),$(3) +period_ns=$(TB_PERIOD_NS)) > $(4)/$(1).log 2>&1; \
	finish=$$(date +%s.%N); \
	if [ "$$($(call SIM_LAST_LINE,$(4)/$(1).log))" = "BENCH PASS" ] \
		&& ! grep -q "BENCH FAIL" $(4)/$(1).log \
		&& ! $(call SIM_FAILED,$(4)/$(1).log); then verdict=PASS; else verdict=FAIL; fi; \
	printf "%-14s %s %6.1f s  %s\n" $(1) $$verdict $$(echo "$$finish - $$start" | bc) \
		"$$(grep -m 1 FIGURE $(4)/$(1).log)" | tee -a $(4)/summary.txt

endef

$(ECO_BENCH_DIR)/simulation: $(ECO_SRC)/.done
	$(call eco_build,$(ECO_BENCH_DIR),$(ECO_BENCH_RTL) $(ECO_BENCH_TB),the release 1.2 testbench)

# The twelve runs of the patched bench on the patched RTL
eco-bench: $(ECO_BENCH_DIR)/simulation
	@mkdir -p $(ECO_BENCH_DIR)/logs
	@rm -f $(ECO_BENCH_DIR)/logs/summary.txt
	$(foreach run,$(TB_RUNS),$(call eco_run,$(run),$(ECO_BENCH_DIR),$(TB_ARGS_$(run)),$(ECO_BENCH_DIR)/logs))
	@echo "Bench summary"
	@cat $(ECO_BENCH_DIR)/logs/summary.txt
	@! grep -q " FAIL " $(ECO_BENCH_DIR)/logs/summary.txt

# Bad inputs of the release 1.2 checks
# Each fault is a patch on the patched RTL that breaks one behaviour of
# SOLVE_FAILED. It names the runs that must fail and the one release 1.2
# check that must report it. A run that passes, a failure of another
# release 1.2 check, or a fault that does not apply or build fails the target.
ECO_CHECKS := solve_failed_set solve_failed_w1c solve_failed_event_wins solve_failed_irq_enable \
	solve_failed_presetn solve_failed_rst_n int_enable_readback reserved_bits

include tests/cases/eco_faults/faults.mk

ECO_FAULT_DIR := $(ECO_DIR)/faults
ECO_FAULT_VERDICTS := $(foreach fault,$(ECO_FAULTS),$(ECO_FAULT_DIR)/$(fault)/verdict.txt)

$(ECO_FAULT_DIR)/%/verdict.txt: $(ECO_SRC)/.done tests/cases/eco_faults/%.patch tests/cases/eco_faults/faults.mk
	@rm -rf $(ECO_FAULT_DIR)/$* && mkdir -p $(ECO_FAULT_DIR)/$*
	@cp -r $(ECO_SRC)/rtl $(ECO_FAULT_DIR)/$*/
	@echo "Applying the fault $*"
	@patch -d $(ECO_FAULT_DIR)/$* -p1 -F 0 --batch --no-backup-if-mismatch < tests/cases/eco_faults/$*.patch \
		> $(ECO_FAULT_DIR)/$*/patch.log 2>&1 || { cat $(ECO_FAULT_DIR)/$*/patch.log; echo "$* FAIL: the fault does not apply"; exit 1; }
	$(call eco_build,$(ECO_FAULT_DIR)/$*,$(patsubst $(ECO_SRC)/%,$(ECO_FAULT_DIR)/$*/%,$(ECO_BENCH_RTL)) $(ECO_BENCH_TB),the bench on the fault $*)
	@rm -f $(ECO_FAULT_DIR)/$*/summary.txt
	$(foreach run,$(ECO_FAULT_RUNS_$*),$(call eco_run,$(run),$(ECO_FAULT_DIR)/$*,$(TB_ARGS_$(run)),$(ECO_FAULT_DIR)/$*))
	@passed=$$(grep -c " PASS " $(ECO_FAULT_DIR)/$*/summary.txt); \
	named=$$(cat $(addprefix $(ECO_FAULT_DIR)/$*/,$(addsuffix .log,$(ECO_FAULT_RUNS_$*))) \
		| grep -o "MISMATCH [a-z0-9_]*:" | sed -e 's/^MISMATCH //' -e 's/:$$//' | sort -u \
		| grep -x -F $(addprefix -e ,$(ECO_CHECKS)) | tr '\n' ' '); \
	if [ "$$passed" != 0 ]; then echo "$* FAIL: $$passed of its runs passed"; exit 1; fi; \
	if [ "$$named" != "$(ECO_FAULT_CHECK_$*) " ]; then \
		echo "$* FAIL: release 1.2 checks that failed: $${named:-none}, expected $(ECO_FAULT_CHECK_$*)"; exit 1; fi; \
	echo "$* PASS: caught by $(ECO_FAULT_CHECK_$*) in $(ECO_FAULT_RUNS_$*)" | tee $@

eco-bench-bad-input: $(ECO_FAULT_VERDICTS)
	@if [ -z "$(ECO_FAULTS)" ]; then echo "eco-bench-bad-input FAIL: no faults"; exit 1; fi
	@cat $(ECO_FAULT_VERDICTS)
	@echo "eco-bench-bad-input: $(words $(ECO_FAULTS)) of $(words $(ECO_FAULTS)) faults caught by their own checks"

# Port traces of release 1.2 against release 1.1
# The patched bench runs on both RTLs, on release 1.1 with +report_only_new,
# and every output at every edge is compared. The logger of the release 1.0
# comparison is copied with the APB inputs and scan_out added, so that reads
# can be told apart. The only differences allowed are irq and bit 2 of
# apb_prdata in reads of INT_STATUS and INT_ENABLE.
ECO_TRACE_DIR := $(ECO_DIR)/trace
ECO_TRACE_LOGGER := $(ECO_TRACE_DIR)/port_trace.sv

$(ECO_TRACE_LOGGER): tests/units/port_trace.sv
	@mkdir -p $(ECO_TRACE_DIR)
	@sed -e 's/^\(  input logic  *irq\)$$/\1,\n  input logic [15:0] scan_out,\n  input logic [11:0] apb_paddr,\n  input logic        apb_psel,\n  input logic        apb_penable,\n  input logic        apb_pwrite/' \
		-e 's/"c %0d %b %b %h %b %b\\n", \(.*\), res_tuser);/"c %0d %b %b %h %b %b %h\\n", \1, res_tuser, scan_out);/' \
		-e 's/"p %0d %b %h %b %b\\n", \(.*\), irq);/"p %0d %b %h %b %b %b %b %b %h\\n", \1, irq, apb_psel, apb_penable, apb_pwrite, apb_paddr);/' \
		tests/units/port_trace.sv > $@.new
	@[ "$$(diff tests/units/port_trace.sv $@.new | grep -c '^>')" = 8 ] \
		|| { echo "FAIL  the port trace logger did not take the added ports"; rm -f $@.new; exit 1; }
	@mv $@.new $@

$(ECO_TRACE_DIR)/patched/simulation: $(ECO_SRC)/.done $(ECO_TRACE_LOGGER)
	$(call eco_build,$(ECO_TRACE_DIR)/patched,$(ECO_BENCH_RTL) $(ECO_BENCH_TB) $(ECO_TRACE_LOGGER),the traced bench on release 1.2)

$(ECO_TRACE_DIR)/released/simulation: $(ECO_SRC)/.done $(ECO_TRACE_LOGGER) $(TB_RTL)
	$(call eco_build,$(ECO_TRACE_DIR)/released,$(TB_RTL) $(ECO_BENCH_TB) $(ECO_TRACE_LOGGER),the traced bench on release 1.1)

# Run one traced run, which must pass: $(call eco_trace_run,folder,run,plusargs)
define eco_trace_run
	@echo "Tracing $(2) in $(notdir $(1))"; \
	$(call SIM_RUN,$(1),$(TB_ARGS_$(2)) $(3) +period_ns=$(TB_PERIOD_NS) +port_trace=$(1)/$(2).trace) > $(1)/$(2).log 2>&1; \
	if [ "$$($(call SIM_LAST_LINE,$(1)/$(2).log))" != "BENCH PASS" ] || $(call SIM_FAILED,$(1)/$(2).log) || [ ! -s $(1)/$(2).trace ]; then \
		tail -n 5 $(1)/$(2).log; echo "$(2) FAIL: the traced run did not pass"; exit 1; fi

endef

# Compare two traces line by line under the mask: $(call eco_trace_compare,name,release 1.2 trace,release 1.1 trace)
# Fields of a pclk line: p, edge, pready, prdata, pslverr, irq, psel, penable,
# pwrite, paddr. Bit 2 of prdata is in its last hex digit.
eco_trace_compare = awk -v name=$(1) -v other=$(3) ' \
	function masked(line,   field, count, result, index_of, k) { \
	  count = split(line, field, " "); \
	  if (field[1] == "p" && count == 10) { \
	    field[6] = "-"; \
	    if (field[7] == "1" && field[8] == "1" && field[9] == "0" && field[10] ~ /^0(0[c-f]|1[0-3])$$/) { \
	      index_of = index("0123456789abcdef", substr(field[4], 8, 1)); \
	      field[4] = substr(field[4], 1, 7) substr("0123012389ab89ab", index_of, 1); \
	    } \
	  } \
	  result = field[1]; \
	  for (k = 2; k <= count; k++) result = result " " field[k]; \
	  return result; \
	} \
	{ \
	  if ((getline theirs < other) <= 0) { longer++; next } \
	  lines++; \
	  if ($$0 == theirs) next; \
	  if (masked($$0) == masked(theirs)) { allowed++; next } \
	  differ++; \
	  if (differ <= 5) printf "  %s line %d\n    release 1.2: %s\n    release 1.1: %s\n", name, NR, $$0, theirs; \
	} \
	END { \
	  while ((getline theirs < other) > 0) shorter++; \
	  if (lines == 0 || differ || longer || shorter) { \
	    printf "FAIL  %s: %d of %d lines differ outside the mask, with %d more lines in release 1.2 and %d more in release 1.1\n", \
	      name, differ, lines, longer, shorter; \
	    exit 1; \
	  } \
	  printf "pass  %s: %d lines equal, %d of them only under the mask\n", name, lines, allowed; \
	}' $(2)

eco-trace: $(ECO_TRACE_DIR)/patched/simulation $(ECO_TRACE_DIR)/released/simulation
	$(foreach run,$(TB_RUNS),$(call eco_trace_run,$(ECO_TRACE_DIR)/patched,$(run),))
	$(foreach run,$(TB_RUNS),$(call eco_trace_run,$(ECO_TRACE_DIR)/released,$(run),+report_only_new))
	@rm -f $(ECO_TRACE_DIR)/compare.txt; \
	for run in $(TB_RUNS); do \
		$(call eco_trace_compare,$$run,$(ECO_TRACE_DIR)/patched/$$run.trace,$(ECO_TRACE_DIR)/released/$$run.trace); \
	done | tee $(ECO_TRACE_DIR)/compare.txt; \
	differ=$$(grep -c "^FAIL " $(ECO_TRACE_DIR)/compare.txt); \
	reported=$$(grep -h "checks reported only" $(ECO_TRACE_DIR)/released/*.log | awk '{ total += $$4 } END { print total + 0 }'); \
	echo "eco trace: $$differ of $(words $(TB_RUNS)) runs differ outside the mask; release 1.1 reported $$reported release 1.2 check failures"; \
	[ $$differ -eq 0 ] && [ $$(grep -c "^pass " $(ECO_TRACE_DIR)/compare.txt) -eq $(words $(TB_RUNS)) ]

# Changes planted in a copy of the apb run's release 1.2 trace
# The masked plant flips irq and bit 2 of an INT_STATUS read, which the
# comparison must allow. Each other plant must fail it: bit 2 of a STATUS
# read, bit 3 of an INT_STATUS read, pix_tready, and a lost last line.
ECO_PLANT_DIR := $(ECO_TRACE_DIR)/planted
ECO_PLANTS := status_bit2 int_status_bit3 pix_tready truncated

# Flip one hex digit of a field on the first line that matches: $(call eco_plant,condition,field,digit,flip)
eco_plant = awk '!done && $(1) { \
	  value = index("0123456789abcdef", substr($$$(2), $(3), 1)) - 1; \
	  value = value - (int(value / $(4)) % 2) * $(4) + (1 - int(value / $(4)) % 2) * $(4); \
	  $$$(2) = substr($$$(2), 1, $(3) - 1) substr("0123456789abcdef", value + 1, 1) substr($$$(2), $(3) + 1); \
	  done = 1 } { print }'

ECO_READ = $$1 == "p" && $$7 == "1" && $$8 == "1" && $$9 == "0"

eco-trace-bad-input: eco-trace
	@rm -rf $(ECO_PLANT_DIR) && mkdir -p $(ECO_PLANT_DIR)
	@trace=$(ECO_TRACE_DIR)/patched/apb.trace; \
	$(call eco_plant,$(ECO_READ) && $$10 == "00c",4,8,4) $$trace \
		| $(call eco_plant,$$1 == "p" && NR > 1000,6,1,1) > $(ECO_PLANT_DIR)/masked.trace; \
	$(call eco_plant,$(ECO_READ) && $$10 == "008",4,8,4) $$trace > $(ECO_PLANT_DIR)/status_bit2.trace; \
	$(call eco_plant,$(ECO_READ) && $$10 == "00c",4,8,8) $$trace > $(ECO_PLANT_DIR)/int_status_bit3.trace; \
	$(call eco_plant,$$1 == "c" && NR > 1000,3,1,1) $$trace > $(ECO_PLANT_DIR)/pix_tready.trace; \
	sed '$$d' $$trace > $(ECO_PLANT_DIR)/truncated.trace
	@failed=0; \
	for plant in masked $(ECO_PLANTS); do \
		if [ "$$(cmp -l $(ECO_TRACE_DIR)/patched/apb.trace $(ECO_PLANT_DIR)/$$plant.trace 2>&1 | wc -l)" = 0 ]; then \
			echo "FAIL  the $$plant plant changed nothing"; failed=1; fi; \
	done; \
	[ $$failed -eq 0 ]
	@released=$(ECO_TRACE_DIR)/released/apb.trace; \
	if ! $(call eco_trace_compare,masked,$(ECO_PLANT_DIR)/masked.trace,$$released); then \
		echo "FAIL  the comparison failed on changes under the mask"; exit 1; fi; \
	for plant in $(ECO_PLANTS); do \
		if $(call eco_trace_compare,$$plant,$(ECO_PLANT_DIR)/$$plant.trace,$$released) > $(ECO_PLANT_DIR)/$$plant.txt; then \
			cat $(ECO_PLANT_DIR)/$$plant.txt; echo "FAIL  the comparison passed with the $$plant plant"; exit 1; fi; \
		grep -A 2 -m 1 "^  $$plant line" $(ECO_PLANT_DIR)/$$plant.txt; tail -n 1 $(ECO_PLANT_DIR)/$$plant.txt; \
	done
	@echo "pass  the trace comparison failed on each of the $(words $(ECO_PLANTS)) plants outside the mask"
