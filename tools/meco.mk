# The metal-only revision marb_meco, included by the Makefile

PYTHON ?= python3

MECO_BUILD := build/meco
MECO_SRC := $(MECO_BUILD)/src
MECO_PATCHES := eco/marb_meco/rtl.patch eco/marb_meco/model.patch eco/marb_meco/tb.patch
MECO_BASE_FILES := $(wildcard rtl/*.sv model/*.sv model/*.mk tb/*.sv tb/cells/*.v)

.PHONY: meco-sources

# Patched copy of the RTL, the reference model and the testbench
# The patches must apply without fuzz, so that a base file that has moved
# under a hunk stops the build instead of patching the wrong lines.
meco-sources: $(MECO_SRC)/applied

$(MECO_SRC)/applied: $(MECO_PATCHES) $(MECO_BASE_FILES) tools/meco.mk
	rm -rf $(MECO_SRC)
	mkdir -p $(MECO_SRC)
	cp -r rtl model tb $(MECO_SRC)/
	for patch in $(MECO_PATCHES); do \
		patch -s -p1 -F0 -N --no-backup-if-mismatch -d $(MECO_SRC) -i $(CURDIR)/$$patch || exit 1; \
	done
	touch $@
