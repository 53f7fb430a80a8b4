include tools/checks.mk

# VIEWS
# The final layout's views are read, or else those of the last stage that
# exists. A check notes when its views are not the final ones.
CHECKS_BUILD ?= $(DBF_BUILD)/checks
FINAL_STEM ?= $(DBF_BUILD)/eco
CHECK_STEM ?= $(basename $(firstword $(wildcard $(FINAL_STEM).odb $(DBF_BUILD)/route.odb $(DBF_BUILD)/cts.odb \
  $(DBF_BUILD)/place.odb)))
CHECK_NETLIST ?= $(CHECK_STEM).v
CHECK_DB ?= $(CHECK_STEM).odb
CHECK_SPEF ?= $(wildcard $(CHECK_STEM).spef)
CLOCK_STEM ?= $(basename $(firstword $(wildcard $(FINAL_STEM).odb $(DBF_BUILD)/route.odb $(DBF_BUILD)/cts.odb)))
CLOCK_DB ?= $(CLOCK_STEM).odb
CLOCK_SPEF ?= $(wildcard $(CLOCK_STEM).spef)
CLOCK_CONSTRAINTS ?= constraints

stage_note = $(if $(filter $(FINAL_STEM),$(basename $(1))),,echo "note: $(1) is not the final layout's";)

OWN_CHECKS = check-scan check-bist check-xprop check-slvt check-gating check-power check-sram-select check-clocks check-model
$(OWN_CHECKS): FLOW_THREADS = $(CHECK_THREADS)
$(CHECKS_BUILD)/%: FLOW_THREADS = $(CHECK_THREADS)

# A command's output goes to its log, and the log's tail is shown when the
# command fails or runs out of time.
logged = $(1) > $(2) 2>&1 || { tail -n 25 $(2); echo "failed, log in $(2)"; exit 1; }

