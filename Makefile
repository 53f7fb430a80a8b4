# Bradingo-DBF block build
SHELL := /bin/bash
SIGNOFF ?= signoff
CONFIG = signoff/dbf.toml

include tools/tools.mk
include flow/flow.mk
include tools/equivalence.mk

# FUNCTION
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants

# SIGN-OFF
early: $(DBF_BUILD)/place.def
	$(SIGNOFF) run $(CONFIG) --early $(DBF_BUILD)/place.def

signoff: all
	$(SIGNOFF) run $(CONFIG)

# CONTINUOUS INTEGRATION
ci:
	bash scripts/ci.sh

.PHONY: bench mutants early signoff ci
