# Orchha-MARB
.PHONY: all ci ci-signoff signoff signoff-quick

all: place

include tools/flow.mk
-include model/model.mk
include tools/checks.mk
include tools/eco.mk
include tests/queue_states.mk
include tools/handoff.mk

# Continuous integration: the sign-off command's lock, design, bench,
# coverage and mutant checks, then the flow through placement with its own
# checks, each step run by tests/ci.sh
ci:
	tests/ci.sh

ci-signoff:
	$(SIGNOFF) run signoff/marb.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci

# Sign-off: the flow from an empty build folder to GDS, the project's own
# checks, then every group of signoff. A check that fails does not stop the
# others, and the target fails at the end.
OWN_CHECKS := check-scan check-xprop check-slvt check-skew check-eco-ports check-final-floorplan

signoff:
	rm -rf $(FLOW_BUILD)
	$(MAKE) flow-all
	@status=0; for check in $(OWN_CHECKS); do \
		$(MAKE) $$check || { echo "$$check FAILED"; status=1; }; \
	done; \
	$(SIGNOFF) run signoff/marb.toml --record || status=1; \
	exit $$status

# Timing and electrical rules alone, between layouts
signoff-quick:
	$(SIGNOFF) run signoff/marb.toml --only slack,electrical --out build/signoff/quick
