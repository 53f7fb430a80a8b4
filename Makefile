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
include eco/eco.mk

# FUNCTION
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants

# Coverage joins the testbench and mutants from RTL freeze on.
function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants

# SIGN-OFF
all: gds $(if $(filter dbf_eco%,$(DBF_CONFIG)),,ir-floorplan)

early: $(DBF_BUILD)/spares.def
	$(SIGNOFF) run $(CONFIG) --early $(DBF_BUILD)/spares.def

# Every configuration is built to GDS and views side by side, and then
# signed off and checked by the project's own checks one after the other,
# because two sign-off runs of this size do not fit in memory together.
# Each configuration has its logs in build/. Either the command or a check
# failing fails the target. Each run renews its configuration's rows of
# runs/signoff.csv, which is committed with the results that it records.
# A revision (dbf_ecoN, or dbf_ecoN_r2 for the derivative) is built on the
# final database of the layout below it, so each layout's revisions are
# built in order once that layout's build has ended.
SIGNOFF_CONFIGS ?= dbf dbf_eco1 dbf_eco2 dbf_r2 dbf_eco2_r2
SIGNOFF_RECORD ?= --record
SIGNOFF_JOBS ?= 8

signoff:
	@mkdir -p build; status=0; pids=""; \
	for config in $(filter-out dbf_eco%,$(SIGNOFF_CONFIGS)); do \
	  $(MAKE) --no-print-directory DBF_CONFIG=$$config all views > build/build-$$config.log 2>&1 & \
	  pids="$$pids $$!"; \
	  eval "base_$$config=$$!"; \
	done; \
	for layout in dbf dbf_r2; do \
	  if [ $$layout = dbf ]; then revisions="$(filter-out %_r2,$(filter dbf_eco%,$(SIGNOFF_CONFIGS)))"; \
	  else revisions="$(filter %_r2,$(filter dbf_eco%,$(SIGNOFF_CONFIGS)))"; fi; \
	  eval "base=\$${base_$$layout:-}"; \
	  { while [ -n "$$base" ] && kill -0 $$base 2>/dev/null; do sleep 20; done; \
	    for config in $$revisions; do \
	      $(MAKE) --no-print-directory DBF_CONFIG=$$config all views > build/build-$$config.log 2>&1 || exit 1; \
	    done; } & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for config in $(SIGNOFF_CONFIGS); do \
	  $(MAKE) --no-print-directory DBF_CONFIG=$$config signoff-config > build/signoff-$$config.log 2>&1 || status=1; \
	  echo "=== $$config (build/build-$$config.log, build/signoff-$$config.log)"; \
	  grep -E '^(SIGNOFF|FAIL|OPEN)|fail|Error|Killed' build/build-$$config.log build/signoff-$$config.log | tail -40; \
	done; \
	exit $$status

signoff-config: all views
	status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) || status=1; \
	$(MAKE) -k checks || status=1; \
	exit $$status

# CONTINUOUS INTEGRATION
# Both configurations (CI_CONFIGS) side by side, each with its function
# step, flow, gate, floorplan check, early sign-off and equivalence.
ci:
	bash scripts/ci.sh

.PHONY: all bench mutants function early signoff signoff-config ci

# CI FLOW
# The flow runs through CI_LAST_STAGE, by default the ECO after detailed
# routing, and the gate holds that stage's database to the CI rules.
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
