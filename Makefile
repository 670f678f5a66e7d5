# Orchha-MARB
.PHONY: all ci ci-signoff ci-signoff-meco ci-signoff-1g early-signoff-levels early-signoff-eco \
	early-signoff-meco early-signoff-1g-eco signoff signoff-quick

all: place

# LEVEL=marb_1g builds the 1.0 GHz speed grade in a folder of its own, and
# its top-level ECO, marb_1g_eco, beside it; the 1g-* targets below set it.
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
# coverage and mutant checks of each level, the flow through placement with
# its own checks, and early sign-off of every level. tests/ci.sh runs the
# steps, those that share no build product side by side, so each sign-off
# run takes a share of the cores.
CI_CORES ?= -j 4

ci:
	tests/ci.sh

ci-signoff:
	$(SIGNOFF) run signoff/marb.toml $(CI_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/ci

# The same for marb_meco, on the patched copy of the RTL, model and bench
ci-signoff-meco: $(MECO_SRC)/applied
	$(SIGNOFF) run signoff/marb_meco.toml $(CI_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/ci_meco

# The same for marb_1g, whose bench runs at 1.0 ns
ci-signoff-1g:
	$(SIGNOFF) run signoff/marb_1g.toml $(CI_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/ci_1g

# Early sign-off of the two revisions, which CI does not place, on their
# synthesized netlists
early-signoff-levels: early-signoff-eco early-signoff-meco

early-signoff-eco: $(SYNTH_DIR)/marb.v
	$(SIGNOFF) run signoff/marb_eco.toml $(CI_CORES) --early $(SYNTH_DIR)/marb.v

early-signoff-meco: $(MECO_SYNTH)/marb.v
	$(SIGNOFF) run signoff/marb_meco.toml $(CI_CORES) --early $(MECO_SYNTH)/marb.v

# Sign-off of every level
# make signoff builds every level from an empty build folder (the flow to
# GDS, the top-level ECO on it, the metal-only ECO on that, marb_1g's flow
# and the top-level ECO on it), then runs each level's own checks and every
# group of signoff, and records its figures in runs/signoff.csv. make release builds the same way
# and runs each level's own checks and signoff once under the release bars,
# under which an open item fails and every figure must match the record, so
# its records come from an earlier make signoff of the same commit. A check
# that fails does not stop the others, and the target fails at the end. The
# levels' runs may go side by side (SIGNOFF_JOBS=-j2), each on a share of the
# cores; three at once need more memory than 47 GB.
# marb_1g had targets of its own until it passed sign-off, and then joined
# SIGNOFF_LEVELS. marb_1g_eco had its own (signoff-1g-eco, which stays)
# until it passed, and then joined them too.
LEVELS := marb marb_eco marb_meco marb_1g marb_1g_eco
SIGNOFF_LEVELS := marb marb_eco marb_meco marb_1g marb_1g_eco
.PHONY: signoff release build-levels signoff-1g signoff-1g-eco $(addprefix signoff-,$(LEVELS)) $(addprefix release-,$(LEVELS))
SIGNOFF_JOBS ?= -j1
SIGNOFF_CORES ?= -j 8
MARB_1G = $(MAKE) --no-print-directory LEVEL=marb_1g

OWN_CHECKS := check-scan check-xprop check-slvt check-skew check-eco-ports check-eco-flops check-final-floorplan \
	check-spares check-spares-bad check-unloaded check-unloaded-bad
OWN_CHECKS_marb := $(OWN_CHECKS)
OWN_CHECKS_marb_eco = $(ECO_OWN_CHECKS)
OWN_CHECKS_marb_meco = $(MECO_OWN_CHECKS)
OWN_CHECKS_marb_1g := $(OWN_CHECKS) check-random-start
OWN_CHECKS_marb_1g_eco = $(ECO_1G_OWN_CHECKS)
CHECK_MAKE_marb := $(MAKE)
CHECK_MAKE_marb_eco := $(MAKE)
CHECK_MAKE_marb_meco := $(MAKE)
CHECK_MAKE_marb_1g := $(MARB_1G)
CHECK_MAKE_marb_1g_eco := $(MARB_1G)

build-levels:
	rm -rf $(FLOW_BUILD) $(ECO_BUILD) $(MECO_BUILD)
	$(MAKE) flow-all
	$(MAKE) eco
	$(MAKE) meco
ifneq ($(filter marb_1g,$(SIGNOFF_LEVELS)),)
	rm -rf build/marb_1g
	$(MARB_1G) flow-all
endif
ifneq ($(filter marb_1g_eco,$(SIGNOFF_LEVELS)),)
	$(MARB_1G) eco
endif

signoff:
	$(MAKE) build-levels
	$(MAKE) -k $(SIGNOFF_JOBS) $(addprefix signoff-,$(SIGNOFF_LEVELS))

release:
	$(MAKE) build-levels
	$(MAKE) -k $(SIGNOFF_JOBS) $(addprefix release-,$(SIGNOFF_LEVELS))

# marb_1g from an empty folder of its own to GDS, then its own checks and
# every group of signoff, recorded
signoff-1g:
	rm -rf build/marb_1g
	$(MARB_1G) flow-all
	$(MAKE) signoff-marb_1g

# marb_1g_eco, the top-level ECO of marb_1g, on marb_1g's routed database,
# then its own checks and every group of signoff, recorded
signoff-1g-eco:
	rm -rf build/marb_1g/eco
	$(MARB_1G) eco
	$(MAKE) signoff-marb_1g_eco

# A level's own checks, then signoff with the options given
# $(1) level, $(2) signoff's options
define level_signoff
	@status=0; for check in $(OWN_CHECKS_$(1)); do \
		$(CHECK_MAKE_$(1)) $$check || { echo "$$check FAILED"; status=1; }; \
	done; \
	$(SIGNOFF) run signoff/$(1).toml $(SIGNOFF_CORES) $(2) || status=1; \
	exit $$status
endef

$(addprefix signoff-,$(LEVELS)): signoff-%:
	$(call level_signoff,$*,--record)

$(addprefix release-,$(LEVELS)): release-%:
	$(call level_signoff,$*,--release --out build/signoff/release/$*)

# Timing and electrical rules alone, between layouts
signoff-quick:
	$(SIGNOFF) run signoff/marb.toml --only slack,electrical --out build/signoff/quick

# marb_1g, the 1.0 GHz speed grade of the base
# make 1g-TARGET runs a target of the flow or of the checks for marb_1g
# (1g-synth, 1g-place, 1g-flow-all, 1g-check-skew, and so on).
1g-%:
	$(MARB_1G) $*

# Early sign-off of marb_1g_eco on marb_1g's synthesized netlist
early-signoff-1g-eco:
	$(MARB_1G) synth
	$(SIGNOFF) run signoff/marb_1g_eco.toml $(CI_CORES) --early build/marb_1g/flow/synth/marb.v --out build/signoff/early_1g_eco

# Early sign-off of marb_1g on its synthesized netlist
early-signoff-1g:
	$(MARB_1G) synth
	$(SIGNOFF) run signoff/marb_1g.toml $(CI_CORES) --early build/marb_1g/flow/synth/marb.v --out build/signoff/early_1g
