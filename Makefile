# Darwen-BEM build
# A step is redone when the content of what it reads changes (scripts/stamp.py), not its date.

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

THREADS ?= 4
PYTHON ?= python3
PYTHON_EXE ?= python3
BUILD := build
STAMP := $(PYTHON) scripts/stamp.py
SIGNOFF ?= signoff

LEVELS := bem_carrier darwen_bem
BLACKBOXES_darwen_bem := bem_carrier
CLOCKS_bem_carrier := 'clk_sample'
CLOCKS_darwen_bem := 'clk_sample', 'clk_fabric'

# Layout stages in order, each run from flow/STAGE.tcl. A new stage is added here by name, and
# one that writes a view of each corner gets a CORNERS_ entry, so that it runs once for each.
STAGES ?= floorplan pdn place cts route finish
STAGES_bem_carrier ?= $(STAGES) abstract
STAGES_darwen_bem ?= $(STAGES)
CORNERS_abstract ?= slow typ fast
ALL_STAGES = $(sort $(STAGES_bem_carrier) $(STAGES_darwen_bem))

# final layout of each level, as the sign-off configurations name it
FINAL ?= final

design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

.DEFAULT_GOAL := all
include tools/tools.mk
include tools/verify.mk

.PHONY: all macros synth layout check check-withdrawn check-withdrawn-bad check-eq-bad eq eq-final bench sim ci clean FORCE
FORCE:

all: macros synth layout

check: check-withdrawn eq check-eq-bad $(foreach level,$(LEVELS),early-$(level))

# usable and withdrawn memory macros, from the installed kit
SRAM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

$(BUILD)/macros/stamps/inputs: FORCE
	@$(STAMP) inputs $@ --glob '$(SRAM_KIT)/*/RM_IHPSG13_*' scripts/usable_macros.py

$(BUILD)/macros/usable.txt: $(BUILD)/macros/stamps/inputs
	$(PYTHON) scripts/usable_macros.py --kit $(SRAM_KIT) --out $(BUILD)/macros
	touch $@

macros: $(BUILD)/macros/usable.txt

# synthesis of one level, the partition as a black box at the top
define synthesis_rules
$(BUILD)/$(1)/stamps:
	mkdir -p $$@

$(BUILD)/$(1)/stamps/synth: FORCE $(BUILD)/macros/usable.txt | $(BUILD)/$(1)/stamps
	$$(file >$$@.recipe,$$(value synthesize) $(BLACKBOXES_$(1)) $$(SYNTH_VERSION))
	@$$(STAMP) inputs $$@ --text "files: $$(call design_files,$(1))" $$@.recipe $$(call design_files,$(1)) \
	    $$(SYNTH_SCRIPT) constraints/$(1).func.sdc $$(BUILD)/macros/slow.txt $$(BUILD)/macros/lef.txt $$(CELL_SLOW_LIB)

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/stamps/synth
	$$(call synthesize,$(1),$(BLACKBOXES_$(1)),$(BUILD)/$(1),$$(call design_files,$(1)),constraints/$(1).func.sdc)

synth-$(1): $(BUILD)/$(1)/synth.v

$(BUILD)/$(1)/stamps/eq: FORCE $(BUILD)/$(1)/synth.v | $(BUILD)/$(1)/stamps
	$$(file >$$@.recipe,$$(value equivalence) $(BLACKBOXES_$(1)) $$(CLOCKS_$(1)) $$(EQUIV_VERSION))
	@$$(STAMP) inputs $$@ $$@.recipe $$(BUILD)/$(1)/synth.v $$(call design_files,$(1)) $$(EQUIV_FILES) \
	    $$(BUILD)/macros/slow.txt

$(BUILD)/$(1)/eq.pass: $(BUILD)/$(1)/stamps/eq
	$$(call equivalence,$(1),$(BLACKBOXES_$(1)),$(BUILD)/$(1),$$(call design_files,$(1)))
	echo "equivalence of $(1): pass" > $$@

eq-$(1): $(BUILD)/$(1)/eq.pass

# The last netlist of the layout, with its scan chains stitched, against the RTL. It is not
# remade here, so a level that has not been laid out fails for want of final.v.
$(BUILD)/$(1)/stamps/eq_final: FORCE $(BUILD)/$(1)/$(FINAL).v | $(BUILD)/$(1)/stamps
	$$(file >$$@.recipe,$$(value equivalence) $(BLACKBOXES_$(1)) $$(CLOCKS_$(1)) $$(EQUIV_VERSION))
	@$$(STAMP) inputs $$@ $$@.recipe $$(BUILD)/$(1)/$(FINAL).v $$(call design_files,$(1)) $$(EQUIV_FILES) \
	    $$(BUILD)/macros/slow.txt