# SOURCES
# The RTL and the testbench come from the configuration's design
# description, and the defines are those that synthesis reads. R is the
# define's, else the RTL's own default of 4.
CHECK_DESIGN ?= $(DESIGN)
CHECK_DEFINES ?= $(DBF_DEFINES)
design_field = $(shell python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print(" ".join($(1)))' \
  $(CHECK_DESIGN) 2>/dev/null)
CHECK_RTL = $(call design_field,design["files"])
CHECK_BENCH = $(call design_field,design["bench"]["files"])
CHECK_ROWS = $(or $(patsubst DBF_ROWS=%,%,$(filter DBF_ROWS=%,$(CHECK_DEFINES))),4)

# A description that cannot be read fails the check, rather than leaving it
# to a list of files that may miss the configuration's defines.
design_read = $(if $(and $(CHECK_RTL),$(CHECK_BENCH)),true, \
  echo "no RTL or testbench read from the design description '$(CHECK_DESIGN)'"; exit 1)
MACRO_MODELS = models/fakeram7_256x256.sv models/fakeram_256x128.sv models/fakeram7_64x256.sv
CELL_MODELS = $(CHECKS_BUILD)/cells/cells.f

$(CELL_MODELS): scripts/checks/cell_models.tcl
	tclsh scripts/checks/cell_models.tcl $(@D)

# SCAN SHIFT THROUGH EVERY CHAIN
# The traced chains are compared with the description of the checked
# stage, the ECO's where it may have moved a chain's ends and else the
# place stage's, and the shift follows every bit through every flop.
SCAN_DIR = $(CHECKS_BUILD)/scan
SCAN_DESCRIPTION ?= $(dir $(CHECK_STEM))reports/scan_chains$(if $(filter $(FINAL_STEM),$(CHECK_STEM)),_eco).txt
check-scan: $(CELL_MODELS)
	@mkdir -p $(SCAN_DIR)
	@$(call stage_note,$(CHECK_NETLIST))
	@$(call logged,CHECK_NETLIST=$(CHECK_NETLIST) SCAN_DESCRIPTION=$(SCAN_DESCRIPTION) CHECK_DIR=$(SCAN_DIR) \
	  timeout 600 env $(RUN_LAYOUT) scripts/checks/scan_chains.tcl,$(SCAN_DIR)/trace.log)
	@cat $(SCAN_DIR)/chains.txt
	@printf '%s\n' $$(cat $(CELL_MODELS)) $(MACRO_MODELS) $(CHECK_NETLIST) $(SCAN_DIR)/dbf_scan_chains_pkg.sv \
	  +incdir+$(SCAN_DIR) scripts/checks/dbf_scan_harness.sv $(SCAN_OPTIONS) > $(SCAN_DIR)/shift.f
	@$(call logged,timeout 900 env $(call check_simulation,$(SCAN_DIR)/shift.f,dbf_scan_harness),$(SCAN_DIR)/shift.log)
	@grep -x 'SCAN PASS' $(SCAN_DIR)/shift.log

# MEMORY BIST THROUGH THE REGISTER PORT
# BIST_MODELS can name a faulty copy of a macro model.
BIST_DIR = $(CHECKS_BUILD)/bist
BIST_MODELS ?= $(MACRO_MODELS)
check-bist: $(CELL_MODELS)
	@mkdir -p $(BIST_DIR)
	@$(call stage_note,$(CHECK_NETLIST))
	@$(call logged,CHECK_NETLIST=$(CHECK_NETLIST) CHECK_DIR=$(BIST_DIR) timeout 600 env $(RUN_LAYOUT) \
	  scripts/checks/bist_macros.tcl,$(BIST_DIR)/macros.log)
	@printf '%s\n' $$(cat $(CELL_MODELS)) $(BIST_MODELS) $(CHECK_NETLIST) +incdir+$(BIST_DIR) \
	  scripts/checks/dbf_bist_harness.sv > $(BIST_DIR)/bist.f
	@$(call logged,timeout 900 env $(call check_simulation,$(BIST_DIR)/bist.f,dbf_bist_harness),$(BIST_DIR)/bist.log)
	@grep -E '^(BIST_STATUS|macro )' $(BIST_DIR)/bist.log
	@grep -x 'BIST PASS' $(BIST_DIR)/bist.log

# UNKNOWN CONTROL OUTPUTS AFTER RESET
XPROP_DIR = $(CHECKS_BUILD)/xprop
check-xprop: $(CELL_MODELS)
	@mkdir -p $(XPROP_DIR)
	@$(call stage_note,$(CHECK_NETLIST))
	@printf '%s\n' $$(cat $(CELL_MODELS)) $(MACRO_MODELS) $(CHECK_NETLIST) scripts/checks/dbf_xprop_harness.sv \
	  > $(XPROP_DIR)/netlist.f
	@$(design_read)
	@printf '%s\n' $(addprefix +define+,$(CHECK_DEFINES)) $(CHECK_RTL) models/ICGx2_ASAP7_75t_R.sv $(MACRO_MODELS) \
	  scripts/checks/dbf_xprop_harness.sv > $(XPROP_DIR)/rtl.f
	@for view in netlist rtl; do \
	  $(call logged,timeout 600 env $(call check_simulation,$(XPROP_DIR)/$$view.f,dbf_xprop_harness), \
	    $(XPROP_DIR)/$$view.log); \
	  grep -q -x 'XPROP PASS' $(XPROP_DIR)/$$view.log || exit 1; \
	  echo "$$view: $$(tail -n 2 $(XPROP_DIR)/$$view.log | tr '\n' ' ')"; \
	done

# SLVT SHARE
check-slvt:
	@mkdir -p $(CHECKS_BUILD)
	@$(call stage_note,$(CHECK_NETLIST))
	@$(call logged,CHECK_NETLIST=$(CHECK_NETLIST) CHECK_REPORT=$(CHECKS_BUILD)/slvt.txt timeout 600 env $(RUN_LAYOUT) \
	  scripts/checks/slvt.tcl,$(CHECKS_BUILD)/slvt.log)
	@grep -v '^read ' $(CHECKS_BUILD)/slvt.log | tail -n 3

# CLOCK GATING
check-gating:
	@mkdir -p $(CHECKS_BUILD)
	@$(call stage_note,$(CHECK_NETLIST))
	@$(call logged,CHECK_NETLIST=$(CHECK_NETLIST) CHECK_REPORT=$(CHECKS_BUILD)/gating.txt timeout 600 env $(RUN_LAYOUT) \
	  scripts/checks/gating.tcl,$(CHECKS_BUILD)/gating.log)
	@sed -n "1,/^flops /p" $(CHECKS_BUILD)/gating.txt
	@tail -n 1 $(CHECKS_BUILD)/gating.log

# POWER RUNS
# Each run is simulated twice on the netlist. The first run is the whole
# testbench run, which must pass, and counts the SRAM selects. The second
# stops at the end of the run's power window and dumps the activity inside
# it, without the SRAM monitors, which slow a dump eightfold. Quarter rate
# takes one CTU every four times the workload's ctu_cycles.
POWER_DIR = $(CHECKS_BUILD)/power
POWER_SOURCES = $(filter %_pkg.sv,$(CHECK_RTL)) $(filter-out $(CHECK_RTL),$(CHECK_BENCH)) $(MACRO_MODELS) \
  $(CHECK_NETLIST) scripts/checks/dbf_sram_monitor.sv $(POWER_DIR)/dbf_sram_monitors.sv \
  scripts/checks/dbf_power_harness.sv

$(POWER_DIR)/dbf_sram_monitors.sv: $(CHECK_NETLIST) scripts/checks/sram_monitors.tcl scripts/checks/trace.tcl
	@mkdir -p $(@D)
	@$(call logged,CHECK_NETLIST=$(CHECK_NETLIST) CHECK_DIR=$(@D) timeout 600 env $(RUN_LAYOUT) \
	  scripts/checks/sram_monitors.tcl,$(@D)/monitors.log)

$(POWER_DIR)/sources.f: $(CELL_MODELS) $(POWER_SOURCES) $(CHECK_DESIGN)
	@$(design_read)
	@printf '%s\n' $(addprefix +define+,$(CHECK_DEFINES)) $$(cat $(CELL_MODELS)) $(POWER_SOURCES) > $@

$(POWER_DIR)/workload.f $(POWER_DIR)/idle.f: $(POWER_DIR)/sources.f
	@{ cat $<; echo +test=$(basename $(@F)); } > $@

$(POWER_DIR)/quarter.f: $(POWER_DIR)/sources.f $(POWER_DIR)/workload.log
	@interval=$$(tclsh scripts/checks/figure.tcl $(POWER_DIR)/workload.log ctu_cycles) && \
	  { cat $<; echo +test=quarter; echo +ctu_interval=$$((4 * interval)); } > $@

$(POWER_DIR)/%.log: $(POWER_DIR)/%.f
	@echo "simulating the $* run"
	@$(call logged,timeout 1200 env $(call check_simulation,$<,dbf_power_harness dbf_sram_monitors),$@.partial)
	@mv $@.partial $@

$(POWER_DIR)/%.vcd: $(POWER_DIR)/%.log
	@from=$$(tclsh scripts/checks/figure.tcl $< window_from_ns) && \
	  to=$$(tclsh scripts/checks/figure.tcl $< window_to_ns) && \
	  { cat $(POWER_DIR)/$*.f; echo +dump_file=$@.partial; echo +dump_from_ns=$$from; echo +dump_to_ns=$$to; } \
	  > $(POWER_DIR)/$*.dump.f
	@echo "dumping the activity of the $* run"
	@$(call logged,timeout 1800 env $(call check_simulation,$(POWER_DIR)/$*.dump.f,dbf_power_harness), \
	  $(POWER_DIR)/$*.dump.log)
	@grep '^DUMP CUT' $(POWER_DIR)/$*.dump.log && exit 1; grep -q '^DUMP ' $(POWER_DIR)/$*.dump.log
	@mv $@.partial $@

.PRECIOUS: $(POWER_DIR)/%.log $(POWER_DIR)/%.vcd

# R AND RATE OF THE POWER RUNS
# Full load is the workload run at the configuration's own R, and the
# quarter run must have taken the interval that it was given.
power_runs_read = rows=$$(tclsh scripts/checks/figure.tcl $(POWER_DIR)/workload.log rows_per_cycle) && \
  cycles=$$(tclsh scripts/checks/figure.tcl $(POWER_DIR)/workload.log ctu_cycles) && \
  interval=$$(tclsh scripts/checks/figure.tcl $(POWER_DIR)/quarter.log quarter_interval) || exit 1; \
  echo "power runs at R = $$rows, workload ctu_cycles $$cycles, quarter rate one CTU every $$interval cycles"; \
  if [ "$$rows" != "$(CHECK_ROWS)" ]; then \
    echo "the workload run is at R = $$rows, the configuration $(DBF_CONFIG) at R = $(CHECK_ROWS)"; exit 1; fi; \
  if [ "$$interval" != "$$((4 * cycles))" ]; then \
    echo "the quarter run took one CTU every $$interval cycles, not four times $$cycles"; exit 1; fi

# STANDARD-CELL POWER AT IDLE AND QUARTER RATE
# The same run writes the hand-off figures (cells, clock tree and macros
# at the typical and slow corners) to power_figures.txt.
check-power: $(POWER_DIR)/workload.vcd $(POWER_DIR)/quarter.vcd $(POWER_DIR)/idle.vcd
	@$(call stage_note,$(CHECK_DB))
	@$(power_runs_read)
	@rm -f $(CHECKS_BUILD)/power.txt $(CHECKS_BUILD)/power_figures.txt
	@$(call logged,CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF) CHECK_DIR=$(POWER_DIR) \
	  CHECK_VCD_OPTIONS="$(CHECK_VCD_OPTIONS)" CHECK_REPORT=$(CHECKS_BUILD)/power.txt \
	  CHECK_FIGURES=$(CHECKS_BUILD)/power_figures.txt \
	  timeout 1800 env $(RUN_LAYOUT) scripts/checks/power.tcl,$(CHECKS_BUILD)/power.log)
	@grep '^note:' $(CHECKS_BUILD)/power.log || true
	@cat $(CHECKS_BUILD)/power_figures.txt
	@cat $(CHECKS_BUILD)/power.txt
	@tail -n 1 $(CHECKS_BUILD)/power.log

