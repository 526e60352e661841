# Equivalence of a netlist with the RTL

EQUIV_TOOL := eqcheck
NETLIST ?= $(FLOW_DIR)/final.v
EQUIV_STAGES ?= $(SYNTH_DIR)/stages
EQUIV_THREADS ?= 4
EQUIV_WALL ?= 3600
EQUIV_REMOVE_PORTS := scan_out
EQUIV_JOB ?= check$(OUTLINE_SUFFIX)
EQUIV_NETLIST_OPTIONS ?= -remove-cells 'spare_*'
EQUIV_FAULT_PORT := apb_prdata

# Run in the real build folder, each job one level down
# The checker refuses a path through a link and inputs in its working folder.
EQUIV_DIR = $(shell readlink -f $(BUILD))/equiv

.PHONY: equiv equiv-bad-input equiv-netlists

# Write a job folder: $(call equiv_job,job,options of the netlist copy)
define equiv_job
	@test -f $(NETLIST) || { echo "equiv $(1): no netlist $(NETLIST)"; exit 1; }
	@test -f $(EQUIV_STAGES)/hints.lec || { echo "equiv $(1): no synthesis stages in $(EQUIV_STAGES)"; exit 1; }
	@rm -rf $(EQUIV_DIR)/$(1)
	@mkdir -p $(EQUIV_DIR)/$(1)
	@echo "equiv $(1): reference from $(words $(RTL_FILES)) files, LANES=$(LANES)"
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_TOP=tateyama_emu SYNTH_RTL="$(RTL_FILES)" \
	SYNTH_PARAMETERS="LANES=$(LANES)" EQUIV_REMOVE_PORTS="$(EQUIV_REMOVE_PORTS)" \
	EQUIV_REFERENCE=$(EQUIV_DIR)/$(1)/ref.v timeout 600 $(SYNTH_TOOL) tools/equiv/reference.tcl \
	  > $(EQUIV_DIR)/$(1)/reference.log 2>&1 || { tail -20 $(EQUIV_DIR)/$(1)/reference.log; exit 1; }
	@echo "equiv $(1): netlist copy of $(NETLIST)"
	timeout 600 tclsh tools/equiv/prepare_netlist.tcl $(NETLIST) $(EQUIV_DIR)/$(1)/net.v \
	  $(addprefix -remove-port ,$(EQUIV_REMOVE_PORTS)) $(EQUIV_NETLIST_OPTIONS) $(2)
	@echo "equiv $(1): hints from $(EQUIV_STAGES)"
	cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/$(1)/stages
	sed -e 's#@JOB@#$(1)#g' -e 's#@THREADS@#$(EQUIV_THREADS)#' -e 's#@WALL@#$(EQUIV_WALL)#' \
	  -e "s#@LIBRARY_DIR@#$$(readlink -f $(PLATFORM_DIR)/lib/NLDM)#" \
	  tools/equiv/job.yaml.in > $(EQUIV_DIR)/$(1)/job.yaml
endef

# Write a job that compares two netlists, without the synthesis stages:
# $(call equiv_netlist_job,job,golden netlist)
define equiv_netlist_job
	@test -f $(NETLIST) || { echo "equiv $(1): no netlist $(NETLIST)"; exit 1; }
	@test -f $(2) || { echo "equiv $(1): no golden netlist $(2)"; exit 1; }
	@rm -rf $(EQUIV_DIR)/$(1)
	@mkdir -p $(EQUIV_DIR)/$(1)
	@echo "equiv $(1): golden copy of $(2)"
	timeout 600 tclsh tools/equiv/prepare_netlist.tcl $(2) $(EQUIV_DIR)/$(1)/gold.v \
	  $(addprefix -remove-port ,$(EQUIV_REMOVE_PORTS))
	@echo "equiv $(1): netlist copy of $(NETLIST)"
	timeout 600 tclsh tools/equiv/prepare_netlist.tcl $(NETLIST) $(EQUIV_DIR)/$(1)/net.v \
	  $(addprefix -remove-port ,$(EQUIV_REMOVE_PORTS)) $(EQUIV_NETLIST_OPTIONS)
	sed -e "s#'@JOB@/ref.v', '@JOB@/ref.v.boxes'#'@JOB@/gold.v'#" -e "s#'@JOB@/net.v', '@JOB@/ref.v.boxes'#'@JOB@/net.v'#" \
	  -e '/^hints:/d' -e 's#@JOB@#$(1)#g' -e 's#@THREADS@#$(EQUIV_THREADS)#' -e 's#@WALL@#$(EQUIV_WALL)#' \
	  -e "s#@LIBRARY_DIR@#$$(readlink -f $(PLATFORM_DIR)/lib/NLDM)#" \
	  tools/equiv/job.yaml.in > $(EQUIV_DIR)/$(1)/job.yaml
	@grep -q "'$(1)/gold.v'" $(EQUIV_DIR)/$(1)/job.yaml || { echo "equiv $(1): the job names no golden netlist"; exit 1; }
endef

