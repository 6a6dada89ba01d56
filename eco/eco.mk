# Release 1.1: a functional ECO on release 1.0's top layout, included by the Makefile.
#
# Release 1.0's RTL, scripts and databases stay as they are. The patches here are applied to a
# copy of the sources in the build folder; that copy is synthesized only to find and prove the
# new logic, and the ECO script edits the top's routed database of release 1.0 as make rebuilds it.

ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
# applied in this order with patch -p1 to a copy of ECO_COPIED
ECO_PATCHES := eco/rtl.patch eco/doc.patch eco/model.patch eco/tb.patch
ECO_COPIED := rtl model tb doc tests

eco_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1)_eco.json)

$(ECO)/stamps:
	mkdir -p $@

$(ECO)/stamps/src: FORCE | $(ECO)/stamps
	@$(STAMP) inputs $@ $(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f | sort)

$(ECO_SRC)/applied.txt: $(ECO)/stamps/src
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    [ -s $$patch ] || { echo "eco: $$patch is empty"; continue; }; \
	    patch -p1 --fuzz=0 --no-backup-if-mismatch -s -d $(ECO_SRC) < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	    echo "$$patch" >> $@.new; \
	done
	mv $@.new $@

eco-src: $(ECO_SRC)/applied.txt
.PHONY: eco-src

# the patched RTL synthesized as release 1.0's top is, the partition a black box
ECO_TOP := $(ECO)/darwen_bem

$(ECO)/stamps/synth: FORCE $(ECO_SRC)/applied.txt $(BUILD)/macros/usable.txt | $(ECO)/stamps
	$(file >$@.recipe,$(value synthesize) $(BLACKBOXES_darwen_bem) $(SYNTH_VERSION))
	@$(STAMP) inputs $@ --text "files: $(call eco_files,darwen_bem)" $@.recipe $(call eco_files,darwen_bem) \
	    $(SYNTH_SCRIPT) constraints/darwen_bem.func.sdc $(BUILD)/macros/slow.txt $(BUILD)/macros/lef.txt $(CELL_SLOW_LIB)

$(ECO_TOP)/synth.v: $(ECO)/stamps/synth
	$(call synthesize,darwen_bem,$(BLACKBOXES_darwen_bem),$(ECO_TOP),$(call eco_files,darwen_bem),constraints/darwen_bem.func.sdc)

eco-synth: $(ECO_TOP)/synth.v
.PHONY: eco-synth

# The new logic as a patch for the released database, and the ECO on it
ECO_START := $(BUILD)/darwen_bem/6_route.odb

$(ECO)/stamps/patch: FORCE $(ECO_TOP)/synth.v $(BUILD)/darwen_bem/synth.v | $(ECO)/stamps
	@$(STAMP) inputs $@ $(ECO_TOP)/synth.v $(BUILD)/darwen_bem/synth.v eco/cone_patch.py $(CELL_SLOW_LIB)

$(ECO_TOP)/patch.tcl: $(ECO)/stamps/patch
	$(PYTHON) eco/cone_patch.py --patched $(ECO_TOP)/synth.v --released $(BUILD)/darwen_bem/synth.v \
	    --liberty $(CELL_SLOW_LIB) --out $@ --summary $(ECO_TOP)/patch_summary.txt

$(ECO)/stamps/eco: FORCE $(ECO_TOP)/patch.tcl $(BUILD)/darwen_bem/stamps/route.done | $(ECO)/stamps
	$(file >$@.recipe,$(value layout_script) $(LAYOUT_VERSION))
	@$(STAMP) inputs $@ $@.recipe $(ECO_TOP)/patch.tcl $(ECO_START) eco/functional_eco.tcl \
	    $(wildcard flow/*.tcl flow/darwen_bem/*) constraints/darwen_bem.func.sdc $(BLOCK_INPUTS_darwen_bem)

$(ECO_TOP)/6_eco.odb: $(ECO)/stamps/eco
	rm -f $@
	$(call layout_script,darwen_bem,$(ECO_TOP),eco/functional_eco.tcl,$(ECO_TOP)/eco.log,SDC_FILE=constraints/darwen_bem.func.sdc ECO_START=$(ECO_START) ECO_PATCH=$(ECO_TOP)/patch.tcl)
	grep '^eco:' $(ECO_TOP)/eco.log | grep -v '^eco: removed' || true

$(ECO)/stamps/finish: FORCE $(ECO_TOP)/6_eco.odb | $(ECO)/stamps
	$(file >$@.recipe,$(value layout_script) $(LAYOUT_VERSION))
	@$(STAMP) inputs $@ $@.recipe $(ECO_TOP)/6_eco.odb eco/settings.tcl flow/finish.tcl flow/common.tcl \
	    $(wildcard flow/darwen_bem/*) $(BUILD)/bem_carrier/$(FINAL).gds

$(ECO_TOP)/$(FINAL).odb: $(ECO)/stamps/finish
	$(call layout_script,darwen_bem,$(ECO_TOP),flow/finish.tcl,$(ECO_TOP)/finish.log,SDC_FILE=constraints/darwen_bem.func.sdc FLOW_SETTINGS=eco/settings.tcl)

$(ECO)/stamps/abstract: FORCE $(ECO_TOP)/$(FINAL).odb | $(ECO)/stamps
	$(file >$@.recipe,$(value layout_script) $(LAYOUT_VERSION) $(CORNERS_abstract))
	@$(STAMP) inputs $@ $@.recipe $(ECO_TOP)/$(FINAL).odb flow/abstract.tcl flow/common.tcl $(wildcard flow/darwen_bem/*)

$(ECO_TOP)/abstract.done: $(ECO)/stamps/abstract
	$(foreach corner,$(CORNERS_abstract),$(call layout_script,darwen_bem,$(ECO_TOP),flow/abstract.tcl,$(ECO_TOP)/abstract_$(corner).log,CORNER=$(corner) SDC_FILE=constraints/darwen_bem.func.sdc FLOW_SETTINGS=eco/settings.tcl)
	)
	touch $@

eco-layout: $(ECO_TOP)/$(FINAL).odb
eco-abstract: $(ECO_TOP)/abstract.done
.PHONY: eco-layout eco-abstract