# POWER BY UNIT
# The same activity split by unit, clock, register gating and clock tree,
# for reading where the power goes. Nothing is judged.
power-by-unit: FLOW_THREADS = $(CHECK_THREADS)
power-by-unit: $(POWER_DIR)/workload.vcd $(POWER_DIR)/quarter.vcd $(POWER_DIR)/idle.vcd
	@$(call stage_note,$(CHECK_DB))
	@$(call logged,CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF) CHECK_DIR=$(POWER_DIR) \
	  CHECK_VCD_OPTIONS="$(CHECK_VCD_OPTIONS)" CHECK_REPORT=$(CHECKS_BUILD)/power_by_unit.txt \
	  timeout 1800 env $(RUN_LAYOUT) scripts/power_by_unit.tcl,$(CHECKS_BUILD)/power_by_unit.log)
	@cat $(CHECKS_BUILD)/power_by_unit.txt

.PHONY: power-by-unit

# SRAM SELECTS IN THE POWER RUNS
check-sram-select: $(POWER_DIR)/workload.log $(POWER_DIR)/quarter.log $(POWER_DIR)/idle.log
	@$(call stage_note,$(CHECK_NETLIST))
	@$(power_runs_read)
	@tclsh scripts/checks/sram_select.tcl $(POWER_DIR) $(CHECKS_BUILD)/sram_select.txt

