# EQUIVALENCE OF THE LAST NETLIST TO THE RTL
DBF_BUILD ?= build/$(DBF_CONFIG)
RUN_EQUIVALENCE ?= eqcheck --config
RUN_REFERENCE = gatesyn ref

# The reference takes the defines that synthesis read. Without them a
# derivative's netlist would be compared with the product's RTL.
EQUIVALENCE_DEFINES ?= $(DBF_DEFINES)

EQUIVALENCE_DIR ?= $(DBF_BUILD)/equivalence
EQUIVALENCE_NETLIST ?= $(firstword $(wildcard $(addprefix $(DBF_BUILD)/,final.v eco.v route.v cts.v place.v)))
EQUIVALENCE_SYNTH ?= $(DBF_BUILD)/synth/dbf.v
EQUIVALENCE_HINTS ?= $(DBF_BUILD)/synth/stages
EQUIVALENCE_THREADS ?= 4
EQUIVALENCE_WALL_S ?= 480
LAYOUT_JOB = $(if $(filter dbf_eco%,$(DBF_CONFIG)),revision,layout)

# Slow-corner views as synthesis reads them, macros last
EQUIVALENCE_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIVALENCE_LIBS = \
  $(foreach vt,RVT LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA, \
    $(firstword $(sort $(wildcard $(EQUIVALENCE_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))))) \
  $(foreach macro,fakeram7_256x256 fakeram_256x128 fakeram7_64x256,$(EQUIVALENCE_LIB_DIR)/$(macro).lib)

# Job file: template, then threads and libraries
define write_job
{ cat tools/equivalence/$(1).job; \
  echo "threads: $(EQUIVALENCE_THREADS)"; \
  echo "liberty_files:"; \
  printf "  - '%s'\n" $(EQUIVALENCE_LIBS); } > $(EQUIVALENCE_DIR)/$(1).yaml
endef

# The checker refuses a path through a symbolic link and inputs in its own
# working folder, so it runs in the resolved folder with the inputs one
# level down. Only exit 0 passes: a real difference can also end as 2.
define run_job
@cd "$$(realpath $(EQUIVALENCE_DIR))" && { \
  $(RUN_EQUIVALENCE) $(1).yaml > $(1).out 2>&1; status=$$?; \
  if [ $$status -eq 0 ]; then grep -h Verdict $(1).out; else grep -v 'search is at work' $(1).out | tail -25; fi; \
  echo "equivalence: $(1) job exit $$status, reports in $$PWD"; \
  exit $$status; }
endef

equivalence:
	@test -n "$(EQUIVALENCE_NETLIST)" || { echo "equivalence: no placed or later netlist in $(DBF_BUILD)"; exit 1; }
	@test -f $(EQUIVALENCE_HINTS)/hints.lec || { echo "equivalence: synthesis left no stages in $(EQUIVALENCE_HINTS)"; exit 1; }
	@echo "equivalence: $(EQUIVALENCE_NETLIST) against $(EQUIVALENCE_SYNTH), and that against the RTL$(if \
	  $(EQUIVALENCE_DEFINES), with $(EQUIVALENCE_DEFINES))"
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/inputs

# INPUTS
	$(RUN_REFERENCE) --top dbf $(addprefix --lib ,$(EQUIVALENCE_LIBS)) $(addprefix -D ,$(EQUIVALENCE_DEFINES)) \
	  --remove-port scan_out --findings $(EQUIVALENCE_DIR)/inputs/findings.txt -o $(EQUIVALENCE_DIR)/inputs/ref.v \
	  $(RTL_SOURCES) > $(EQUIVALENCE_DIR)/reference.out 2>&1 || { tail -20 $(EQUIVALENCE_DIR)/reference.out; exit 1; }
	python3 tools/equivalence/drop_ports.py --port scan_out $(EQUIVALENCE_SYNTH) $(EQUIVALENCE_DIR)/inputs/synth.v
	python3 tools/equivalence/drop_ports.py --port scan_out $(EQUIVALENCE_NETLIST) $(EQUIVALENCE_DIR)/inputs/netlist.v
	python3 tools/equivalence/drop_spares.py $(EQUIVALENCE_DIR)/inputs/netlist.v $(EQUIVALENCE_DIR)/inputs/netlist.v \
	  $(addprefix --names ,$(wildcard $(if $(BASE_REPORT),$(BASE_BUILD)/eco_plan.txt) $(DBF_BUILD)/eco_plan.txt))

# LAYOUT AGAINST SYNTHESIS
# Spare cells whose outputs drive nothing have no partner in the
# synthesized netlist, so they are left out of the layout netlist's copy,
# and a metal revision's used spare flops take their registers' names.
	@$(call write_job,$(LAYOUT_JOB))
	$(if $(filter-out layout,$(LAYOUT_JOB)),@mv $(EQUIVALENCE_DIR)/$(LAYOUT_JOB).yaml $(EQUIVALENCE_DIR)/layout.yaml)
	$(call run_job,layout)

# RTL AGAINST SYNTHESIS
# The rtl job proves the synthesized netlist, which its hints describe, and
# the layout job carries the proof on to the layout netlist. Run on the
# layout netlist, the rtl job found no register relation (exit 2) once the
# clock tree had copied a root gate onto SRAM clocks, as at R = 2, because
# cloned_gates acts on paired registers only and mode replace frees them.
	@$(call write_job,rtl)
	@echo "hints: ['$$(realpath $(EQUIVALENCE_HINTS))']" >> $(EQUIVALENCE_DIR)/rtl.yaml
	@echo "budget_wall_s: $(EQUIVALENCE_WALL_S)" >> $(EQUIVALENCE_DIR)/rtl.yaml
	$(call run_job,rtl)

.PHONY: equivalence
