# Bradingo-DBF block build
SHELL := /bin/bash
SIGNOFF ?= signoff

# CONFIGURATION
# dbf is the product at four rows per cycle, and dbf_r2 the derivative at
# two. Each has its own sign-off configuration and build folder.
DBF_CONFIG ?= dbf
CONFIG = signoff/$(DBF_CONFIG).toml

include tools/tools.mk
include flow/flow.mk
include tools/equivalence.mk
include scripts/checks.mk

# FUNCTION
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants

# Coverage joins the testbench and mutants from RTL freeze on.
function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants

# SIGN-OFF
all: gds ir-floorplan

early: $(DBF_BUILD)/place.def
	$(SIGNOFF) run $(CONFIG) --early $(DBF_BUILD)/place.def

# Both the command and the project's own checks run, and either failing
# fails the target. The run renews runs/signoff.csv, which is committed
# with the results that it records.
SIGNOFF_RECORD ?= --record

signoff: all views
	status=0; \
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_RECORD) || status=1; \
	$(MAKE) -k checks || status=1; \
	exit $$status

# CONTINUOUS INTEGRATION
# Both configurations (CI_CONFIGS) side by side, each with its function
# step, flow, gate, floorplan check, early sign-off and equivalence.
ci:
	bash scripts/ci.sh

.PHONY: all bench mutants function early signoff ci

# CI FLOW
# The flow runs through detailed routing, and the gate holds its last
# database to the CI rules.
CI_LAST_STAGE ?= eco

ci-flow:
	$(MAKE) $(CI_LAST_STAGE)

flow-gate:
	DBF_GATE_STAGE=$(CI_LAST_STAGE) $(RUN_LAYOUT) scripts/flow_gate.tcl > $(LOGS)/flow-gate.log 2>&1 || (tail -20 $(LOGS)/flow-gate.log; false)
	@tail -8 $(LOGS)/flow-gate.log

.PHONY: ci-flow flow-gate

# PICTURE
# The product's picture is doc/images/layout.png, and the derivative's
# takes the rest of its configuration name (layout_r2.png).
PICTURE = doc/images/layout$(DBF_CONFIG:dbf%=%).png

picture: $(DBF_BUILD)/final/dbf.gds
	klayout -zz -r flow/picture.py -rd gds=$< -rd png=$(PICTURE)

.PHONY: picture
