# METAL REVISIONS
# A revision's configuration dbf_ecoN reads its RTL and testbench from a
# patched copy in its own build folder, because rtl/ and tb/ stay as
# released. An empty tb.patch is skipped. The copy is made again only when
# a frozen source or a patch changes in content.
ECO_NAME := $(patsubst dbf_%,%,$(filter dbf_eco%,$(DBF_CONFIG)))

ifneq ($(ECO_NAME),)

ECO_DIR = eco/$(ECO_NAME)
ECO_COPIED = rtl tb model models
ECO_SOURCES = $(DBF_BUILD)/sources.done

# The stamp sets its own words, so that it does not inherit the synthesis
# stamp's when synthesis asks for the copy.
$(STAMPS)/sources.md5: STAGE_INPUTS = $(sort $(wildcard $(addsuffix /*,$(ECO_COPIED)))) $(ECO_DIR)/rtl.patch $(ECO_DIR)/tb.patch
$(STAMPS)/sources.md5: STAGE_WORDS =
$(ECO_SOURCES): $(STAMPS)/sources.md5
	rm -rf $(addprefix $(DBF_BUILD)/,$(ECO_COPIED)) $@
	mkdir -p $(DBF_BUILD)
	cp -r $(ECO_COPIED) $(DBF_BUILD)/
	patch -d $(DBF_BUILD) -p1 --batch --forward --no-backup-if-mismatch -i $(abspath $(ECO_DIR)/rtl.patch) \
	  || { echo "$(ECO_DIR)/rtl.patch could not be applied to the frozen sources"; exit 1; }
	if [ -s $(ECO_DIR)/tb.patch ]; then \
	  patch -d $(DBF_BUILD) -p1 --batch --forward --no-backup-if-mismatch -i $(abspath $(ECO_DIR)/tb.patch) \
	    || { echo "$(ECO_DIR)/tb.patch could not be applied to the frozen sources"; exit 1; }; \
	fi
	touch $@

$(ECO_NAME)-sources: $(ECO_SOURCES)

# The synthesis stamp sums the patched copy, so the copy must be made first.
$(STAMPS)/synth.md5: | $(ECO_SOURCES)

bench mutants function: $(ECO_SOURCES)

# SHORTEST PICTURE
# The interval between the last words of back-to-back small pictures, which
# bounds how many finished pictures can wait for the count's handshake.
# Each case is width, height, 4:2:0 and 64x64 CTUs.
SHORTEST_DIR = $(DBF_BUILD)/shortest_picture
SHORTEST_CASES = 8,8,1,1 8,8,1,0 8,8,0,1 8,8,0,0 16,8,1,1 16,8,0,1 8,16,1,1 8,16,0,1

$(ECO_NAME)-shortest-picture: $(ECO_SOURCES)
	@mkdir -p $(SHORTEST_DIR)
	@printf '%s\n' $(addprefix +define+,$(DBF_DEFINES)) $(RTL_SOURCES) models/ICGx2_ASAP7_75t_R.sv $(MACRO_MODELS) \
	  $(ECO_DIR)/shortest_picture.sv > $(SHORTEST_DIR)/sources.f
	@for case in $(SHORTEST_CASES); do \
	  IFS=, read width height chroma420 ctu64 <<< "$$case"; \
	  log=$(SHORTEST_DIR)/$$width-$$height-$$chroma420-$$ctu64.log; \
	  $(call check_simulation,$(SHORTEST_DIR)/sources.f,dbf_shortest_picture) +width=$$width +height=$$height \
	    +chroma420=$$chroma420 +ctu64=$$ctu64 > $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
	  grep '^shortest' $$log; \
	done

.PHONY: $(ECO_NAME)-sources $(ECO_NAME)-shortest-picture

else

eco%-sources:
	@echo "$@ needs DBF_CONFIG=dbf_eco$*, not $(DBF_CONFIG)"; false

endif
