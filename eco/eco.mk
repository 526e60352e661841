# Release 1.2 change: the patched copy of the sources

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))

.PHONY: eco-source

# Copy the frozen sources and apply the patches without fuzz
$(ECO_SRC)/.done: $(RTL_FILES) $(wildcard tb/*.sv tb/cells/*.sv model/*.c model/*.h model/model.mk) $(ECO_PATCHES)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for file in $(ECO_PATCHES); do \
	  echo "eco: applying $$file"; \
	  patch -d $(ECO_SRC) -p1 -F 0 --batch --no-backup-if-mismatch < $$file || exit 1; \
	done
	touch $@

eco-source: $(ECO_SRC)/.done
