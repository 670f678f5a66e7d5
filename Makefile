# Orchha-MARB
.PHONY: all ci ci-signoff ci-signoff-meco early-signoff-levels signoff signoff-quick

all: place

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
