# LAYOUT FLOW
# A stage runs again only when the content of one of its inputs changes.
# Each depends on a stamp of md5 sums that is rewritten only when the sums
# differ, and the stage before it is only an order-only prerequisite of
# that stamp.
DBF_BUILD ?= build/$(DBF_CONFIG)
STAMPS = $(DBF_BUILD)/stamps
LOGS = $(DBF_BUILD)/logs

# CONFIGURATION
# The sign-off configuration names the design description, whose file list
# and defines synthesis reads, and among its includes the bumps file. The
# layout scripts find the rest of a configuration in flow/settings.tcl by
# DBF_CONFIG.
DESIGN := $(shell python3 -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["design"])' $(CONFIG))
BUMPS_FILE := $(filter signoff/bumps%.toml,$(shell python3 -c \
  'import sys, tomllib; print(" ".join(tomllib.load(open(sys.argv[1], "rb")).get("include", [])))' $(CONFIG)))
design_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2], [])))' $(DESIGN) $(1))
DBF_DEFINES ?= $(call design_list,defines)
RTL_SOURCES := $(or $(call design_list,files),rtl/dbf_pkg.sv $(filter-out rtl/dbf_pkg.sv,$(wildcard rtl/*.sv)))

CONSTRAINTS = constraints/common.tcl constraints/func.sdc constraints/shift.sdc constraints/bist.sdc
SETTINGS = flow/settings.tcl $(wildcard tools/hooks/*.tcl)

update_stamp = mkdir -p $(@D); { md5sum $(1); $(if $(STAGE_WORDS),echo '$(STAGE_WORDS)';) } > $@.new; \
  if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi

# A stage that fails prints the end of its log, so that a CI run's output
# shows why.
run_stage = $(RUN_LAYOUT) flow/$(1).tcl > $(LOGS)/$(1).log 2>&1 || { tail -40 $(LOGS)/$(1).log; false; }

$(STAMPS)/%.md5: FORCE
	@$(call update_stamp,$(STAGE_INPUTS))

# SYNTHESIS
# The defines reach the stamp as words, so that a change of them alone,
# from the design description or the command line, synthesizes again.
$(STAMPS)/synth.md5: STAGE_INPUTS = $(RTL_SOURCES) tools/synth.tcl $(CONSTRAINTS)
$(STAMPS)/synth.md5: STAGE_WORDS = defines $(DBF_DEFINES)
$(DBF_BUILD)/synth/dbf.v: $(STAMPS)/synth.md5
	@mkdir -p $(@D) $(LOGS)
	$(RUN_SYNTHESIS) $@ constraints/func.sdc $(DBF_BUILD)/synth $(FLOW_THREADS) '$(DBF_DEFINES)' $(RTL_SOURCES) > $(LOGS)/synth.log 2>&1 \
	  || { tail -40 $(LOGS)/synth.log; false; }

# FLOORPLAN, MACROS, PINS, TAPS AND POWER GRID
$(STAMPS)/floorplan.md5: STAGE_INPUTS = $(DBF_BUILD)/synth/dbf.v flow/floorplan.tcl flow/pdn.tcl $(SETTINGS) $(CONSTRAINTS)
$(STAMPS)/floorplan.md5: | $(DBF_BUILD)/synth/dbf.v
$(DBF_BUILD)/floorplan.odb: $(STAMPS)/floorplan.md5
	@mkdir -p $(LOGS)
	$(call run_stage,floorplan)

# SCAN FLOPS
$(STAMPS)/scan.md5: STAGE_INPUTS = $(DBF_BUILD)/floorplan.odb flow/scan.tcl $(SETTINGS) $(CONSTRAINTS)
$(STAMPS)/scan.md5: | $(DBF_BUILD)/floorplan.odb
$(DBF_BUILD)/scan.odb: $(STAMPS)/scan.md5
	$(call run_stage,scan)

# PLACEMENT AND SCAN CHAINS
$(STAMPS)/place.md5: STAGE_INPUTS = $(DBF_BUILD)/scan.odb flow/place.tcl flow/stitch.tcl flow/scan_chains.tcl $(SETTINGS) $(CONSTRAINTS)
$(STAMPS)/place.md5: | $(DBF_BUILD)/scan.odb
$(DBF_BUILD)/place.odb: $(STAMPS)/place.md5
	@mkdir -p $(DBF_BUILD)/reports
	$(call run_stage,place)

$(DBF_BUILD)/place.def $(DBF_BUILD)/placed.def: $(DBF_BUILD)/place.odb ;

# SPARE CELLS
# A configuration without spares gets a copy of the placement.
$(STAMPS)/spares.md5: STAGE_INPUTS = $(DBF_BUILD)/place.odb flow/spares.tcl $(SETTINGS) $(CONSTRAINTS)
$(STAMPS)/spares.md5: | $(DBF_BUILD)/place.odb
$(DBF_BUILD)/spares.odb: $(STAMPS)/spares.md5
	$(call run_stage,spares)

$(DBF_BUILD)/spares.def: $(DBF_BUILD)/spares.odb ;

# CLOCK TREE, HOLD
$(STAMPS)/cts.md5: STAGE_INPUTS = $(DBF_BUILD)/spares.odb flow/cts.tcl flow/clock_tree.tcl $(SETTINGS) $(CONSTRAINTS)
$(STAMPS)/cts.md5: | $(DBF_BUILD)/spares.odb
$(DBF_BUILD)/cts.odb: $(STAMPS)/cts.md5
	$(call run_stage,cts)

# ROUTING AND FILL
$(STAMPS)/route.md5: STAGE_INPUTS = $(DBF_BUILD)/cts.odb flow/route.tcl $(SETTINGS) $(CONSTRAINTS)
$(STAMPS)/route.md5: | $(DBF_BUILD)/cts.odb
$(DBF_BUILD)/route.odb: $(STAMPS)/route.md5
	$(call run_stage,route)

# BASE LAYERS DIGEST
# Instances with master, place and orientation, and the GDS layers below M1
# and on M8 to M9, of a final layout. A metal revision is built only on a
# base whose digest equals the released one.
BASE_DIGEST = handoff/dbf_base_layers.txt

%/final/base_layers.txt: %/final/dbf.gds flow/base_digest.py
	klayout -zz -r flow/base_digest.py -rd def=$*/final/dbf.def -rd gds=$< -rd out=$@ > $*/logs/base_digest.log 2>&1 \
	  || { tail -20 $*/logs/base_digest.log; false; }

base-digest: $(DBF_BUILD)/final/base_layers.txt
	@cat $<

.PHONY: base-digest

ifeq ($(filter dbf_eco%,$(DBF_CONFIG)),)

# HOLD AND ELECTRICAL ECO ON EXTRACTED WIRES
$(STAMPS)/eco.md5: STAGE_INPUTS = $(DBF_BUILD)/route.odb flow/eco.tcl flow/clock_leaves.tcl flow/scan_chains.tcl flow/timing.tcl \
  $(SETTINGS) $(CONSTRAINTS)
$(STAMPS)/eco.md5: | $(DBF_BUILD)/route.odb
$(DBF_BUILD)/eco.odb: $(STAMPS)/eco.md5
	$(call run_stage,clock_leaves)
	$(call run_stage,eco)
	$(MAKE) --no-print-directory timing TIMING_STAGE=eco

else

# REVISION ON A FINAL DATABASE
# The revision starts from the final database of the layout below it,
# built beforehand in its own folder. eco1 is made on the product's base and
# eco2 on eco1, whose used spares and register names it reads from eco1's
# mapping report; both change only wires and vias on M1 to M7. eco2_r2 is
# the same change on the derivative, which has no spares, so it first
# places cells of the spare mix beside the registers that it changes
# (flow/eco_cells.tcl). The patched netlist's new cones are mapped onto
# spares by flow/eco_patch.py, and flow/metal_eco.tcl wires, stitches and
# routes them.
ECO_BASE_dbf_eco1 = dbf
ECO_BASE_dbf_eco2 = dbf_eco1
ECO_BASE_dbf_eco2_r2 = dbf_r2
BASE_BUILD = build/$(ECO_BASE_$(DBF_CONFIG))
BASE_REPORT = $(if $(filter dbf_eco%,$(ECO_BASE_$(DBF_CONFIG))),$(BASE_BUILD)/reports/eco_patch.txt)
BASE_CHECK = $(if $(filter dbf dbf_eco%,$(ECO_BASE_$(DBF_CONFIG))),$(DBF_BUILD)/base.checked)
ECO_OPTIONS_dbf_eco2 = --shared-nets --fanout-buffers
ECO_OPTIONS_dbf_eco2_r2 = --shared-nets --fanout-buffers
ECO_CELL_ANCHORS_dbf_eco2_r2 = u_bist.* u_csr.*
ECO_CELL_ANCHORS = $(ECO_CELL_ANCHORS_$(DBF_CONFIG))
ECO_STAGE_ENV_dbf_eco2_r2 = DBF_ECO_SCAN_SAME_NET=1
ECO_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,$(firstword $(sort \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))))) \
  $(foreach macro,fakeram7_256x256 fakeram_256x128 fakeram7_64x256,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

$(DBF_BUILD)/base.checked: build/dbf/final/base_layers.txt $(BASE_DIGEST)
	@mkdir -p $(@D)
	@cmp -s $^ || { echo "the base in build/dbf is not the released base: its digest differs from $(BASE_DIGEST)"; \
	  diff $^; false; }
	cp $< $@

# CELLS FOR A REVISION OF A LAYOUT WITHOUT SPARES
ifneq ($(ECO_CELL_ANCHORS),)
MAPPED_BUILD = $(DBF_BUILD)/cells
$(STAMPS)/cells.md5: STAGE_INPUTS = $(BASE_BUILD)/eco.odb $(BASE_BUILD)/reports/scan_chains_eco.txt flow/eco_cells.tcl \
  $(SETTINGS) $(CONSTRAINTS)
$(STAMPS)/cells.md5: STAGE_WORDS = anchors $(ECO_CELL_ANCHORS)
$(MAPPED_BUILD)/eco.odb: $(STAMPS)/cells.md5
	@mkdir -p $(LOGS) $(DBF_BUILD)/reports
	DBF_BASE_BUILD=$(BASE_BUILD) DBF_ECO_CELL_ANCHORS='$(ECO_CELL_ANCHORS)' $(call run_stage,eco_cells)
$(MAPPED_BUILD)/eco.v $(MAPPED_BUILD)/eco.def $(MAPPED_BUILD)/reports/scan_chains_eco.txt: $(MAPPED_BUILD)/eco.odb ;
else
MAPPED_BUILD = $(BASE_BUILD)
endif

$(STAMPS)/eco.md5: STAGE_INPUTS = $(BASE_CHECK) $(MAPPED_BUILD)/eco.odb $(MAPPED_BUILD)/eco.v \
  $(MAPPED_BUILD)/reports/scan_chains_eco.txt $(BASE_REPORT) $(DBF_BUILD)/synth/dbf.v flow/eco_patch.py flow/metal_eco.tcl \
  flow/scan_chains.tcl flow/timing.tcl $(SETTINGS) $(CONSTRAINTS)
$(STAMPS)/eco.md5: | $(BASE_CHECK) $(DBF_BUILD)/synth/dbf.v $(if $(ECO_CELL_ANCHORS),$(MAPPED_BUILD)/eco.odb)
$(DBF_BUILD)/eco.odb: $(STAMPS)/eco.md5
	@mkdir -p $(LOGS) $(DBF_BUILD)/reports
	python3 flow/eco_patch.py --liberty $(ECO_LIBS) --base $(MAPPED_BUILD)/eco.v --base-def $(MAPPED_BUILD)/eco.def \
	  $(if $(BASE_REPORT),--base-report $(BASE_REPORT)) $(ECO_OPTIONS_$(DBF_CONFIG)) \
	  --patched $(DBF_BUILD)/synth/dbf.v --plan $(DBF_BUILD)/eco_plan.txt --report $(DBF_BUILD)/reports/eco_patch.txt \
	  > $(LOGS)/eco_patch.log 2>&1 || { tail -30 $(LOGS)/eco_patch.log; false; }
	DBF_BASE_BUILD=$(MAPPED_BUILD) DBF_ECO_PLAN=$(DBF_BUILD)/eco_plan.txt $(ECO_STAGE_ENV_$(DBF_CONFIG)) \
	  $(call run_stage,metal_eco)
	$(MAKE) --no-print-directory timing TIMING_STAGE=eco

endif

# TIMING BY MODE AND CORNER
# Each mode and corner is timed in a session of its own on the stage's
# extracted wires, as sign-off times them. With both corners in one
# session the port budgets take another reference register, which read
# setup 17 ps worse.
TIMING_STAGE ?= eco
TIMING_VIEWS = $(foreach mode,func bist shift,$(foreach corner,SS TT FF,$(mode)_$(corner)))

timing: FLOW_THREADS = 1
timing:
	@printf '%s\n' $(TIMING_VIEWS) | xargs -P 4 -I{} sh -c 'view={}; \
	  DBF_TIMING_STAGE=$(TIMING_STAGE) DBF_TIMING_MODE=$${view%_*} DBF_TIMING_CORNER=$${view#*_} \
	  $(RUN_LAYOUT) flow/timing.tcl > $(LOGS)/$(TIMING_STAGE)_$$view.log 2>&1'
	@for view in $(TIMING_VIEWS); do \
	  awk -v view=$$view '/^worst slack max/ {setup = $$4} /^tns max/ {tns = $$3} /^worst slack min/ {hold = $$4} \
	    /^tns min/ {hold_tns = $$3} END {printf "%-10s setup %9s tns %10s hold %9s tns %10s\n", view, setup, tns, hold, hold_tns}' \
	    $(LOGS)/$(TIMING_STAGE)_$$view.log; \
	done | tee $(DBF_BUILD)/reports/$(TIMING_STAGE)_timing.txt

# GDS
$(DBF_BUILD)/final/dbf.gds: $(DBF_BUILD)/eco.odb flow/gds.py
	@mkdir -p $(@D)
	cp $(DBF_BUILD)/eco.def $(DBF_BUILD)/final/dbf.def
	klayout -zz -r flow/gds.py -rd def=$(DBF_BUILD)/final/dbf.def -rd gds=$@ \
	  -rd platform=$(FLOW_HOME)/platforms/asap7 > $(LOGS)/gds.log 2>&1

# BUMPS
# The feed points follow the die and the M9 straps, so sign-off's copy, the
# bumps file that the configuration includes, is written again by
# `make bumps` whenever the outline changes.
$(STAMPS)/bumps.md5: STAGE_INPUTS = $(DBF_BUILD)/floorplan.odb flow/bumps.tcl $(SETTINGS)
$(STAMPS)/bumps.md5: | $(DBF_BUILD)/floorplan.odb
$(DBF_BUILD)/ir/bumps.toml: $(STAMPS)/bumps.md5
	@mkdir -p $(@D)
	$(RUN_LAYOUT) flow/bumps.tcl > $(LOGS)/bumps.log 2>&1

bumps: $(DBF_BUILD)/ir/bumps.toml
	@test -n "$(BUMPS_FILE)" || { echo "$(CONFIG) includes no signoff/bumps*.toml"; false; }
	cp $< $(BUMPS_FILE)

# IR DROP ON THE FLOORPLAN
$(STAMPS)/ir-floorplan.md5: STAGE_INPUTS = $(DBF_BUILD)/floorplan.odb $(DBF_BUILD)/ir/bumps.toml flow/ir.tcl $(SETTINGS) $(CONSTRAINTS)
$(STAMPS)/ir-floorplan.md5: | $(DBF_BUILD)/ir/bumps.toml
$(DBF_BUILD)/ir/floorplan.rpt: $(STAMPS)/ir-floorplan.md5
	@mkdir -p $(@D)
	$(RUN_LAYOUT) flow/ir.tcl > $(LOGS)/ir-floorplan.log 2>&1

# CHANNELS ON THE PLACED LAYOUT
# Width, pin edges, cell density and global-route overflow of every macro
# channel and its mouth.
channels: $(DBF_BUILD)/place.odb
	$(RUN_LAYOUT) flow/channels.tcl > $(LOGS)/channels.log 2>&1 || { tail -40 $(LOGS)/channels.log; false; }
	@cat $(DBF_BUILD)/reports/channels.txt

# FLOORPLAN AND SCAN CHECK
check-floorplan:
	$(if $(ECO_CELL_ANCHORS),DBF_ECO_CELL_ANCHORS='$(ECO_CELL_ANCHORS)') $(RUN_LAYOUT) scripts/check_floorplan.tcl > $(LOGS)/check-floorplan.log 2>&1 || (tail -20 $(LOGS)/check-floorplan.log; false)
	@tail -3 $(LOGS)/check-floorplan.log

synth: $(DBF_BUILD)/synth/dbf.v
floorplan: $(DBF_BUILD)/floorplan.odb
scan: $(DBF_BUILD)/scan.odb
place: $(DBF_BUILD)/place.odb
spares: $(DBF_BUILD)/spares.odb
cts: $(DBF_BUILD)/cts.odb
route: $(DBF_BUILD)/route.odb
eco: $(DBF_BUILD)/eco.odb
gds: $(DBF_BUILD)/final/dbf.gds
ir-floorplan: $(DBF_BUILD)/ir/floorplan.rpt

.PHONY: FORCE synth floorplan scan place spares cts route eco gds ir-floorplan check-floorplan timing bumps channels

# HAND-OFF VIEWS
# The views are written from the ECO database and its extraction. The
# kit has one set of extraction rules, so the SPEF of every corner is the
# same file. Each corner's timing model is written in a session of its own.
VIEWS = $(DBF_BUILD)/views
VIEW_CORNERS = SS TT FF
VIEW_MODES = func shift bist
VIEW_FILES = $(VIEWS)/dbf.gds $(VIEWS)/dbf.lef $(VIEWS)/dbf.v $(VIEWS)/dbf_physical.v \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/dbf_$(corner).lib $(VIEWS)/dbf_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS)/dbf_$(mode).sdc)
HANDOFF_FILES = dbf.lef $(foreach corner,$(VIEW_CORNERS),dbf_$(corner).lib)

