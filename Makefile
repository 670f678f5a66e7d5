# Orchha-MARB
.PHONY: all ci ci-signoff

all: place

include tools/flow.mk
-include model/model.mk

# Continuous integration: the lock, design and bench checks, then the flow
# through global placement with its own checks
ci: ci-signoff ci-flow

ci-signoff:
	$(SIGNOFF) run signoff/marb.toml --only lock,design,bench
