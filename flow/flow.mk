# LAYOUT FLOW
# A stage runs again only when the content of one of its inputs changes.
# Each depends on a stamp of md5 sums that is rewritten only when the sums
# differ, and the stage before it is only an order-only prerequisite of
# that stamp.
DBF_BUILD ?= build/dbf
STAMPS = $(DBF_BUILD)/stamps
LOGS = $(DBF_BUILD)/logs

RTL_SOURCES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || \
  echo rtl/dbf_pkg.sv $(filter-out rtl/dbf_pkg.sv,$(wildcard rtl/*.sv)))
CONSTRAINTS = constraints/common.tcl constraints/func.sdc constraints/shift.sdc constraints/bist.sdc
SETTINGS = flow/settings.tcl $(wildcard tools/hooks/*.tcl)

update_stamp = mkdir -p $(@D); md5sum $(1) > $@.new; \
  if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/%.md5: FORCE
	@$(call update_stamp,$(STAGE_INPUTS))

# SYNTHESIS
$(STAMPS)/synth.md5: STAGE_INPUTS = $(RTL_SOURCES) tools/synth.tcl $(CONSTRAINTS)
$(DBF_BUILD)/synth/dbf.v: $(STAMPS)/synth.md5
	@mkdir -p $(@D) $(LOGS)
	$(RUN_SYNTHESIS) $@ constraints/func.sdc $(DBF_BUILD)/synth $(FLOW_THREADS) $(RTL_SOURCES) > $(LOGS)/synth.log 2>&1

# FLOORPLAN, MACROS, PINS, TAPS AND POWER GRID
$(STAMPS)/floorplan.md5: STAGE_INPUTS = $(DBF_BUILD)/synth/dbf.v flow/floorplan.tcl flow/pdn.tcl $(SETTINGS) $(CONSTRAINTS)
$(STAMPS)/floorplan.md5: | $(DBF_BUILD)/synth/dbf.v
$(DBF_BUILD)/floorplan.odb: $(STAMPS)/floorplan.md5
	@mkdir -p $(LOGS)
	$(RUN_LAYOUT) flow/floorplan.tcl > $(LOGS)/floorplan.log 2>&1

# SCAN FLOPS
$(STAMPS)/scan.md5: STAGE_INPUTS = $(DBF_BUILD)/floorplan.odb flow/scan.tcl $(SETTINGS) $(CONSTRAINTS)
$(STAMPS)/scan.md5: | $(DBF_BUILD)/floorplan.odb
$(DBF_BUILD)/scan.odb: $(STAMPS)/scan.md5
	$(RUN_LAYOUT) flow/scan.tcl > $(LOGS)/scan.log 2>&1

# PLACEMENT AND SCAN CHAINS
$(STAMPS)/place.md5: STAGE_INPUTS = $(DBF_BUILD)/scan.odb flow/place.tcl flow/stitch.tcl $(SETTINGS) $(CONSTRAINTS)
$(STAMPS)/place.md5: | $(DBF_BUILD)/scan.odb
$(DBF_BUILD)/place.odb: $(STAMPS)/place.md5
	@mkdir -p $(DBF_BUILD)/reports
	$(RUN_LAYOUT) flow/place.tcl > $(LOGS)/place.log 2>&1

$(DBF_BUILD)/place.def $(DBF_BUILD)/placed.def: $(DBF_BUILD)/place.odb ;

# CLOCK TREE, HOLD
$(STAMPS)/cts.md5: STAGE_INPUTS = $(DBF_BUILD)/place.odb flow/cts.tcl $(SETTINGS) $(CONSTRAINTS)
$(STAMPS)/cts.md5: | $(DBF_BUILD)/place.odb
$(DBF_BUILD)/cts.odb: $(STAMPS)/cts.md5
	$(RUN_LAYOUT) flow/cts.tcl > $(LOGS)/cts.log 2>&1

# ROUTING AND FILL
$(STAMPS)/route.md5: STAGE_INPUTS = $(DBF_BUILD)/cts.odb flow/route.tcl $(SETTINGS) $(CONSTRAINTS)
$(STAMPS)/route.md5: | $(DBF_BUILD)/cts.odb
$(DBF_BUILD)/route.odb: $(STAMPS)/route.md5
	$(RUN_LAYOUT) flow/route.tcl > $(LOGS)/route.log 2>&1

# HOLD ECO ON EXTRACTED WIRES
$(STAMPS)/eco.md5: STAGE_INPUTS = $(DBF_BUILD)/route.odb flow/eco.tcl $(SETTINGS) $(CONSTRAINTS)
$(STAMPS)/eco.md5: | $(DBF_BUILD)/route.odb
$(DBF_BUILD)/eco.odb: $(STAMPS)/eco.md5
	$(RUN_LAYOUT) flow/eco.tcl > $(LOGS)/eco.log 2>&1

# GDS
$(DBF_BUILD)/final/dbf.gds: $(DBF_BUILD)/eco.odb flow/gds.py
	@mkdir -p $(@D)
	cp $(DBF_BUILD)/eco.def $(DBF_BUILD)/final/dbf.def
	klayout -zz -r flow/gds.py -rd def=$(DBF_BUILD)/final/dbf.def -rd gds=$@ \
	  -rd platform=$(FLOW_HOME)/platforms/asap7 > $(LOGS)/gds.log 2>&1

# IR DROP ON THE FLOORPLAN
$(STAMPS)/ir-floorplan.md5: STAGE_INPUTS = $(DBF_BUILD)/floorplan.odb flow/ir.tcl $(SETTINGS) $(CONSTRAINTS)
$(STAMPS)/ir-floorplan.md5: | $(DBF_BUILD)/floorplan.odb
$(DBF_BUILD)/ir/floorplan.rpt: $(STAMPS)/ir-floorplan.md5
	@mkdir -p $(@D)
	$(RUN_LAYOUT) flow/ir.tcl > $(LOGS)/ir-floorplan.log 2>&1

# FLOORPLAN AND SCAN CHECK
check-floorplan:
	$(RUN_LAYOUT) scripts/check_floorplan.tcl > $(LOGS)/check-floorplan.log 2>&1 || (tail -20 $(LOGS)/check-floorplan.log; false)
	@tail -3 $(LOGS)/check-floorplan.log

synth: $(DBF_BUILD)/synth/dbf.v
floorplan: $(DBF_BUILD)/floorplan.odb
scan: $(DBF_BUILD)/scan.odb
place: $(DBF_BUILD)/place.odb
cts: $(DBF_BUILD)/cts.odb
route: $(DBF_BUILD)/route.odb
eco: $(DBF_BUILD)/eco.odb
gds: $(DBF_BUILD)/final/dbf.gds
ir-floorplan: $(DBF_BUILD)/ir/floorplan.rpt

.PHONY: FORCE synth floorplan scan place cts route eco gds ir-floorplan check-floorplan
