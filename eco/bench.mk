# Release 1.5 change: the patched bench on the patched RTL

CRC_BENCH_DIR := $(CRC_DIR)/bench
CRC_BENCH_RTL = $(CRC_RTL_FILES)
CRC_BENCH_TB := $(addprefix $(CRC_SRC)/,$(TB_MODELS) tb/tateyama_emu_tb.sv)

.PHONY: crc-bench

# Build a bench binary: $(call crc_build,folder,files,what)
define crc_build
	@mkdir -p $(1)
	@echo "Building $(3)"
	@$(call SIM_BUILD,$(TB_TOP),$(1),$(2)) > $(1)/build.log 2>&1 || { tail -n 40 $(1)/build.log; exit 1; }
endef

$(CRC_BENCH_DIR)/simulation: $(CRC_SRC)/.done
	$(call crc_build,$(CRC_BENCH_DIR),$(CRC_BENCH_RTL) $(CRC_BENCH_TB),the patched bench)

# The runs of the patched bench, as the change's sign-off runs them
# Each run takes the plusargs of the patched copy's design description.
crc-bench: $(CRC_BENCH_DIR)/simulation $(CRC_DIR)/design.json
	@mkdir -p $(CRC_BENCH_DIR)/logs
	@rm -f $(CRC_BENCH_DIR)/logs/summary.txt
	@$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	  $(CRC_DIR)/design.json > $(CRC_BENCH_DIR)/runs.txt
	@test -s $(CRC_BENCH_DIR)/runs.txt || { echo "FAIL  no bench runs in $(CRC_DIR)/design.json"; exit 1; }
	@while read -r plusargs; do \
	  run=$$(echo "$$plusargs" | sed -e 's/+verilator+seed+/seed/' -e 's/+verilator[^ ]*//g' -e 's/+crc[^ ]*//g' \
	    -e 's/+test=//' -e 's/+seed=/s/g' -e 's/  */_/g' -e 's/_$$//'); \
	  echo "Running $$run"; start=$$(date +%s.%N); \
	  $(call SIM_RUN,$(CRC_BENCH_DIR),$$plusargs +period_ns=$(TB_PERIOD_NS)) > $(CRC_BENCH_DIR)/logs/$$run.log 2>&1 < /dev/null; \
	  finish=$$(date +%s.%N); \
	  if [ "$$($(call SIM_LAST_LINE,$(CRC_BENCH_DIR)/logs/$$run.log))" = "BENCH PASS" ] \
	    && ! grep -q "BENCH FAIL" $(CRC_BENCH_DIR)/logs/$$run.log \
	    && ! $(call SIM_FAILED,$(CRC_BENCH_DIR)/logs/$$run.log); then verdict=PASS; else verdict=FAIL; fi; \
	  printf "%-22s %s %6.1f s\n" $$run $$verdict $$(echo "$$finish - $$start" | bc) | tee -a $(CRC_BENCH_DIR)/logs/summary.txt; \
	done < $(CRC_BENCH_DIR)/runs.txt
	@echo "Bench summary"
	@cat $(CRC_BENCH_DIR)/logs/summary.txt
	@[ $$(wc -l < $(CRC_BENCH_DIR)/logs/summary.txt) -eq $$(wc -l < $(CRC_BENCH_DIR)/runs.txt) ] \
	  || { echo "FAIL  not every run has a verdict"; exit 1; }
	@! grep -q " FAIL " $(CRC_BENCH_DIR)/logs/summary.txt