$(BUILD)/$(1)/eq_final.pass: $(BUILD)/$(1)/stamps/eq_final
	$$(call equivalence,$(1),$(BLACKBOXES_$(1)),$(BUILD)/$(1),$$(call design_files,$(1)),0,$(BUILD)/$(1)/$(FINAL).v,eq_final)
	echo "equivalence of $(1), final netlist: pass" > $$@

eq-final-$(1): $(BUILD)/$(1)/eq_final.pass

.PHONY: synth-$(1) eq-$(1) eq-final-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call synthesis_rules,$(level))))

synth: $(foreach level,$(LEVELS),synth-$(level))
eq: $(foreach level,$(LEVELS),eq-$(level))
eq-final: $(foreach level,$(LEVELS),eq-final-$(level))

check-eq-bad: $(BUILD)/macros/usable.txt
	$(call equivalence_bad_case)

# Layout. Each stage reads its own script and hooks, the scripts and settings that no stage is
# named after, the constraints and the record of the stage before it; the first stage reads the
# netlist, and at the top the partition's views as well.
flow_shared = $(filter-out $(foreach stage,$(ALL_STAGES),flow/$(stage).tcl flow/$(1)/$(stage).tcl), \
    $(wildcard flow/*.tcl flow/*.py flow/$(1)/*))
FIRST_INPUTS_darwen_bem = --glob '$(BUILD)/bem_carrier/bem_carrier.lef' --glob '$(BUILD)/bem_carrier/bem_carrier_*.lib'
TOP_AFTER_CARRIER ?= 1
FIRST_NEEDS_darwen_bem = $(if $(filter 1,$(TOP_AFTER_CARRIER)),$(BUILD)/bem_carrier/stamps/$(lastword $(STAGES_bem_carrier)).done)

define stage_rules
$(BUILD)/$(1)/stamps/$(2).inputs: FORCE $(if $(3),$(BUILD)/$(1)/stamps/$(3).done,$(BUILD)/$(1)/synth.v $(FIRST_NEEDS_$(1))) \
    | $(BUILD)/$(1)/stamps
	$$(file >$$@.recipe,$$(value layout_stage) $$(LAYOUT_VERSION))
	@$$(STAMP) inputs $$@ $$@.recipe $(FIRST_INPUTS_$(if $(3),none,$(1))) flow/$(2).tcl \
	    $$(wildcard flow/$(1)/$(2).tcl) $$(call flow_shared,$(1)) constraints/$(1).func.sdc constraints/$(1).shift.sdc \
	    $(if $(3),$(BUILD)/$(1)/stamps/$(3).done,$(BUILD)/$(1)/synth.v $(BUILD)/macros/lef.txt)

$(BUILD)/$(1)/stamps/$(2).done: $(BUILD)/$(1)/stamps/$(2).inputs
	$$(call layout_stage,$(1),$(2))

$(1)-$(2): $(BUILD)/$(1)/stamps/$(2).done
.PHONY: $(1)-$(2)
endef

# each stage with the one before it
chain_stages = $(if $(2),$(eval $(call stage_rules,$(1),$(firstword $(2)),$(3)))$(call chain_stages,$(1),$(wordlist 2,99,$(2)),$(firstword $(2))))
$(foreach level,$(LEVELS),$(call chain_stages,$(level),$(STAGES_$(level)),))

layout-bem_carrier: bem_carrier-$(lastword $(STAGES_bem_carrier))
layout-darwen_bem: darwen_bem-$(lastword $(STAGES_darwen_bem))
layout: layout-bem_carrier layout-darwen_bem
.PHONY: layout-bem_carrier layout-darwen_bem

# withdrawn macros in the netlists and in any final layout; the bad case must fail
check-withdrawn: check-withdrawn-bad $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth.v)
	$(PYTHON) scripts/check_withdrawn.py --withdrawn $(BUILD)/macros/withdrawn.txt $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth.v)
	$(if $(wildcard $(BUILD)/*/$(FINAL).gds),$(PYTHON_EXE) scripts/check_withdrawn.py --withdrawn $(BUILD)/macros/withdrawn.txt $(wildcard $(BUILD)/*/$(FINAL).gds))

check-withdrawn-bad: $(BUILD)/macros/usable.txt
	status=0; $(PYTHON) scripts/check_withdrawn.py --withdrawn $(BUILD)/macros/withdrawn.txt \
	    tests/cases/withdrawn_macro.v > $(BUILD)/macros/bad_case.log 2>&1 || status=$$?; \
	cat $(BUILD)/macros/bad_case.log; \
	if [ $$status -eq 1 ] && grep -q 'FAIL tests/cases/withdrawn_macro.v: withdrawn macro RM_IHPSG13_1P_1024x32_c2_bm_bist' $(BUILD)/macros/bad_case.log; \
	then echo "check-withdrawn-bad: the bad case fails, as it must"; \
	else echo "check-withdrawn-bad: the bad case was not refused (exit $$status)"; exit 1; fi

# Flow checks of a laid-out level: the placed design against the floorplan and scan targets, and
# every stage report with the supply and routing figures of the final database. Pending rows
# with keys flow/LEVEL:CHECK hold misses open.
FLOW_REPORTS ?= 2_floorplan 3_pdn 4_place 5_cts 6_global_route 6_route $(FINAL)
CHECKS := $(BUILD)/checks

define flow_check_rules
check-floorplan-$(1):
	$$(call layout_check,$(1),scripts/check_floorplan.tcl,$$(BUILD)/$(1)/4_place.odb,$$(CHECKS)/$(1)/floorplan.log,,$$(FLOORPLAN_ENV))

check-flow-$(1):
	$$(call layout_check,$(1),scripts/check_connections.tcl,$$(BUILD)/$(1)/$$(FINAL).odb,$$(CHECKS)/$(1)/connections.log,$$(CHECKS)/$(1)/connections.rpt)
	$$(PYTHON) scripts/check_flow_reports.py --level $(1) --folder $$(BUILD)/$(1) --reports $$(FLOW_REPORTS) \
	    --connections $$(CHECKS)/$(1)/connections.rpt --pending signoff/pending

.PHONY: check-floorplan-$(1) check-flow-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call flow_check_rules,$(level))))

# The bad case: reports with a hold miss, router DRC, a missing key, an unparsed line, a missing
# stage and an unrouted net, read with a pending file that covers one miss and has a stale row.
FLOW_BAD := tests/cases/flow_reports_bad
check-flow-bad:
	@mkdir -p $(CHECKS)
	status=0; $(PYTHON) scripts/check_flow_reports.py --level bem_carrier --folder $(FLOW_BAD) --reports $(FLOW_REPORTS) \
	    --connections $(FLOW_BAD)/connections.rpt --pending $(FLOW_BAD)/pending > $(CHECKS)/flow_bad_case.log 2>&1 || status=$$?; \
	cat $(CHECKS)/flow_bad_case.log; \
	for line in 'FAIL  bem_carrier 5_cts: .*5_cts.rpt is missing' 'FAIL  bem_carrier 6_route: hold_worst_slack_ns -0.012' \
	    'FAIL  bem_carrier 6_route: drc_violations 3' 'FAIL  bem_carrier final: no drc_violations' \
	    'FAIL  bem_carrier final: unparsed line' 'FAIL  bem_carrier connections: unrouted_nets 2' \
	    'OPEN  bem_carrier 6_route: antenna_violations 4' 'FAIL  bem_carrier pending: row flow/bem_carrier:overflow covers nothing'; do \
	    grep -q -- "$$line" $(CHECKS)/flow_bad_case.log || { echo "check-flow-bad: no line '$$line'"; exit 1; }; \
	done; \
	if [ $$status -eq 1 ]; then echo "check-flow-bad: the bad case fails, as it must"; \
	else echo "check-flow-bad: the bad case was not refused (exit $$status)"; exit 1; fi

# The floorplan check's bad case: settings that route to TopMetal2, put the pins on the west
# edge and drop a scan chain, on the partition's placed database.
check-floorplan-bad:
	@mkdir -p $(CHECKS)
	status=0; $(MAKE) -s check-floorplan-bem_carrier CHECKS=$(CHECKS)/floorplan_bad \
	    FLOORPLAN_ENV=FLOW_SETTINGS=tests/cases/floorplan_bad_settings.tcl > $(CHECKS)/floorplan_bad_case.log 2>&1 || status=$$?; \
	grep -E '^(FAIL|check_floorplan)' $(CHECKS)/floorplan_bad_case.log || true; \
	for item in settings_routing_layers settings_pin_edge settings_scan_chains; do \
	    grep -q "^FAIL $$item:" $(CHECKS)/floorplan_bad_case.log || { echo "check-floorplan-bad: $$item did not fail"; exit 1; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "check-floorplan-bad: the bad case fails, as it must"; \
	else echo "check-floorplan-bad: the bad case was not refused"; exit 1; fi

.PHONY: check-flow-bad check-floorplan-bad

# Flat timing of the whole hierarchy at the slow corner: both final netlists, every partition copy
# with its parasitics. It checks setup and hold slack, the insertion delay and skew over every
# sample-clock sink and the local skew at each SRAM. The bad case holds the same layout to limits
# it cannot meet and must fail on each of them.
FLAT := $(BUILD)/flat_timing
flat-timing: $(BUILD)/darwen_bem/stamps/finish.done
	$(call layout_check,darwen_bem,scripts/flat_timing.tcl,$(BUILD)/darwen_bem/$(FINAL).odb,$(FLAT)/flat_timing.log,,FLAT_REPORT_DIR=$(FLAT)/reports $(FLAT_ENV))
	grep -E '^(worst|clk_sample)' $(FLAT)/flat_timing.log

flat-timing-bad: $(BUILD)/darwen_bem/stamps/finish.done
	@mkdir -p $(FLAT)
	status=0; $(MAKE) -s flat-timing FLAT=$(FLAT)/bad_case \
	    FLAT_ENV="FLAT_LATENCY_LIMIT=1.0 FLAT_SKEW_LIMIT=0.05 FLAT_LOCAL_SKEW_LIMIT=0.001" > $(FLAT)/bad_case.log 2>&1 || status=$$?; \
	grep -E '^(FAIL|flat timing)' $(FLAT)/bad_case/flat_timing.log || true; \
	for line in 'FAIL: insertion delay' 'FAIL: skew' 'FAIL: .*local skew' 'flat timing: FAIL'; do \
	    grep -q -- "^$$line" $(FLAT)/bad_case/flat_timing.log || { echo "flat-timing-bad: no line '$$line'"; exit 1; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "flat-timing-bad: the bad case fails, as it must"; \
	else echo "flat-timing-bad: the bad case was not refused"; exit 1; fi

.PHONY: flat-timing flat-timing-bad

# Sign-off: early checks of the constraints on the placed DEF, and whole runs. The DEF carries
# the stitched scan chains, so unconstrained endpoints and exceptions are judged on them too.
# It is not remade here: a level that has not been placed fails.
EARLY_INPUT_bem_carrier ?= $(BUILD)/bem_carrier/4_place.def
EARLY_INPUT_darwen_bem ?= $(BUILD)/darwen_bem/4_place.def
SIGNOFF_ONLY ?= lock,design

define signoff_rules
early-$(1): $$(EARLY_INPUT_$(1))
	$$(SIGNOFF) run signoff/$(1).toml --early $$< -j $$(THREADS) --out $$(BUILD)/signoff_early/$(1)

signoff-only-$(1):
	$$(SIGNOFF) run signoff/$(1).toml --only $$(SIGNOFF_ONLY) -j $$(THREADS) \
	    --out $$(BUILD)/signoff_only/$(1)/$$(subst $$(comma),_,$$(SIGNOFF_ONLY))

signoff-$(1):
	$$(SIGNOFF) run signoff/$(1).toml -j $$(or $$(SIGNOFF_JOBS_$(1)),$$(THREADS))

.PHONY: early-$(1) signoff-only-$(1) signoff-$(1)
endef
comma := ,
$(foreach level,$(LEVELS),$(eval $(call signoff_rules,$(level))))

# The whole sign-off: both levels from the sources to GDS, the command at each level (the
# partition first, since the top reads its report) and the project's own checks. The top's
# flat DRC takes about 14 GB a job, so it runs with fewer jobs.
SIGNOFF_JOBS_darwen_bem ?= 4

signoff: layout
	$(MAKE) signoff-bem_carrier
	$(MAKE) signoff-darwen_bem
	$(MAKE) verify flat-timing

.PHONY: signoff

# testbench: in Verilator as sign-off runs it, or in the simulator directly
bench:
	$(SIGNOFF) run signoff/darwen_bem.toml --only design,bench -j $(THREADS) --out $(BUILD)/signoff_bench/darwen_bem

sim:
	$(call simulate)

ci:
	bash .ci/run

clean:
	rm -rf $(BUILD)/macros $(foreach level,$(LEVELS),$(BUILD)/$(level)) $(BUILD)/signoff_early $(BUILD)/signoff_only $(BUILD)/signoff_bench $(BUILD)/sim

print-%:
	@echo $($*)

# Hand-off views: the merged top GDS, the partition's abstract and timing models,
# both levels' netlists and parasitics, the constraints and the usable macro list.
HANDOFF := $(BUILD)/handoff
SRAMS_USED := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

.PHONY: handoff
handoff: layout
	mkdir -p $(HANDOFF)
	$(PYTHON_EXE) scripts/merge_gds.py --top $(BUILD)/darwen_bem/$(FINAL).gds \
	    --cells $(BUILD)/bem_carrier/$(FINAL).gds $(foreach m,$(SRAMS_USED),$(shell grep '/$(m).gds$$' $(BUILD)/macros/gds.txt)) \
	    --lef $(BUILD)/bem_carrier/bem_carrier.lef $(foreach m,$(SRAMS_USED),$(shell grep '/$(m).lef$$' $(BUILD)/macros/lef.txt)) \
	    --out $(HANDOFF)/darwen_bem.gds
	$(PYTHON_EXE) scripts/check_withdrawn.py --withdrawn $(BUILD)/macros/withdrawn.txt $(HANDOFF)/darwen_bem.gds
	cp $(BUILD)/bem_carrier/bem_carrier.lef $(BUILD)/bem_carrier/bem_carrier_slow.lib \
	    $(BUILD)/bem_carrier/bem_carrier_typ.lib $(BUILD)/bem_carrier/bem_carrier_fast.lib $(HANDOFF)/
	$(foreach level,$(LEVELS),cp $(BUILD)/$(level)/$(FINAL).v $(HANDOFF)/$(level).v && cp $(BUILD)/$(level)/$(FINAL).spef $(HANDOFF)/$(level).spef &&) true
	cp constraints/*.sdc $(BUILD)/macros/usable.txt $(HANDOFF)/

# Layout pictures for the README, drawn from each level's final GDS with the kit's layer colours
LAYER_PROPERTIES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

.PHONY: pictures
pictures: layout
	$(foreach level,$(LEVELS),$(PYTHON_EXE) scripts/gds_picture.py $(BUILD)/$(level)/$(FINAL).gds \
	    doc/images/$(level).png --layer-properties $(LAYER_PROPERTIES) &&) true

# Cost of a lane: the partition synthesized with LANES set to 1 and 3 from a copy of the
# package in the build folder, every time it is asked for. The partition's own netlist
# (LANES = 2) is the middle point.
LANE_COST := $(BUILD)/lane_cost
LANE_COUNTS ?= 1 3

define lane_cost_rules
$(LANE_COST)/lanes_$(1)/synth.v: FORCE $(BUILD)/macros/usable.txt
	mkdir -p $(LANE_COST)/lanes_$(1)
	sed 's/localparam int LANES = [0-9]*;/localparam int LANES = $(1);/' rtl/bem_pkg.sv > $(LANE_COST)/lanes_$(1)/bem_pkg.sv
	grep -q 'localparam int LANES = $(1);' $(LANE_COST)/lanes_$(1)/bem_pkg.sv
	$$(call synthesize,bem_carrier,,$(LANE_COST)/lanes_$(1),$(LANE_COST)/lanes_$(1)/bem_pkg.sv $$(filter-out rtl/bem_pkg.sv,$$(call design_files,bem_carrier)),constraints/bem_carrier.func.sdc)
endef
$(foreach lanes,$(LANE_COUNTS),$(eval $(call lane_cost_rules,$(lanes))))

.PHONY: lane-cost
lane-cost: $(foreach lanes,$(LANE_COUNTS),$(LANE_COST)/lanes_$(lanes)/synth.v) $(BUILD)/bem_carrier/synth.v
	for folder in $(foreach lanes,$(LANE_COUNTS),$(LANE_COST)/lanes_$(lanes)) $(BUILD)/bem_carrier; do \
	    echo "$$folder $$(grep -E '^(standard_cells|standard_cells_without_buffers|cell_area) ' $$folder/synth_counts.txt | tr '\n' ' ')"; \
	done
