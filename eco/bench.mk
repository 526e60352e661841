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

# Run one bench run and add its verdict to the folder's summary:
# $(call crc_run,run,binary folder,plusargs,log folder)
define crc_run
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

$(CRC_BENCH_DIR)/simulation: $(CRC_SRC)/.done
	$(call crc_build,$(CRC_BENCH_DIR),$(CRC_BENCH_RTL) $(CRC_BENCH_TB),the patched bench)

# The runs of the patched bench, each with the CRC's checks
crc-bench: $(CRC_BENCH_DIR)/simulation
	@mkdir -p $(CRC_BENCH_DIR)/logs
	@rm -f $(CRC_BENCH_DIR)/logs/summary.txt
	$(foreach run,$(TB_RUNS),$(call crc_run,$(run),$(CRC_BENCH_DIR),$(TB_ARGS_$(run)) +crc,$(CRC_BENCH_DIR)/logs))
	@echo "Bench summary"
	@cat $(CRC_BENCH_DIR)/logs/summary.txt
	@! grep -q " FAIL " $(CRC_BENCH_DIR)/logs/summary.txt
