# Orchha-MARB
.PHONY: all ci ci-signoff ci-signoff-meco early-signoff-levels signoff signoff-quick

all: place

# LEVEL=marb_1g builds the 1.0 GHz speed grade in a folder of its own; the
# 1g-* targets below set it.
ifeq ($(LEVEL),marb_1g)
include tools/marb_1g.mk
endif
include tools/flow.mk
-include model/model.mk
include tools/checks.mk
include tools/eco.mk
include tests/queue_states.mk
include tools/handoff.mk
-include tools/meco.mk
-include tools/meco_eco.mk

# Continuous integration: the sign-off command's lock, design, bench,
# coverage and mutant checks, then the flow through placement with its own
# checks, each step run by tests/ci.sh
ci:
	tests/ci.sh

ci-signoff:
	$(SIGNOFF) run signoff/marb.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci

# The same for marb_meco, on the patched copy of the RTL, model and bench
ci-signoff-meco: $(MECO_SRC)/applied
	$(SIGNOFF) run signoff/marb_meco.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_meco

# Early sign-off of the two revisions, which CI does not place, on their
# synthesized netlists
early-signoff-levels: $(SYNTH_DIR)/marb.v $(MECO_SYNTH)/marb.v
	$(SIGNOFF) run signoff/marb_eco.toml --early $(SYNTH_DIR)/marb.v
	$(SIGNOFF) run signoff/marb_meco.toml --early $(MECO_SYNTH)/marb.v

# Sign-off of every level: the flow from an empty build folder to GDS and
# the top-level ECO on it, then marb with the project's own checks and every
# group of signoff, marb_eco likewise, and marb_meco, the metal-only ECO of
# marb_eco, likewise. A check that fails does not stop the others, and the
# target fails at the end. Each level's figures are recorded in
# runs/signoff.csv. make release then runs every level again under the
# release bars, under which an open item fails and every figure must match
# the record; a failing make signoff stops it.
.PHONY: signoff-marb release release-marb release-marb_eco release-marb_meco
OWN_CHECKS := check-scan check-xprop check-slvt check-skew check-eco-ports check-eco-flops check-final-floorplan \
	check-spares check-spares-bad check-unloaded check-unloaded-bad
# The levels' sign-off runs may go side by side (SIGNOFF_JOBS=-j2), each on a
# share of the cores, once the base and the ECO are built.
SIGNOFF_JOBS ?= -j1
SIGNOFF_CORES ?= -j 8

signoff:
	rm -rf $(FLOW_BUILD) $(ECO_BUILD) $(MECO_BUILD)
	$(MAKE) flow-all
	$(MAKE) eco
	$(MAKE) -k $(SIGNOFF_JOBS) signoff-marb signoff-eco signoff-meco

signoff-marb:
	@status=0; for check in $(OWN_CHECKS); do \
		$(MAKE) $$check || { echo "$$check FAILED"; status=1; }; \
	done; \
	$(SIGNOFF) run signoff/marb.toml $(SIGNOFF_CORES) --record || status=1; \
	exit $$status

release:
	$(MAKE) signoff
	$(MAKE) -k $(SIGNOFF_JOBS) release-marb release-marb_eco release-marb_meco

release-marb:
	$(SIGNOFF) run signoff/marb.toml $(SIGNOFF_CORES) --release --out build/signoff/release/marb

release-marb_eco:
	$(SIGNOFF) run signoff/marb_eco.toml $(SIGNOFF_CORES) --release --out build/signoff/release/marb_eco

release-marb_meco:
	$(SIGNOFF) run signoff/marb_meco.toml $(SIGNOFF_CORES) --release --out build/signoff/release/marb_meco

# Timing and electrical rules alone, between layouts
signoff-quick:
	$(SIGNOFF) run signoff/marb.toml --only slack,electrical --out build/signoff/quick

# marb_1g, the 1.0 GHz speed grade of the base
# It is built and signed off on its own, and stays out of make signoff and
# make release until it passes sign-off. make 1g-TARGET runs a target of the
# flow or of the checks for marb_1g (1g-synth, 1g-place, 1g-flow-all,
# 1g-check-skew, and so on).
.PHONY: signoff-1g signoff-1g-levels early-signoff-1g
MARB_1G = $(MAKE) --no-print-directory LEVEL=marb_1g
OWN_CHECKS_1G := $(OWN_CHECKS) check-random-start

1g-%:
	$(MARB_1G) $*

# The flow from an empty folder of its own to GDS, then the level's own
# checks and every group of signoff, recorded
signoff-1g:
	rm -rf build/marb_1g
	$(MARB_1G) flow-all
	$(MARB_1G) signoff-1g-levels

signoff-1g-levels:
	@status=0; for check in $(OWN_CHECKS_1G); do \
		$(MARB_1G) $$check || { echo "$$check FAILED"; status=1; }; \
	done; \
	$(SIGNOFF) run signoff/marb_1g.toml $(SIGNOFF_CORES) --record || status=1; \
	exit $$status

# Early sign-off of marb_1g on its synthesized netlist
early-signoff-1g:
	$(MARB_1G) synth
	$(SIGNOFF) run signoff/marb_1g.toml $(CI_CORES) --early build/marb_1g/flow/synth/marb.v --out build/signoff/early_1g
