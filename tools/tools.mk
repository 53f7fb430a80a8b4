# SYNTHESIS, LAYOUT AND EQUIVALENCE COMMANDS
# The flow's make rules reach synthesis, layout and equivalence only
# through these variables.
FLOW_THREADS ?= 4

RUN_SYNTHESIS = gatesyn tools/synth.tcl
RUN_LAYOUT = DBF_BUILD=$(DBF_BUILD) DBF_CONFIG=$(DBF_CONFIG) DBF_LAYOUT_HOOKS=tools/hooks \
  laypnr -exit -no_splash -threads $(FLOW_THREADS)
RUN_EQUIVALENCE = eqcheck --config

# EQUIVALENCE
# EQ_NETLIST is proved against the RTL, with the synthesis stages as hints.
# Scan outputs leave both designs, and a layout netlist (EQ_SCAN=1) is
# compared with scan_en and test_mode held at 0. The checker refuses inputs
# behind a link or in its working folder, so it runs in the real build
# folder with its inputs one folder below.
EQ_NETLIST ?= $(DBF_BUILD)/synth/dbf.v
EQ_SCAN ?= 0
EQ_DIR = $(DBF_BUILD)/eqcheck
EQ_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,$(firstword $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))))) \
  $(foreach macro,fakeram7_256x256 fakeram_256x128 fakeram7_64x256,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
comma = ,
space = $(subst ,, )
EQ_LIB_LIST = [$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(EQ_LIBS),'$(lib)')))]
EQ_CONSTANTS = $(if $(filter 1,$(EQ_SCAN)),"constants: {scan_en: 0$(comma) test_mode: 0}")

eqcheck:
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	gatesyn ref --top dbf $(addprefix --lib ,$(EQ_LIBS)) $(addprefix -D ,$(DBF_DEFINES)) --remove-port scan_out \
	  --findings $(EQ_DIR)/in/ref.found -o $(EQ_DIR)/in/ref.v $(RTL_SOURCES) > $(EQ_DIR)/ref.log 2>&1
	python3 tools/strip_port.py scan_out < $(EQ_NETLIST) > $(EQ_DIR)/in/dbf.v
	cp -r $(DBF_BUILD)/synth/stages $(EQ_DIR)/in/stages
	printf '%s\n' \
	  "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/dbf.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'dbf'" "verilog_design2_top: 'dbf'" \
	  "liberty_files: $(EQ_LIB_LIST)" \
	  "mode: replace" "golden_x: dont_care" "coarse_cells: true" \
	  "clock: ['clk_core', 'clk_reg']" "control_rule: off" \
	  $(EQ_CONSTANTS) \
	  "hints: ['in/stages']" "threads: $(FLOW_THREADS)" "budget_wall_s: 1500" \
	  "report_json: 'report.json'" "log_file: 'eqcheck.log'" > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && $(RUN_EQUIVALENCE) job.yaml > run.out 2>&1; status=$$?; tail -1 run.out; exit $$status

# Tool versions, printed into tools/README.rst by hand when they change.
tool-versions:
	@gatesyn --version
	@laypnr --version
	@poppy --version
	@eqcheck --version
	@z3 --version

.PHONY: tool-versions eqcheck