# Run a job, keeping its exit code in the job folder: $(call equiv_run,job)
define equiv_run
	@echo "equiv $(1): $(EQUIV_TOOL) on $(EQUIV_THREADS) threads, at most $(EQUIV_WALL) s"
	cd $(EQUIV_DIR) && { timeout $$(( $(EQUIV_WALL) + 600 )) $(EQUIV_TOOL) --config $(1)/job.yaml \
	  > $(1)/run.log 2>&1; echo $$? > $(1)/exit; }
	@grep -h "Verdict" $(EQUIV_DIR)/$(1)/run.log || tail -5 $(EQUIV_DIR)/$(1)/run.log
	@echo "equiv $(1): exit $$(cat $(EQUIV_DIR)/$(1)/exit), $$(grep -o '"resources":{[^}]*}' \
	  $(EQUIV_DIR)/$(1)/report.json 2>/dev/null | sed -E 's/.*"wall_s":([0-9]+)[^,]*,"cpu_s":([0-9]+)[^,]*,"peak_rss_mb":([0-9]+).*/\1 s wall, \2 s CPU, \3 MB peak/')"
endef

# Prove the netlist equal to the RTL
# Only exit 0 with a verdict of equivalence passes.
equiv:
	$(call equiv_job,$(EQUIV_JOB),)
	$(call equiv_run,$(EQUIV_JOB))
	@test "$$(cat $(EQUIV_DIR)/$(EQUIV_JOB)/exit)" = 0 \
	  && grep -q '"verdict":"EQUIVALENT"' $(EQUIV_DIR)/$(EQUIV_JOB)/report.json \
	  || { echo "equiv: FAIL, see $(EQUIV_DIR)/$(EQUIV_JOB)/run.log"; exit 1; }
	@echo "equiv: PASS, $(NETLIST) is equivalent to the RTL"

# Prove the netlist equal to another netlist, EQUIV_GOLDEN
equiv-netlists:
	$(call equiv_netlist_job,$(EQUIV_JOB),$(EQUIV_GOLDEN))
	$(call equiv_run,$(EQUIV_JOB))
	@test "$$(cat $(EQUIV_DIR)/$(EQUIV_JOB)/exit)" = 0 \
	  && grep -q '"verdict":"EQUIVALENT"' $(EQUIV_DIR)/$(EQUIV_JOB)/report.json \
	  || { echo "equiv: FAIL, see $(EQUIV_DIR)/$(EQUIV_JOB)/run.log"; exit 1; }
	@echo "equiv: PASS, $(NETLIST) is equivalent to $(EQUIV_GOLDEN)"

# Check that the same job fails on a planted fault
# A difference (exit 1) passes, and so does no proof (exit 2) where the search
# ended before its budget. A refused input, a crash or a timeout fails, since
# the check then did not run in full.
equiv-bad-input:
	$(call equiv_job,bad_input$(OUTLINE_SUFFIX),-plant-fault $(EQUIV_FAULT_PORT))
	$(call equiv_run,bad_input$(OUTLINE_SUFFIX))
	@exit_code=$$(cat $(EQUIV_DIR)/bad_input$(OUTLINE_SUFFIX)/exit); \
	if [ "$$exit_code" = 1 ] || { [ "$$exit_code" = 2 ] && grep -q '"budget":null' $(EQUIV_DIR)/bad_input$(OUTLINE_SUFFIX)/report.json; }; then \
	  echo "equiv-bad-input: PASS, the planted fault was not proved equal"; \
	else \
	  echo "equiv-bad-input: FAIL, see $(EQUIV_DIR)/bad_input$(OUTLINE_SUFFIX)/run.log"; exit 1; \
	fi

# The netlist copy on two small cases: a hold buffer on a spare flop's scan
# link goes with the flop, and one that also feeds logic stops the copy.
EQUIV_COPY_CASES := tests/cases/equiv_copy
.PHONY: equiv-copy-bad-input
equiv-copy-bad-input:
	@mkdir -p $(EQUIV_DIR)/copy
	@timeout 60 tclsh tools/equiv/prepare_netlist.tcl $(EQUIV_COPY_CASES)/scan_link.v $(EQUIV_DIR)/copy/scan_link.v \
	  -remove-cells 'spare_*' > $(EQUIV_DIR)/copy/scan_link.log 2>&1 \
	  || { cat $(EQUIV_DIR)/copy/scan_link.log; echo "equiv-copy-bad-input: FAIL, the copy stopped on a held scan link"; exit 1; }
	@grep -q "removed 1 buffers on their scan links" $(EQUIV_DIR)/copy/scan_link.log \
	  || { cat $(EQUIV_DIR)/copy/scan_link.log; echo "equiv-copy-bad-input: FAIL, the hold buffer stayed"; exit 1; }
	@if timeout 60 tclsh tools/equiv/prepare_netlist.tcl $(EQUIV_COPY_CASES)/scan_link_loaded.v $(EQUIV_DIR)/copy/loaded.v \
	  -remove-cells 'spare_*' > $(EQUIV_DIR)/copy/loaded.log 2>&1; then \
	  cat $(EQUIV_DIR)/copy/loaded.log; echo "equiv-copy-bad-input: FAIL, the copy tied a link that feeds logic"; exit 1; fi
	@grep -q "out_nand/B is driven by the removed spare_1_flop0" $(EQUIV_DIR)/copy/loaded.log \
	  || { cat $(EQUIV_DIR)/copy/loaded.log; echo "equiv-copy-bad-input: FAIL, the copy stopped for another reason"; exit 1; }
	@echo "equiv-copy-bad-input: PASS, the held link was dropped and the loaded one stopped the copy"
