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

# The read-back of the new bits is a hand-written patch, ORed into the released read data:
# the patched netlist's own read-back cones hold 101 gates, since synthesis rebuilt the whole
# read multiplexer of both bits.
ECO_READBACK := $(ECO)/readback

$(ECO)/stamps/readback: FORCE $(BUILD)/macros/usable.txt | $(ECO)/stamps
	$(file >$@.recipe,$(value synthesize) $(SYNTH_VERSION))
	@$(STAMP) inputs $@ $@.recipe eco/readback_patch.sv eco/readback_patch.sdc $(SYNTH_SCRIPT) $(CELL_SLOW_LIB)

$(ECO_READBACK)/synth.v: $(ECO)/stamps/readback
	$(call synthesize,bem_readback_patch,,$(ECO_READBACK),eco/readback_patch.sv,eco/readback_patch.sdc)

$(ECO)/stamps/patch: FORCE $(ECO_TOP)/synth.v $(BUILD)/darwen_bem/synth.v $(ECO_READBACK)/synth.v \
    $(BUILD)/darwen_bem/stamps/finish.done | $(ECO)/stamps
	@$(STAMP) inputs $@ $(ECO_TOP)/synth.v $(BUILD)/darwen_bem/synth.v $(BUILD)/darwen_bem/$(FINAL).v \
	    $(ECO_READBACK)/synth.v eco/readback_patch.map eco/cone_patch.py $(CELL_SLOW_LIB)

$(ECO_TOP)/patch.tcl: $(ECO)/stamps/patch
	$(PYTHON) eco/cone_patch.py --patched $(ECO_TOP)/synth.v --released $(BUILD)/darwen_bem/synth.v \
	    --layout $(BUILD)/darwen_bem/$(FINAL).v --rectify $(ECO_READBACK)/synth.v --rectify-map eco/readback_patch.map \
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

# one session a corner
define eco_abstract_rules
$(ECO_TOP)/abstract_$(1).done: $(ECO)/stamps/abstract
	$$(call layout_script,darwen_bem,$(ECO_TOP),flow/abstract.tcl,$(ECO_TOP)/abstract_$(1).log,CORNER=$(1) SDC_FILE=constraints/darwen_bem.func.sdc FLOW_SETTINGS=eco/settings.tcl)
	touch $$@
endef
$(foreach corner,$(CORNERS_abstract),$(eval $(call eco_abstract_rules,$(corner))))

$(ECO_TOP)/abstract.done: $(foreach corner,$(CORNERS_abstract),$(ECO_TOP)/abstract_$(corner).done)
	touch $@

eco-layout: $(ECO_TOP)/$(FINAL).odb
eco-abstract: $(ECO_TOP)/abstract.done
.PHONY: eco-layout eco-abstract

# Equivalence with the patched RTL: its own netlist, and the ECO's final netlist with its scan
# chains. The bad case is release 1.0's final netlist, which must differ from it.
eco-eq: $(ECO_TOP)/synth.v
	$(call equivalence,darwen_bem,$(BLACKBOXES_darwen_bem),$(ECO_TOP),$(call eco_files,darwen_bem))
	echo "equivalence of the patched RTL's netlist: pass"

eco-eq-final: $(ECO_TOP)/$(FINAL).odb
	$(call equivalence,darwen_bem,$(BLACKBOXES_darwen_bem),$(ECO_TOP),$(call eco_files,darwen_bem),0,$(ECO_TOP)/$(FINAL).v,eq_final)
	echo "equivalence of the ECO's final netlist with the patched RTL: pass"

eco-eq-bad: $(ECO_SRC)/applied.txt
	$(call equivalence,darwen_bem,$(BLACKBOXES_darwen_bem),$(ECO_TOP),$(call eco_files,darwen_bem),1,$(BUILD)/darwen_bem/$(FINAL).v,eq_released)
	grep -q 'NOT-EQUIVALENT' $(ECO_TOP)/eq_released/eqcheck.out
	echo "eco-eq-bad: release 1.0's netlist differs from the patched RTL, as it must"

.PHONY: eco-eq eco-eq-final eco-eq-bad

