# PATCHED SOURCES
# A metal revision (dbf_ecoN), and a configuration laid out from a
# revision's RTL, reads its RTL and testbench from a patched copy in its own
# build folder, because rtl/ and tb/ stay as released. The patches of a
# configuration apply in the order listed. An empty tb.patch is skipped. The
# copy is made again only when a frozen source or a patch changes in content.
ECO_PATCHES_dbf_eco1 = eco1
ECO_PATCHES_dbf_eco2 = eco1 eco2
ECO_PATCHES_dbf_eco2_r2 = eco2
ECO_PATCHES = $(ECO_PATCHES_$(DBF_CONFIG))
ECO_NAME := $(patsubst dbf_%,%,$(filter dbf_eco%,$(DBF_CONFIG)))

ifneq ($(ECO_PATCHES),)

ECO_COPIED = rtl tb model models
ECO_SOURCES = $(DBF_BUILD)/sources.done

# The stamp sets its own words, so that it does not inherit the synthesis
# stamp's when synthesis asks for the copy.
$(STAMPS)/sources.md5: STAGE_INPUTS = $(sort $(wildcard $(addsuffix /*,$(ECO_COPIED)))) \
  $(foreach patch,$(ECO_PATCHES),eco/$(patch)/rtl.patch eco/$(patch)/tb.patch)
$(STAMPS)/sources.md5: STAGE_WORDS =
$(ECO_SOURCES): $(STAMPS)/sources.md5
	rm -rf $(addprefix $(DBF_BUILD)/,$(ECO_COPIED)) $@
	mkdir -p $(DBF_BUILD)
	cp -r $(ECO_COPIED) $(DBF_BUILD)/
	for patch in $(ECO_PATCHES); do \
	  for part in rtl tb; do \
	    if [ $$part = rtl ] || [ -s eco/$$patch/$$part.patch ]; then \
	      patch -d $(DBF_BUILD) -p1 --batch --forward --no-backup-if-mismatch -i $(abspath eco)/$$patch/$$part.patch \
	        || { echo "eco/$$patch/$$part.patch could not be applied to the frozen sources"; exit 1; }; \
	    fi; \
	  done; \
	done
	touch $@

patched-sources: $(ECO_SOURCES)

# The synthesis stamp sums the patched copy, so the copy must be made first.
$(STAMPS)/synth.md5: | $(ECO_SOURCES)

bench mutants function: $(ECO_SOURCES)

.PHONY: patched-sources

endif

ifneq ($(filter eco2,$(ECO_PATCHES)),)

# BIST FROM RANDOM START STATES
# The testbench's bist run with every register of the block starting from
# one of BIST_START_STATES random states rather than X, so that the
# power-on resets are seen to clear a test that seems to be running.
BIST_START_DIR = $(DBF_BUILD)/bist_random_start
BIST_START_STATES ?= 1 2 3 4

bist-random-start: $(ECO_SOURCES)
	@$(design_read)
	@mkdir -p $(BIST_START_DIR)
	@printf '%s\n' $(addprefix +define+,$(CHECK_DEFINES)) $(CHECK_RTL) models/ICGx2_ASAP7_75t_R.sv $(MACRO_MODELS) \
	  $(CHECK_BENCH) > $(BIST_START_DIR)/sources.f
	@for state in $(BIST_START_STATES); do \
	  log=$(BIST_START_DIR)/state-$$state.log; \
	  $(call check_simulation,$(BIST_START_DIR)/sources.f,dbf_tb) $(call random_start,$$state) +test=bist \
	    > $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
	  grep -qx 'BENCH PASS' $$log || { tail -n 20 $$log; echo "state $$state: no BENCH PASS in $$log"; exit 1; }; \
	  echo "random start state $$state: BENCH PASS"; \
	done

.PHONY: bist-random-start

endif

ifneq ($(filter eco1,$(ECO_PATCHES)),)

# SHORTEST PICTURE
# The interval between the last words of back-to-back small pictures, which
# bounds how many finished pictures can wait for the count's handshake.
# Each case is width, height, 4:2:0 and 64x64 CTUs.
SHORTEST_DIR = $(DBF_BUILD)/shortest_picture
SHORTEST_CASES = 8,8,1,1 8,8,1,0 8,8,0,1 8,8,0,0 16,8,1,1 16,8,0,1 8,16,1,1 8,16,0,1

shortest-picture: $(ECO_SOURCES)
	@mkdir -p $(SHORTEST_DIR)
	@printf '%s\n' $(addprefix +define+,$(DBF_DEFINES)) $(RTL_SOURCES) models/ICGx2_ASAP7_75t_R.sv $(MACRO_MODELS) \
	  eco/eco1/shortest_picture.sv > $(SHORTEST_DIR)/sources.f
	@for case in $(SHORTEST_CASES); do \
	  IFS=, read width height chroma420 ctu64 <<< "$$case"; \
	  log=$(SHORTEST_DIR)/$$width-$$height-$$chroma420-$$ctu64.log; \
	  $(call check_simulation,$(SHORTEST_DIR)/sources.f,dbf_shortest_picture) +width=$$width +height=$$height \
	    +chroma420=$$chroma420 +ctu64=$$ctu64 > $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
	  grep '^shortest' $$log; \
	done

.PHONY: shortest-picture

endif
