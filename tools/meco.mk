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

# Four-state check of marb_meco
# The run of check-xprop on the patched RTL and on marb_meco's netlist,
# which the metal-only ECO writes. Another netlist can be named with
# MECO_NETLIST.
MECO_NETLIST ?= $(MECO_BUILD)/orfs/results/asap7/marb/meco/6_final.v
MECO_RTL = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design_meco.json'))['files']))")

.PHONY: check-xprop-meco

check-xprop-meco: $(MECO_SRC)/applied $(CELL_MODELS)
	$(call need,$(MECO_NETLIST),check-xprop-meco)
	$(MAKE) --no-print-directory check-xprop CHECK_NETLIST=$(MECO_NETLIST) CHECKS_BUILD=$(MECO_BUILD)/checks \
		CHECK_RTL="$(MECO_RTL)"

# VERSION bit against its surviving mutant
# The mutant inverts the select at the read term of a bit tied low, which
# still reads 0, so it changes no output. The proof covers every select
# value. The same proof on a bit tied high must find the difference, and sby
# exits 2 for that, where other codes are an error or a time-out.
SBY ?= sby
VERSION_BITS_BUILD := $(MECO_BUILD)/version_bits
VERSION_BITS_INPUTS := $(VERSION_BITS_BUILD)/version_bits.sby $(VERSION_BITS_BUILD)/mutant.sv \
	tests/version_bits/version_bits.sv rtl/marb_version_bit.sv

.PHONY: version-bits version-bits-bad

$(VERSION_BITS_BUILD)/mutant.sv: tests/cases/version_select.patch rtl/marb_version_bit.sv
	@mkdir -p $(@D)
	patch -s -o - rtl/marb_version_bit.sv $< > $@

$(VERSION_BITS_BUILD)/version_bits.sby: tests/version_bits/version_bits.sby
	@mkdir -p $(@D)
	sed -e 's#@ROOT@#$(CURDIR)#g' -e 's#@MUTANT@#$(abspath $(VERSION_BITS_BUILD))/mutant.sv#g' $< > $@

version-bits: $(VERSION_BITS_INPUTS)
	cd $(VERSION_BITS_BUILD) && timeout 120 $(SBY) -f version_bits.sby tied_low > version_bits.log 2>&1; \
	status=$$?; grep "DONE (" version_bits.log; \
	if [ $$status -ne 0 ]; then grep "failed assertion\|ERROR" version_bits.log; \
		echo "version-bits: FAIL"; exit 1; fi
	@echo "version-bits: PASS"

version-bits-bad: $(VERSION_BITS_INPUTS)
	cd $(VERSION_BITS_BUILD) && timeout 120 $(SBY) -f version_bits.sby tied_high > version_bits_bad.log 2>&1; \
	status=$$?; grep "DONE (\|failed assertion" version_bits_bad.log; \
	if [ $$status -ne 2 ] || ! grep -q "DONE (FAIL" version_bits_bad.log; then \
		echo "version-bits-bad: the proof did not find the mutant on a bit tied high (exit $$status)"; \
		echo "version-bits-bad: FAIL"; exit 1; fi
	@echo "version-bits-bad: the proof finds the mutant where the bit is tied high, as it should"
	@echo "version-bits-bad: PASS"