# Flat timing of the ECO's layout at each corner, with the platform's cell library and with the
# kit's later revision at the corners that bound setup and hold
ECO_FLAT := $(ECO)/flat_timing

define eco_flat_rules
eco-flat-$(1)-$(2): $(ECO_TOP)/abstract.done
	$$(call layout_check,darwen_bem,scripts/flat_timing.tcl,$(ECO_TOP)/$(FINAL).odb,$(ECO_FLAT)/$(1)/$(2)/flat_timing.log,,FLAT_CORNER=$(2) FLAT_REPORT_DIR=$(ECO_FLAT)/$(1)/$(2) FLAT_TOP_NETLIST=$(ECO_TOP)/$(FINAL).v FLAT_TOP_SPEF=$(ECO_TOP)/abstract_$(2).spef $(3))
	grep -E '^(corner|worst|clk_|boundary)' $(ECO_FLAT)/$(1)/$(2)/flat_timing.log

.PHONY: eco-flat-$(1)-$(2)
endef
$(foreach corner,slow typ fast,$(eval $(call eco_flat_rules,platform,$(corner),)))
$(foreach corner,slow fast,$(eval $(call eco_flat_rules,kit,$(corner),FLAT_CELL_LIB_DIR=$$(KIT_CELL_LIB_DIR))))

eco-flat-timing: eco-flat-platform-slow eco-flat-platform-typ eco-flat-platform-fast eco-flat-kit-slow eco-flat-kit-fast
.PHONY: eco-flat-timing

# The verify set on the ECO's netlist and the patched RTL and bench: lane latency, the scan
# shift through every chain (lengths from the netlist), reset from X and idle-to-full power.
# The released placement log does not hold the ECO's chains, so the stitch summary is not read.
eco-verify: $(ECO_TOP)/$(FINAL).odb
	$(MAKE) lane-latency scan-shift-darwen_bem reset-x power-ratio VERIFY=$(ECO)/verify \
	    VERIFY_NETLIST_darwen_bem=$(ECO_TOP)/$(FINAL).v VERIFY_SPEF_darwen_bem=$(ECO_TOP)/$(FINAL).spef \
	    VERIFY_LOG_darwen_bem=$(ECO_TOP)/no_placement_log BENCH_DESIGN=designs/darwen_bem_eco.json \
	    DESIGN_SUFFIX=_eco
.PHONY: eco-verify

# Hand-off views of release 1.1, and a check that the top's LEF and the partition's views
# are release 1.0's
ECO_HANDOFF := $(ECO)/handoff

eco-handoff: $(ECO_TOP)/abstract.done
	$(MAKE) handoff
	$(MAKE) handoff HANDOFF=$(ECO_HANDOFF) HANDOFF_CHECKS=$(CHECKS)/eco_handoff LEVEL_DIR_darwen_bem=$(ECO_TOP)
	$(MAKE) eco-views

eco-views:
	$(PYTHON) eco/compare_views.py --reference $(HANDOFF)/MANIFEST.txt --manifest $(ECO_HANDOFF)/MANIFEST.txt \
	    --same 'bem_carrier*' --same darwen_bem.lef --same 'darwen_bem.*.sdc' --same usable.txt \
	    --differ darwen_bem.v --differ darwen_bem.gds

# The bad case: a reference whose top LEF digest differs must fail.
eco-views-bad:
	@mkdir -p $(CHECKS)/eco_handoff
	sed -E 's/^(darwen_bem\.lef .* )[0-9a-f]{64}$$/\10000000000000000000000000000000000000000000000000000000000000000/' \
	    $(HANDOFF)/MANIFEST.txt > $(CHECKS)/eco_handoff/bad_reference.txt
	status=0; $(PYTHON) eco/compare_views.py --reference $(CHECKS)/eco_handoff/bad_reference.txt \
	    --manifest $(ECO_HANDOFF)/MANIFEST.txt --same 'bem_carrier*' --same darwen_bem.lef \
	    > $(CHECKS)/eco_handoff/bad_case.log 2>&1 || status=$$?; \
	cat $(CHECKS)/eco_handoff/bad_case.log; \
	if [ $$status -eq 1 ] && grep -q '^FAIL darwen_bem.lef' $(CHECKS)/eco_handoff/bad_case.log; \
	then echo "eco-views-bad: the bad case fails, as it must"; \
	else echo "eco-views-bad: the bad case was not refused (exit $$status)"; exit 1; fi