$(VIEWS)/dbf.gds: $(DBF_BUILD)/final/dbf.gds
	@mkdir -p $(@D)
	ln -f $< $@

$(VIEWS)/dbf_%.spef: $(DBF_BUILD)/eco.odb
	@mkdir -p $(@D)
	ln -f $(DBF_BUILD)/eco.spef $@

$(VIEWS)/dbf.lef: $(DBF_BUILD)/eco.odb flow/views.tcl flow/settings.tcl
	@mkdir -p $(@D) $(LOGS)
	$(RUN_LAYOUT) flow/views.tcl > $(LOGS)/views.log 2>&1

$(VIEWS)/dbf.v $(VIEWS)/dbf_physical.v: $(VIEWS)/dbf.lef ;

$(VIEWS)/dbf_%.sdc: $(DBF_BUILD)/eco.odb flow/views_sdc.tcl flow/settings.tcl $(CONSTRAINTS)
	@mkdir -p $(@D) $(LOGS)
	DBF_VIEW_MODE=$* $(RUN_LAYOUT) flow/views_sdc.tcl > $(LOGS)/views_sdc_$*.log 2>&1

$(VIEWS)/dbf_%.lib: $(VIEWS)/dbf_func.sdc flow/views_model.tcl
	DBF_VIEW_CORNER=$* $(RUN_LAYOUT) flow/views_model.tcl > $(LOGS)/views_model_$*.log 2>&1

views: $(VIEW_FILES)

# The committed hand-off takes the LEF and the timing models of a fresh
# build, and sign-off's rebuilt check compares them with the next one.
# The product's views stand in handoff/, and a derivative's in a folder
# of its own name, so that the rebuilt check's patterns never overlap.
HANDOFF_DIR := $(if $(filter dbf,$(DBF_CONFIG)),handoff,handoff/$(DBF_CONFIG))

handoff: views
	@mkdir -p $(HANDOFF_DIR)
	cp $(addprefix $(VIEWS)/,$(HANDOFF_FILES)) $(HANDOFF_DIR)/

.PHONY: views handoff