# CLOCK TREE
# Latency and skew are read in the function mode at every corner, and the
# macro clocks (lead, structure, timed pins and slack) at SS and FF. The
# other modes are read only for a clock-path slew limit.
CLOCK_DIR = $(CHECKS_BUILD)/clocks
check-clocks:
	@mkdir -p $(CLOCK_DIR)
	@test -n "$(CLOCK_STEM)" || { echo "no database with a clock tree under $(DBF_BUILD)"; exit 1; }
	@$(call stage_note,$(CLOCK_DB))
	@status=0; \
	for mode in func shift bist; do \
	  for corner in SS FF TT; do \
	    log=$(CLOCK_DIR)/$$mode.$$corner.log; \
	    CHECK_DB=$(CLOCK_DB) CHECK_SPEF=$(CLOCK_SPEF) CHECK_MODE=$$mode CHECK_CONSTRAINTS=$(CLOCK_CONSTRAINTS)/$$mode.sdc \
	      CHECK_CORNER=$$corner CHECK_REPORT=$(CLOCK_DIR)/$$mode.$$corner.txt \
	      timeout 900 env $(RUN_LAYOUT) scripts/checks/clocks.tcl > $$log 2>&1 || { tail -n 30 $$log; status=1; }; \
	  done; \
	done; \
	cat $(CLOCK_DIR)/func.SS.txt $(CLOCK_DIR)/func.FF.txt; \
	exit $$status

# TIMING MODEL AGAINST THE ROUTED BLOCK
# The block is timed on its database with its extraction, the model as the
# one cell of a wrapper, both from the written func constraints. The block
# side also writes the wrapper and the figures that the model side reads.
MODEL_DIR = $(CHECKS_BUILD)/model
MODEL_VIEWS ?= $(DBF_BUILD)/views
MODEL_CONSTRAINTS ?= $(DBF_BUILD)/views/dbf_func.sdc
check-model:
	@rm -rf $(MODEL_DIR) && mkdir -p $(MODEL_DIR)
	@$(call stage_note,$(CHECK_DB))
	@status=0; \
	for corner in SS FF; do \
	  for side in block model; do \
	    log=$(MODEL_DIR)/$$side.$$corner.log; \
	    CHECK_SIDE=$$side CHECK_CORNER=$$corner CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF) \
	      CHECK_MODEL=$(MODEL_VIEWS)/dbf_$$corner.lib CHECK_CONSTRAINTS=$(MODEL_CONSTRAINTS) \
	      CHECK_TABLE=$(MODEL_DIR)/block.$$corner.txt CHECK_WRAPPER=$(MODEL_DIR)/wrapper.v \
	      CHECK_REPORT=$(MODEL_DIR)/model.$$corner.txt \
	      timeout 900 env $(RUN_LAYOUT) scripts/checks/model.tcl > $$log 2>&1 || \
	      { grep -q '^MODEL FAIL' $$log || tail -n 20 $$log; status=1; break; }; \
	  done; \
	  grep -h '^model \|^MODEL' $(MODEL_DIR)/model.$$corner.log 2>/dev/null; \
	done; \
	exit $$status

checks: $(OWN_CHECKS)

.PHONY: $(OWN_CHECKS) checks