.PHONY: eco-handoff eco-views eco-views-bad

# The bad cases of the dac_controls run: SWAP_IQ applied ahead of INVERT_Q, and the port controls
# taken straight from CTRL, a sample ahead of SHIFT. Each must fail.
ECO_BENCH_BAD := $(ECO)/bench_bad
eco_bench_field = $(shell $(PYTHON) -c 'import json, sys; value = json.load(open(sys.argv[1]))["bench"][sys.argv[2]]; print(value if isinstance(value, str) else " ".join(value))' designs/darwen_bem_eco.json $(1))

define eco_bench_bad
	@mkdir -p $(ECO_BENCH_BAD)/$(1)
	sed -f tests/cases/$(1).sed $(ECO_SRC)/rtl/bem_combiner.sv > $(ECO_BENCH_BAD)/$(1)/bem_combiner.sv
	cmp -s $(ECO_SRC)/rtl/bem_combiner.sv $(ECO_BENCH_BAD)/$(1)/bem_combiner.sv && { echo "$(1): the fault did not apply"; exit 1; } || true
	$(call bench_run,$(ECO_BENCH_BAD)/$(1),$(patsubst $(ECO_SRC)/rtl/bem_combiner.sv,$(ECO_BENCH_BAD)/$(1)/bem_combiner.sv,$(call eco_files,darwen_bem)) $(call eco_bench_field,files) $(addprefix -I ,$(call eco_bench_field,inc)),$(call eco_bench_field,top),+test=dac_controls +period_ns=7.843,bench)
	grep -E 'BENCH (PASS|FAIL)' $(ECO_BENCH_BAD)/$(1)/bench.log | cut -c1-240 || tail -5 $(ECO_BENCH_BAD)/$(1)/bench.log
	grep -q 'BENCH FAIL' $(ECO_BENCH_BAD)/$(1)/bench.log && ! grep -q 'BENCH PASS' $(ECO_BENCH_BAD)/$(1)/bench.log \
	    || { echo "$(1): not refused"; exit 1; }
	echo "$(1): fails, as it must"

endef

eco-bench-bad: $(ECO_SRC)/applied.txt
	$(foreach case,dac_controls_swap_first dac_controls_no_stage,$(call eco_bench_bad,$(case)))
.PHONY: eco-bench-bad

# Release 1.1's sign-off: the ECO from release 1.0's layout, the command at both levels (the
# partition first, since the top reads its report) and the project's own checks on the ECO.
eco-signoff: layout eco-abstract
	$(SIGNOFF) run signoff/bem_carrier_eco.toml -j $(or $(SIGNOFF_JOBS_bem_carrier),$(THREADS))
	$(SIGNOFF) run signoff/darwen_bem_eco.toml -j $(or $(SIGNOFF_JOBS_darwen_bem),$(THREADS))
	$(MAKE) eco-eq-bad eco-bench-bad eco-flat-timing eco-verify eco-handoff eco-views-bad
.PHONY: eco-signoff

# Picture of the ECO's region for the README: the new cells outlined on the top's GDS, with the
# routing layers left out
eco-picture: $(ECO_TOP)/$(FINAL).odb
	$(PYTHON) eco/new_cells.py --start $(BUILD)/darwen_bem/$(FINAL).def --final $(ECO_TOP)/$(FINAL).def \
	    --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef --boxes $(ECO)/new_cells.txt --window $(ECO)/window.txt
	$(PYTHON_EXE) scripts/gds_picture.py $(ECO_TOP)/$(FINAL).gds doc/images/darwen_bem_eco.png --width 360 \
	    --layer-properties $(LAYER_PROPERTIES) --window $$(cat $(ECO)/window.txt) --boxes $(ECO)/new_cells.txt \
	    --hide Metal2 Metal3 Metal4 Metal5 TopMetal Via TopVia
.PHONY: eco-picture
