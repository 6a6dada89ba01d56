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

# Two products: release 1.4 (two lanes a carrier) and the one-lane derivative of release 1.5,
# whose levels carry the suffix _one_lane. A derivative level is built from the same RTL with the
# defines of its design file, and reads the constraints of the level it derives from.
LEVELS := bem_carrier darwen_bem bem_carrier_one_lane darwen_bem_one_lane
BLACKBOXES_darwen_bem := bem_carrier
BLACKBOXES_darwen_bem_one_lane := bem_carrier_one_lane
CLOCKS_bem_carrier := 'clk_sample'
CLOCKS_darwen_bem := 'clk_sample', 'clk_fabric'
CLOCKS_bem_carrier_one_lane := $(CLOCKS_bem_carrier)
CLOCKS_darwen_bem_one_lane := $(CLOCKS_darwen_bem)
# the level whose constraints a level reads
base_level = $(patsubst %_one_lane,%,$(1))

# Layout stages in order, each run from flow/STAGE.tcl. A new stage is added here by name, and
# one that writes a view of each corner gets a CORNERS_ entry, so that it runs once for each.
STAGES ?= floorplan pdn place cts route finish
STAGES_bem_carrier ?= floorplan pdn place cts route eco finish abstract
# The top takes antenna diodes by ECO on its routed database (runs/mends-1.rst).
STAGES_darwen_bem ?= floorplan pdn place cts route diodes finish abstract
STAGES_bem_carrier_one_lane ?= $(STAGES_bem_carrier)
# The derivative's top sizes cells on its routed database until setup holds with the kit's
# later cell library too, as the partitions do (runs/closure-2.rst).
STAGES_darwen_bem_one_lane ?= floorplan pdn place cts route eco finish abstract
CORNERS_abstract ?= slow typ fast
ALL_STAGES = $(sort $(foreach level,$(LEVELS),$(STAGES_$(level))))

# final layout of each level, as the sign-off configurations name it
FINAL ?= final

design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
# the defines of a level's design file, as NAME=VALUE words
design_defines = $(shell $(PYTHON) -c 'import json, sys; \
    print(" ".join(f"{k}={v}" for k, v in (json.load(open(sys.argv[1])).get("defines") or {}).items()))' designs/$(1).json)

# each level is laid out from its own RTL in rtl/
layout_files = $(call design_files,$(1))

# Product whose own checks run: release 1.4 (two_lane) or the one-lane derivative (one_lane).
# The derivative's checks write to folders with the suffix _one_lane, so that both products
# can be checked side by side.
PRODUCTS := two_lane one_lane
PRODUCT ?= two_lane
ifeq ($(filter $(PRODUCT),$(PRODUCTS)),)
$(error PRODUCT is '$(PRODUCT)', not one of $(PRODUCTS))
endif
SUFFIX_two_lane :=
SUFFIX_one_lane := _one_lane
SUFFIX := $(SUFFIX_$(PRODUCT))
TOP := darwen_bem$(SUFFIX)
CARRIER := bem_carrier$(SUFFIX)
PRODUCT_LEVELS := $(CARRIER) $(TOP)
PRODUCT_DEFINES := $(call design_defines,$(TOP))

# each level's folder of final views, so that a later release can hand off another layout
$(foreach level,$(LEVELS),$(eval LEVEL_DIR_$(level) ?= $(BUILD)/$(level)))

# the product's final layouts, which its own checks and sign-off read
TOP_DIR := $(LEVEL_DIR_$(TOP))
CARRIER_DIR := $(LEVEL_DIR_$(CARRIER))
TOP_DONE := $(TOP_DIR)/stamps/$(lastword $(STAGES_$(TOP))).done

.DEFAULT_GOAL := all
include tools/tools.mk
include tools/verify.mk
include tools/lockstep.mk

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

$(BUILD)/$(1)/stamps/synth: FORCE $(BUILD)/macros/usable.txt \
    | $(BUILD)/$(1)/stamps
	$$(file >$$@.recipe,$$(value synthesize) $(BLACKBOXES_$(1)) $$(SYNTH_VERSION)$$(if $$(call design_defines,$(1)), defines: $$(call design_defines,$(1))))
	@$$(STAMP) inputs $$@ --text "files: $$(call layout_files,$(1))" $$@.recipe $$(call layout_files,$(1)) \
	    $$(SYNTH_SCRIPT) constraints/$$(call base_level,$(1)).synth.sdc constraints/$$(call base_level,$(1)).func.sdc $$(BUILD)/macros/slow.txt \
	    $$(BUILD)/macros/lef.txt $$(CELL_SLOW_LIB)

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/stamps/synth
	$$(call synthesize,$(1),$(BLACKBOXES_$(1)),$(BUILD)/$(1),$$(call layout_files,$(1)),constraints/$$(call base_level,$(1)).synth.sdc,$$(call design_defines,$(1)))

synth-$(1): $(BUILD)/$(1)/synth.v

$(BUILD)/$(1)/stamps/eq: FORCE $(BUILD)/$(1)/synth.v | $(BUILD)/$(1)/stamps
	$$(file >$$@.recipe,$$(value equivalence) $(BLACKBOXES_$(1)) $$(CLOCKS_$(1)) $$(EQUIV_VERSION)$$(if $$(call design_defines,$(1)), defines: $$(call design_defines,$(1))))
	@$$(STAMP) inputs $$@ $$@.recipe $$(BUILD)/$(1)/synth.v $$(call layout_files,$(1)) $$(EQUIV_FILES) \
	    $$(BUILD)/macros/slow.txt

$(BUILD)/$(1)/eq.pass: $(BUILD)/$(1)/stamps/eq
	$$(call equivalence,$(1),$(BLACKBOXES_$(1)),$(BUILD)/$(1),$$(call layout_files,$(1)),,,,$$(call design_defines,$(1)))
	echo "equivalence of $(1): pass" > $$@

eq-$(1): $(BUILD)/$(1)/eq.pass

# The last netlist of the layout, with its scan chains stitched, against the RTL. It is not
# remade here, so a level that has not been laid out fails for want of final.v.
$(BUILD)/$(1)/stamps/eq_final: FORCE $(BUILD)/$(1)/$(FINAL).v | $(BUILD)/$(1)/stamps
	$$(file >$$@.recipe,$$(value equivalence) $(BLACKBOXES_$(1)) $$(CLOCKS_$(1)) $$(EQUIV_VERSION)$$(if $$(call design_defines,$(1)), defines: $$(call design_defines,$(1))))
	@$$(STAMP) inputs $$@ $$@.recipe $$(BUILD)/$(1)/$(FINAL).v $$(call layout_files,$(1)) $$(EQUIV_FILES) \
	    $$(BUILD)/macros/slow.txt

$(BUILD)/$(1)/eq_final.pass: $(BUILD)/$(1)/stamps/eq_final
	$$(call equivalence,$(1),$(BLACKBOXES_$(1)),$(BUILD)/$(1),$$(call layout_files,$(1)),0,$(BUILD)/$(1)/$(FINAL).v,eq_final,$$(call design_defines,$(1)))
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
# netlist. At the top every stage reads the partition's views as well, since each one times
# the partitions through them.
flow_shared = $(filter-out $(foreach stage,$(ALL_STAGES),flow/$(stage).tcl flow/$(1)/$(stage).tcl), \
    $(wildcard flow/*.tcl flow/*.py flow/$(1)/* $(if $(filter-out $(1),$(call base_level,$(1))),flow/$(call base_level,$(1))/*)))
BLOCK_INPUTS_darwen_bem = --glob '$(BUILD)/bem_carrier/bem_carrier.lef' --glob '$(BUILD)/bem_carrier/bem_carrier_*.lib' \
    signoff/frozen/darwen_bem_1.1.def
BLOCK_INPUTS_darwen_bem_one_lane = --glob '$(BUILD)/bem_carrier_one_lane/bem_carrier_one_lane.lef' \
    --glob '$(BUILD)/bem_carrier_one_lane/bem_carrier_one_lane_*.lib' signoff/frozen/darwen_bem_1.1.def
TOP_AFTER_CARRIER ?= 1
FIRST_NEEDS_darwen_bem = $(if $(filter 1,$(TOP_AFTER_CARRIER)),$(BUILD)/bem_carrier/stamps/$(lastword $(STAGES_bem_carrier)).done)
FIRST_NEEDS_darwen_bem_one_lane = $(if $(filter 1,$(TOP_AFTER_CARRIER)),$(BUILD)/bem_carrier_one_lane/stamps/$(lastword $(STAGES_bem_carrier_one_lane)).done)

define stage_rules
$(BUILD)/$(1)/stamps/$(2).inputs: FORCE $(if $(3),$(BUILD)/$(1)/stamps/$(3).done,$(BUILD)/$(1)/synth.v $(FIRST_NEEDS_$(1))) \
    | $(BUILD)/$(1)/stamps
	$$(file >$$@.recipe,$$(value layout_stage) $$(LAYOUT_VERSION))
	@$$(STAMP) inputs $$@ $$@.recipe $(BLOCK_INPUTS_$(1)) flow/$(2).tcl $$(LAYOUT_HOOKS) \
	    $$(wildcard flow/$(1)/$(2).tcl) $$(call flow_shared,$(1)) constraints/$$(call base_level,$(1)).func.sdc \
	    constraints/$$(call base_level,$(1)).shift.sdc \
	    $(if $(3),$(BUILD)/$(1)/stamps/$(3).done,$(BUILD)/$(1)/synth.v $(BUILD)/macros/lef.txt)

$(BUILD)/$(1)/stamps/$(2).done: $(BUILD)/$(1)/stamps/$(2).inputs
	$$(call layout_stage,$(1),$(2))

$(1)-$(2): $(BUILD)/$(1)/stamps/$(2).done
.PHONY: $(1)-$(2)
endef

# each stage with the one before it
chain_stages = $(if $(2),$(eval $(call stage_rules,$(1),$(firstword $(2)),$(3)))$(call chain_stages,$(1),$(wordlist 2,99,$(2)),$(firstword $(2))))
$(foreach level,$(LEVELS),$(call chain_stages,$(level),$(STAGES_$(level)),))

$(foreach level,$(LEVELS),$(eval layout-$(level): $(level)-$(lastword $(STAGES_$(level)))))
layout: layout-bem_carrier layout-darwen_bem
layout-one-lane: layout-bem_carrier_one_lane layout-darwen_bem_one_lane
.PHONY: $(foreach level,$(LEVELS),layout-$(level)) layout-one-lane

# withdrawn macros in the netlists and in any final layout; the bad case must fail
check-withdrawn: check-withdrawn-bad $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth.v)
	$(PYTHON) scripts/check_withdrawn.py --withdrawn $(BUILD)/macros/withdrawn.txt $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth.v)
	$(if $(wildcard $(BUILD)/*/$(FINAL).gds $(TOP_DIR)/$(FINAL).gds),$(PYTHON_EXE) scripts/check_withdrawn.py --withdrawn $(BUILD)/macros/withdrawn.txt $(wildcard $(BUILD)/*/$(FINAL).gds $(TOP_DIR)/$(FINAL).gds))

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

# The derivative's bad cases: the partition held to a utilization target 2.9 points above its
# placed figure, and to a pending row that covers no miss; the top's placed DEF with a terminal
# SRAM's keep-out in front of u_carrier0's pins and one north pin out of release 1.1's order.
# Each must fail on its own item.
FLOORPLAN_BAD_ONE_LANE := $(CHECKS)/floorplan_bad_one_lane

define floorplan_bad_case
	status=0; $(MAKE) -s check-floorplan-$(1) CHECKS=$(FLOORPLAN_BAD_ONE_LANE)/$(2) FLOORPLAN_ENV="$(3)" \
	    > $(FLOORPLAN_BAD_ONE_LANE)/$(2).log 2>&1 || status=$$?; \
	grep -E '^(FAIL|check_floorplan)' $(FLOORPLAN_BAD_ONE_LANE)/$(2).log || true; \
	for item in $(4); do \
	    grep -q "^FAIL $$item:" $(FLOORPLAN_BAD_ONE_LANE)/$(2).log || { echo "check-floorplan-bad-one-lane: $$item did not fail in $(2)"; exit 1; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "check-floorplan-bad-one-lane: $(2) fails, as it must"; \
	else echo "check-floorplan-bad-one-lane: $(2) was not refused"; exit 1; fi
endef

check-floorplan-bad-one-lane:
	@mkdir -p $(FLOORPLAN_BAD_ONE_LANE)
	$(call floorplan_bad_case,bem_carrier_one_lane,utilization,FLOW_SETTINGS=tests/cases/floorplan_utilization_bad.tcl,utilization)
	$(call floorplan_bad_case,bem_carrier_one_lane,pending,FLOORPLAN_PENDING=tests/cases/floorplan_pending_stale,pending)
	sed -f tests/cases/top_floorplan_bad.sed $(BUILD)/darwen_bem_one_lane/4_place.def > $(FLOORPLAN_BAD_ONE_LANE)/top_4_place.def
	test $$(diff $(BUILD)/darwen_bem_one_lane/4_place.def $(FLOORPLAN_BAD_ONE_LANE)/top_4_place.def | grep -c '^>') -eq 2
	$(call floorplan_bad_case,darwen_bem_one_lane,top,CHECK_LAYOUT=$(FLOORPLAN_BAD_ONE_LANE)/top_4_place.def,pin_room_u_carrier0 pin_order_north)

.PHONY: check-flow-bad check-floorplan-bad check-floorplan-bad-one-lane

# Flat timing of the whole hierarchy: both final netlists, every partition copy with its
# parasitics, one corner a session, with the extraction that each level's abstract stage writes
# for that corner. It checks setup
# and hold slack, the insertion delay and skew over every sample-clock sink and the local skew
# at each SRAM. A corner that fails does not stop the others.
FLAT := $(BUILD)/flat_timing$(SUFFIX)
FLAT_CORNERS ?= slow typ fast
FLAT_CORNER ?= slow
KIT_CELL_LIB_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib

flat-timing-corner: $(TOP_DONE)
	$(call layout_check,$(TOP),scripts/flat_timing.tcl,$(TOP_DIR)/$(FINAL).odb,$(FLAT)/$(FLAT_CORNER)/flat_timing.log,,BUILD_DIR=$(TOP_DIR) FLAT_CORNER=$(FLAT_CORNER) FLAT_REPORT_DIR=$(FLAT)/$(FLAT_CORNER) \
	    FLAT_TOP=$(TOP) FLAT_BLOCK=$(CARRIER) FLAT_TOP_NETLIST=$(TOP_DIR)/$(FINAL).v FLAT_BLOCK_NETLIST=$(CARRIER_DIR)/$(FINAL).v \
	    FLAT_TOP_SPEF=$(TOP_DIR)/abstract_$(FLAT_CORNER).spef FLAT_BLOCK_SPEF=$(CARRIER_DIR)/abstract_$(FLAT_CORNER).spef \
	    FLAT_SDC=constraints/$(call base_level,$(TOP)).func.sdc $(FLAT_ENV))
	grep -E '^(corner|worst|clk_|boundary|reset)' $(FLAT)/$(FLAT_CORNER)/flat_timing.log

flat-timing: $(TOP_DONE)
	status=0; for corner in $(FLAT_CORNERS); do \
	    start=$$(date +%s); \
	    $(MAKE) -s flat-timing-corner FLAT_CORNER=$$corner || status=1; \
	    echo "flat timing at $$corner: $$(( $$(date +%s) - start )) s"; \
	done; exit $$status

# The planned reset trees of the top's final layout, in shift mode at the slow corner, where
# every reset pin hangs on them; the bad case holds them to a fanout of four and must fail.
reset-tree: $(TOP_DONE)
	$(call layout_check,$(TOP),scripts/reset_tree.tcl,$(TOP_DIR)/$(FINAL).odb,$(CHECKS)/$(TOP)/reset_tree.log,,BUILD_DIR=$(TOP_DIR) SDC_FILE=constraints/$(call base_level,$(TOP)).shift.sdc)
	grep -E '^reset_tree' $(CHECKS)/$(TOP)/reset_tree.log

reset-tree-bad: $(TOP_DONE)
	status=0; $(MAKE) -s reset-tree CHECKS=$(CHECKS)/reset_tree_bad RESET_TREE_MAX_FANOUT=4 > /dev/null 2>&1 || status=$$?; \
	grep -E '^(FAIL|reset_tree:)' $(CHECKS)/reset_tree_bad/$(TOP)/reset_tree.log || true; \
	if [ $$status -ne 0 ] && grep -q '^FAIL reset_tree .*more than 4' $(CHECKS)/reset_tree_bad/$(TOP)/reset_tree.log; \
	then echo "reset-tree-bad: the bad case fails, as it must"; \
	else echo "reset-tree-bad: the bad case was not refused"; exit 1; fi

.PHONY: reset-tree reset-tree-bad

# The same in shift mode, for the raw reset bounds of that mode among the rest
flat-timing-shift: $(TOP_DONE)
	$(MAKE) -s flat-timing FLAT=$(BUILD)/flat_timing_shift$(SUFFIX) \
	    FLAT_ENV="FLAT_SDC=constraints/$(call base_level,$(TOP)).shift.sdc $(FLAT_ENV)"

# The same with the kit's own cell library, a later revision than the platform's copy that the
# flow and sign-off read, at the corners that bound setup and hold.
flat-timing-kit-lib: $(TOP_DONE)
	$(MAKE) -s flat-timing FLAT=$(BUILD)/flat_timing_kit_lib$(SUFFIX) FLAT_CORNERS="slow fast" \
	    FLAT_ENV="FLAT_CELL_LIB_DIR=$(KIT_CELL_LIB_DIR) $(FLAT_ENV)"

# The bad cases: the same layout at the slow corner held to limits it cannot meet, a corner
# whose parasitics are missing, and a small case whose partition clocks a register 2.2 ns late.
# Each must fail.
flat-timing-bad: $(TOP_DONE)
	@mkdir -p $(FLAT)/bad_case
	status=0; $(MAKE) -s flat-timing FLAT=$(FLAT)/bad_case FLAT_CORNERS=slow \
	    FLAT_ENV="FLAT_LATENCY_LIMIT=1.0 FLAT_SKEW_LIMIT=0.05 FLAT_LOCAL_SKEW_LIMIT=0.001 FLAT_RESET_MARGIN=7.8" > $(FLAT)/bad_case.log 2>&1 || status=$$?; \
	grep -E '^(FAIL|flat timing)' $(FLAT)/bad_case/slow/flat_timing.log || true; \
	for line in 'FAIL: insertion delay' 'FAIL: skew' 'FAIL: .*local skew' 'FAIL: reset bound from rst_sample_n' 'flat timing: FAIL'; do \
	    grep -q -- "^$$line" $(FLAT)/bad_case/slow/flat_timing.log || { echo "flat-timing-bad: no line '$$line'"; exit 1; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "flat-timing-bad: the bad case fails, as it must"; \
	else echo "flat-timing-bad: the bad case was not refused"; exit 1; fi
	status=0; $(MAKE) -s flat-timing FLAT=$(FLAT)/bad_spef FLAT_CORNERS=fast \
	    FLAT_ENV="FLAT_BLOCK_SPEF=$(FLAT)/bad_spef/missing/abstract_fast.spef" > $(FLAT)/bad_spef.log 2>&1 || status=$$?; \
	grep -E '^FAIL' $(FLAT)/bad_spef/fast/flat_timing.log || true; \
	grep -q '^FAIL: no file .*/missing/abstract_fast.spef' $(FLAT)/bad_spef/fast/flat_timing.log \
	    || { echo "flat-timing-bad: no line for the missing parasitics"; exit 1; }; \
	if [ $$status -ne 0 ]; then echo "flat-timing-bad: the missing parasitics fail, as they must"; \
	else echo "flat-timing-bad: the missing parasitics were not refused"; exit 1; fi
	status=0; $(MAKE) -s flat-timing FLAT=$(FLAT)/bad_late FLAT_CORNERS=fast \
	    FLAT_ENV="FLAT_TOP=flat_top FLAT_BLOCK=flat_block FLAT_TOP_NETLIST=tests/cases/flat_late_top.v \
	    FLAT_BLOCK_NETLIST=tests/cases/flat_late_block.v FLAT_SDC=tests/cases/flat_late.sdc FLAT_CLOCKS=clk_sample FLAT_PARASITICS=0" \
	    > $(FLAT)/bad_late.log 2>&1 || status=$$?; \
	grep -E '^(FAIL|flat timing)' $(FLAT)/bad_late/fast/flat_timing.log || true; \
	grep -q '^FAIL: hold slack' $(FLAT)/bad_late/fast/flat_timing.log || { echo "flat-timing-bad: no line 'FAIL: hold slack'"; exit 1; }; \
	if [ $$status -ne 0 ]; then echo "flat-timing-bad: the late partition clock fails, as it must"; \
	else echo "flat-timing-bad: the late partition clock was not refused"; exit 1; fi

.PHONY: flat-timing flat-timing-corner flat-timing-shift flat-timing-kit-lib flat-timing-bad

# Clock latency of the flat hierarchy by level, branch and sink kind, at one corner. A report;
# it fails on inputs it cannot read and on a register named as a read-port register that hangs
# on no skew buffer.
SPREAD := $(BUILD)/clock_spread$(SUFFIX)
SPREAD_CORNER ?= slow

clock-spread: $(TOP_DONE)
	$(call layout_check,$(TOP),scripts/clock_spread.tcl,$(TOP_DIR)/$(FINAL).odb,$(SPREAD)/$(SPREAD_CORNER)/clock_spread.log,,BUILD_DIR=$(TOP_DIR) SPREAD_CORNER=$(SPREAD_CORNER) SPREAD_REPORT_DIR=$(SPREAD)/$(SPREAD_CORNER) \
	    SPREAD_TOP=$(TOP) SPREAD_BLOCK=$(CARRIER) SPREAD_TOP_NETLIST=$(TOP_DIR)/$(FINAL).v SPREAD_BLOCK_NETLIST=$(CARRIER_DIR)/$(FINAL).v \
	    SPREAD_TOP_SPEF=$(TOP_DIR)/abstract_$(SPREAD_CORNER).spef SPREAD_BLOCK_SPEF=$(CARRIER_DIR)/abstract_$(SPREAD_CORNER).spef \
	    SPREAD_SDC=constraints/$(call base_level,$(TOP)).func.sdc $(SPREAD_ENV))
	grep -E '^(corner|clk_sample sinks|skew|  (latest|earliest) )' $(SPREAD)/$(SPREAD_CORNER)/clock_spread.log

# The small case of tests/cases: two copies of a partition with one SRAM, its skew buffer and a
# clock gate, and a register named as a read-port register on the gated net.
SPREAD_CASE_ENV := SPREAD_TOP=spread_top SPREAD_BLOCK=spread_block SPREAD_TOP_NETLIST=tests/cases/clock_spread_top.v \
    SPREAD_BLOCK_NETLIST=tests/cases/clock_spread_block.v SPREAD_SDC=tests/cases/clock_spread.sdc

clock-spread-case:
	$(call layout_check,spread_top,scripts/clock_spread.tcl,tests/cases/clock_spread_top.v,$(SPREAD)/$(SPREAD_CASE)/clock_spread.log,,SPREAD_REPORT_DIR=$(SPREAD)/$(SPREAD_CASE) $(SPREAD_CASE_ENV) $(SPREAD_ENV))

# The bad cases: the small case with its parasitics missing, and as it is. Each must fail.
clock-spread-bad:
	@mkdir -p $(SPREAD)
	status=0; $(MAKE) -s clock-spread-case SPREAD_CASE=bad_spef \
	    SPREAD_ENV="SPREAD_TOP_SPEF=$(SPREAD)/bad_spef/missing/abstract_slow.spef SPREAD_BLOCK_SPEF=$(SPREAD)/bad_spef/missing/abstract_slow.spef" \
	    > $(SPREAD)/bad_spef.log 2>&1 || status=$$?; \
	grep -E '^FAIL' $(SPREAD)/bad_spef/clock_spread.log || true; \
	grep -q '^FAIL: no file .*/missing/abstract_slow.spef' $(SPREAD)/bad_spef/clock_spread.log \
	    || { echo "clock-spread-bad: no line for the missing parasitics"; exit 1; }; \
	if [ $$status -ne 0 ]; then echo "clock-spread-bad: the missing parasitics fail, as they must"; \
	else echo "clock-spread-bad: the missing parasitics were not refused"; exit 1; fi
	status=0; $(MAKE) -s clock-spread-case SPREAD_CASE=bad_read_port SPREAD_ENV=SPREAD_PARASITICS=0 \
	    > $(SPREAD)/bad_read_port.log 2>&1 || status=$$?; \
	grep -E '^(FAIL|clock_spread)' $(SPREAD)/bad_read_port/clock_spread.log || true; \
	grep -q '^FAIL: .*bank_word\[2\]/CLK is named as a read-port register' $(SPREAD)/bad_read_port/clock_spread.log \
	    || { echo "clock-spread-bad: no line for the register off its skew buffer"; exit 1; }; \
	if [ $$status -ne 0 ]; then echo "clock-spread-bad: the register off its skew buffer fails, as it must"; \
	else echo "clock-spread-bad: the register off its skew buffer was not refused"; exit 1; fi

.PHONY: clock-spread clock-spread-case clock-spread-bad

# Worst setup paths of a level by class, at the slow corner: the final layout with its
# extracted parasitics, or a placed stage with SURVEY_STAGE=4_place. SURVEY_ENV may name the
# kit's cell library (SURVEY_CELL_LIB_DIR). A report, not a check.
SURVEY_STAGE ?= final
survey_env = SURVEY_ODB=$(SURVEY_STAGE).odb SDC_FILE=constraints/$(call base_level,$(1)).func.sdc \
    $(if $(filter final,$(SURVEY_STAGE)),SURVEY_PROPAGATED=1 SURVEY_SPEF=$(BUILD)/$(1)/abstract_slow.spef) $(SURVEY_ENV)

path-survey-%:
	$(call layout_check,$*,scripts/path_survey.tcl,$(BUILD)/$*/$(SURVEY_STAGE).odb,$(CHECKS)/$*/path_survey_$(SURVEY_STAGE).log,$(CHECKS)/$*/path_survey_$(SURVEY_STAGE).txt,$(call survey_env,$*))
	grep -E '^(class|endpoints|worst)' $(CHECKS)/$*/path_survey_$(SURVEY_STAGE).txt

# Sign-off: early checks of the constraints on the placed DEF, and whole runs. The DEF carries
# the stitched scan chains, so unconstrained endpoints and exceptions are judged on them too.
# It is not remade here: a level that has not been placed fails.
$(foreach level,$(LEVELS),$(eval EARLY_INPUT_$(level) ?= $(BUILD)/$(level)/4_place.def))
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

# The whole sign-off of a product: both its levels from the sources to GDS, the command at each
# level (the partition first, since the top reads its report) and the product's own checks, each
# with its bad case: the verify set, flat timing at each corner in both modes and with both cell
# library revisions, the strict antenna deck on the merged GDS, the hand-off views with their
# checks, the bench faults, the lockstep, the release tests, the reset trees and the final
# netlists' equivalence. The top's flat DRC takes about 14 GB a job, so it runs with fewer jobs.
SIGNOFF_JOBS_darwen_bem ?= 4
SIGNOFF_JOBS_darwen_bem_one_lane ?= 4

# Bad cases whose inputs are the same for both products run with release 1.4's checks only.
# The derivative has no check-lef or check-views: its outline and pins are new in release 1.5,
# and no earlier release handed off its views, so there is nothing frozen to hold them to.
# Its abstracts are held to its own layout by check-abstract in make handoff.
OWN_CHECKS_two_lane := antenna-strict-bad check-abstract-bad check-lef-bad check-views-bad
OWN_CHECKS_one_lane := workload-bad
OWN_CHECKS = verify flat-timing flat-timing-shift flat-timing-kit-lib flat-timing-bad clock-spread clock-spread-bad \
    antenna-strict handoff \
    model-timing-bad resolve-sdc-bad $(OWN_CHECKS_$(PRODUCT)) bench-bad lockstep lockstep-bad release-tests \
    release-tests-bad walk-lag walk-lag-bad reset-tree reset-tree-bad eq-final-$(CARRIER) eq-final-$(TOP)

# One check at a time within a product, because several of them read what an earlier one
# wrote (the hand-off views) or share a folder.
.NOTPARALLEL: own-checks verify
own-checks: $(OWN_CHECKS)

# Both products, one after the other; with make -j2 they run side by side, since each product
# writes to its own folders. The macro list comes first because both read it.
define product_rules
signoff-$(subst _,-,$(1)): macros
	$$(MAKE) PRODUCT=$(1) $$(foreach level,bem_carrier$(SUFFIX_$(1)) darwen_bem$(SUFFIX_$(1)),layout-$$(level))
	$$(MAKE) PRODUCT=$(1) signoff-bem_carrier$(SUFFIX_$(1))
	$$(MAKE) PRODUCT=$(1) signoff-darwen_bem$(SUFFIX_$(1))
	$$(MAKE) PRODUCT=$(1) own-checks

own-checks-$(subst _,-,$(1)):
	$$(MAKE) PRODUCT=$(1) own-checks

.PHONY: signoff-$(subst _,-,$(1)) own-checks-$(subst _,-,$(1))
endef
$(foreach product,$(PRODUCTS),$(eval $(call product_rules,$(product))))

signoff: macros .WAIT $(foreach product,$(PRODUCTS),signoff-$(subst _,-,$(product)))

.PHONY: signoff own-checks

# The bad cases of the dac_controls run: SWAP_IQ applied ahead of INVERT_Q, and the port controls
# taken straight from CTRL, a sample ahead of SHIFT. Each must fail.
BENCH_BAD := $(CHECKS)/bench_bad$(SUFFIX)
bench_top = $(shell $(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' $(BENCH_DESIGN))

define bench_bad_case
	@mkdir -p $(BENCH_BAD)/$(1)
	sed -f tests/cases/$(1).sed rtl/bem_combiner.sv > $(BENCH_BAD)/$(1)/bem_combiner.sv
	cmp -s rtl/bem_combiner.sv $(BENCH_BAD)/$(1)/bem_combiner.sv && { echo "$(1): the fault did not apply"; exit 1; } || true
	$(call bench_run,$(BENCH_BAD)/$(1),$(patsubst rtl/bem_combiner.sv,$(BENCH_BAD)/$(1)/bem_combiner.sv,$(call design_files,$(TOP))) $(call bench_field,files) $(addprefix -I ,$(call bench_field,inc)),$(bench_top),+test=dac_controls +period_ns=7.142,bench)
	grep -E 'BENCH (PASS|FAIL)' $(BENCH_BAD)/$(1)/bench.log | cut -c1-240 || tail -5 $(BENCH_BAD)/$(1)/bench.log
	grep -q 'BENCH FAIL' $(BENCH_BAD)/$(1)/bench.log && ! grep -q 'BENCH PASS' $(BENCH_BAD)/$(1)/bench.log \
	    || { echo "$(1): not refused"; exit 1; }
	echo "$(1): fails, as it must"

endef

bench-bad:
	$(foreach case,dac_controls_swap_first dac_controls_no_stage,$(call bench_bad_case,$(case)))
.PHONY: bench-bad

# The derivative workload's own checks, each against a copy of the tests with one value changed:
# chains with no room where a lane changes terminal, and a busy bar above its least busy lane.
# The copy's folder comes first on the include path. Each must fail with its message.
define workload_bad_case
	@mkdir -p $(BENCH_BAD)/$(1)
	sed -f tests/cases/$(1).sed tb/darwen_bem_tests.svh > $(BENCH_BAD)/$(1)/darwen_bem_tests.svh
	cmp -s tb/darwen_bem_tests.svh $(BENCH_BAD)/$(1)/darwen_bem_tests.svh && { echo "$(1): the change did not apply"; exit 1; } || true
	$(call bench_run,$(BENCH_BAD)/$(1),$(call design_files,$(TOP)) $(call bench_field,files) -I $(BENCH_BAD)/$(1) $(addprefix -I ,$(call bench_field,inc)),$(bench_top),+test=workload +period_ns=7.142,bench)
	grep -E 'BENCH (PASS|FAIL)' $(BENCH_BAD)/$(1)/bench.log | cut -c1-240 || tail -5 $(BENCH_BAD)/$(1)/bench.log
	grep -q 'BENCH FAIL.*$(2)' $(BENCH_BAD)/$(1)/bench.log && ! grep -q 'BENCH PASS' $(BENCH_BAD)/$(1)/bench.log \
	    || { echo "$(1): not refused"; exit 1; }
	echo "$(1): fails, as it must"

endef

workload-bad:
	@test "$(PRODUCT)" = one_lane || { echo "workload-bad: the checks are the one-lane workload's (PRODUCT=one_lane)"; exit 1; }
	$(call workload_bad_case,workload_one_lane_tight,lost bursts)
	$(call workload_bad_case,workload_one_lane_busy_bar,below release 1.4)
.PHONY: workload-bad

# Walk lag: every bench run beside a monitor of the scheduler's terminal reads, held to the
# latest processing cycles of the specification (section Walk and cut-off). In the bad case the
# bound for an entry that follows another is 7 cycles, and the walk_rate test reaches 8.
WALK_LAG := $(CHECKS)/walk_lag$(SUFFIX)
WALK_LAG_BAD_RUN := test_plan256_walk_rate
walk_lag_files = $(call design_files,$(TOP)) $(call bench_field,files) $(addprefix -I ,$(call bench_field,inc)) \
    tests/walk_lag_tb.sv
walk_lag_args = $(call lockstep_plusargs,$(1)) +period_ns=$(LOCKSTEP_PERIOD_NS)

$(WALK_LAG)/runs/%.log: FORCE
	@test -n "$(call lockstep_plusargs,$*)" || { echo "walk lag: no bench run named $*"; exit 1; }
	$(call bench_run,$(WALK_LAG)/runs,$(walk_lag_files),walk_lag_tb,$(call walk_lag_args,$*),$*)

.PHONY: walk-lag walk-lag-bad
walk-lag: $(foreach run,$(lockstep_run_names),$(WALK_LAG)/runs/$(run).log)
	@status=0; for run in $(lockstep_run_names); do \
	    log=$(WALK_LAG)/runs/$$run.log; \
	    line=$$(grep -E '^WALK_LAG (PASS|FAIL)' $$log | tail -1); \
	    if grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log && echo "$$line" | grep -q '^WALK_LAG PASS'; then \
	        echo "walk lag $$run: pass, $$line"; \
	    else \
	        echo "walk lag $$run: FAIL, $${line:-no verdict}"; grep -m4 -E 'walk lag:|BENCH FAIL' $$log | cut -c1-240; \
	        status=1; \
	    fi; \
	done; exit $$status

walk-lag-bad:
	$(call bench_run,$(WALK_LAG)/bad,$(walk_lag_files),walk_lag_tb,$(call walk_lag_args,$(WALK_LAG_BAD_RUN)) +walk_lag_other=7,$(WALK_LAG_BAD_RUN))
	@grep -E '^(BENCH|WALK_LAG) (PASS|FAIL)' $(WALK_LAG)/bad/$(WALK_LAG_BAD_RUN).log | cut -c1-240 || tail -12 $(WALK_LAG)/bad/$(WALK_LAG_BAD_RUN).log
	@grep -m2 'walk lag:' $(WALK_LAG)/bad/$(WALK_LAG_BAD_RUN).log | cut -c1-240 || true
	@grep -q '^WALK_LAG FAIL' $(WALK_LAG)/bad/$(WALK_LAG_BAD_RUN).log && grep -q 'walk lag: .* above 7 for any other entry' $(WALK_LAG)/bad/$(WALK_LAG_BAD_RUN).log \
	    || { echo "walk lag bad case: not refused"; exit 1; }
	@echo "walk lag bad case: fails, as it must"

# testbench: in Verilator as sign-off runs it, or in the simulator directly
bench:
	$(SIGNOFF) run signoff/$(TOP).toml --only design,bench -j $(THREADS) --out $(BUILD)/signoff_bench/$(TOP)

sim:
	$(call simulate)

ci:
	bash .ci/run

clean:
	rm -rf $(BUILD)/macros $(foreach level,$(LEVELS),$(BUILD)/$(level)) $(BUILD)/signoff_early $(BUILD)/signoff_only $(BUILD)/signoff_bench $(foreach product,$(PRODUCTS),$(BUILD)/sim$(SUFFIX_$(product)))

print-%:
	@echo $($*)

# Hand-off views: the merged top GDS, each level's abstract and timing models with the mean
# clock arrival that the top's port budgets count from, both levels' netlists, parasitics and
# constraints, the usable macro list and a manifest. Each corner's SPEF is the one its timing
# model was written from.
HANDOFF := $(BUILD)/handoff$(SUFFIX)
HANDOFF_CHECKS := $(CHECKS)/handoff$(SUFFIX)
HANDOFF_CORNERS := $(CORNERS_abstract)
# spare cells of the top: nine at each of 32 points
SPARE_CELLS := 288
SRAMS_USED := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
RCX_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

define merge_top
	$(PYTHON_EXE) scripts/merge_gds.py --top $(1) --top-cell $(TOP) \
	    --cells $(CARRIER_DIR)/$(FINAL).gds $(foreach m,$(SRAMS_USED),$(shell grep '/$(m).gds$$' $(BUILD)/macros/gds.txt)) \
	    --lef $(CARRIER_DIR)/$(CARRIER).lef $(foreach m,$(SRAMS_USED),$(shell grep '/$(m).lef$$' $(BUILD)/macros/lef.txt)) \
	    --out $(2)
endef

.PHONY: handoff handoff-arrival check-abstract check-abstract-bad model-timing model-timing-bad
handoff: $(foreach level,$(PRODUCT_LEVELS),layout-$(level))
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	$(call merge_top,$(TOP_DIR)/$(FINAL).gds,$(HANDOFF)/$(TOP).gds)
	$(PYTHON_EXE) scripts/check_withdrawn.py --withdrawn $(BUILD)/macros/withdrawn.txt $(HANDOFF)/$(TOP).gds
	$(foreach level,$(PRODUCT_LEVELS),cp $(LEVEL_DIR_$(level))/$(level).lef $(HANDOFF)/ && cp $(LEVEL_DIR_$(level))/$(FINAL).v $(HANDOFF)/$(level).v && \
	    $(foreach corner,$(HANDOFF_CORNERS),cp $(LEVEL_DIR_$(level))/$(level)_$(corner).lib $(HANDOFF)/ && \
	    cp $(LEVEL_DIR_$(level))/abstract_$(corner).spef $(HANDOFF)/$(level)_$(corner).spef &&)) true
	cp $(BUILD)/macros/usable.txt $(HANDOFF)/
	$(MAKE) -s $(foreach level,$(PRODUCT_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(level).$(mode).sdc))
	$(MAKE) -s handoff-arrival
	$(PYTHON) scripts/spare_cells.py --def $(TOP_DIR)/$(FINAL).def --expect $(SPARE_CELLS) \
	    --expect-used 0 --out $(HANDOFF)/$(TOP)_spares.txt --used $(HANDOFF)/$(TOP)_spares_used.txt
	$(MAKE) -s check-abstract model-timing $(filter check-lef,$(FROZEN_CHECKS_$(PRODUCT)))
	$(PYTHON) scripts/handoff_manifest.py --folder $(HANDOFF) --levels $(PRODUCT_LEVELS) --corners $(HANDOFF_CORNERS) \
	    --note "parasitics: the kit's extraction rules ($(notdir $(RCX_RULES))) give one corner; each level's SPEF is that extraction with the capacitance unit at 1.12 pF for slow (maximum RC), 1 pF for typ and 0.88 pF for fast (minimum RC), resistance nominal, as sign-off scales the same rules" \
	    --note "timing models: one session a corner, from the routed database with its own extraction; the top's reads the partition's model of the same corner" \
	    --note "port budgets of $(TOP) met on $(TOP)_slow.lib with $(TOP)_slow_arrival.txt (make model-timing$(if $(SUFFIX), PRODUCT=$(PRODUCT)))" \
	    --note "constraints: each level's SDC of each mode as the timer holds it on the routed database, with the register that each port budget counts from named" \
	    --out $(HANDOFF)/MANIFEST.txt
	cat $(HANDOFF)/MANIFEST.txt
	$(if $(filter check-views,$(FROZEN_CHECKS_$(PRODUCT))),$(MAKE) -s check-views)

# Release 1.4's views against the frozen ones of release 1.0 (below). The derivative has none.
FROZEN_CHECKS_two_lane := check-lef check-views
FROZEN_CHECKS_one_lane :=

# Each level's constraints of each mode as the timer holds them on the routed database, with
# the register that each port budget counts from named, so that they read without the procedure
# that chooses it. RESOLVE_ENV may name another SDC (RESOLVE_SDC) for the bad case.
HANDOFF_MODES := func shift

$(HANDOFF)/%.sdc: FORCE
	$(call layout_check,$(basename $*),scripts/resolve_sdc.tcl,$(LEVEL_DIR_$(basename $*))/$(FINAL).odb,$(HANDOFF_CHECKS)/resolve_$*.log,$@,BUILD_DIR=$(LEVEL_DIR_$(basename $*)) \
	    SDC_MODE=$(subst .,,$(suffix $*)) SDC_FILE=constraints/$(call base_level,$(basename $*))$(suffix $*).sdc $(RESOLVE_ENV))

# The bad case: constraints with no port budget against the clock tree must be refused.
resolve-sdc-bad:
	@mkdir -p $(HANDOFF_CHECKS)/resolve_bad
	status=0; $(MAKE) -s $(HANDOFF_CHECKS)/resolve_bad/$(CARRIER).func.sdc HANDOFF=$(HANDOFF_CHECKS)/resolve_bad \
	    RESOLVE_ENV=RESOLVE_SDC=tests/cases/flat_late.sdc > $(HANDOFF_CHECKS)/resolve_bad.log 2>&1 || status=$$?; \
	grep '^FAIL resolve_sdc' $(HANDOFF_CHECKS)/resolve_bad.log || true; \
	if [ $$status -ne 0 ] && grep -q '^FAIL resolve_sdc: no port delay' $(HANDOFF_CHECKS)/resolve_bad.log; \
	then echo "resolve-sdc-bad: the bad case fails, as it must"; \
	else echo "resolve-sdc-bad: the bad case was not refused (exit $$status)"; exit 1; fi

.PHONY: resolve-sdc-bad

# The mean clock arrival at the top's registers, at each corner, from the same extraction as
# its timing model. The top's port budgets count from it, and the model's arcs from the clock port.
handoff-arrival:
	for corner in $(HANDOFF_CORNERS); do \
	    $(MAKE) -s $(HANDOFF)/$(TOP)_$${corner}_arrival.txt || exit 1; \
	done

$(HANDOFF)/$(TOP)_%_arrival.txt: FORCE
	$(call layout_check,$(TOP),scripts/clock_arrival.tcl,$(TOP_DIR)/$(FINAL).odb,$(HANDOFF_CHECKS)/clock_arrival_$*.log,$@,BUILD_DIR=$(TOP_DIR) CORNER=$* SDC_FILE=constraints/$(call base_level,$(TOP)).func.sdc)
	grep '^clock_arrival' $(HANDOFF_CHECKS)/clock_arrival_$*.log

# Each level's LEF against its final DEF: the same pins, and at the top every TopMetal2 keep-out
# beside the straps under the abstract's obstructions.
check-abstract:
	$(PYTHON) scripts/check_abstract.py --lef $(HANDOFF)/$(TOP).lef --def $(TOP_DIR)/$(FINAL).def \
	    --macro $(TOP) --keepout-layer TopMetal2
	$(PYTHON) scripts/check_abstract.py --lef $(HANDOFF)/$(CARRIER).lef --def $(CARRIER_DIR)/$(FINAL).def \
	    --macro $(CARRIER)

# Frozen views: the top's outline and pins of release 1.1 and its LEF pins of release 1.0, and
# the partition's outline, pins and LEF pins of release 1.0, each against a committed reference
# in signoff/frozen.
FROZEN := signoff/frozen
FROZEN_START := $(FROZEN)/darwen_bem_1.1.def
CARRIER_FROZEN_START := $(FROZEN)/bem_carrier_1.0.def
LEF_PINS_REFERENCE := $(FROZEN)/darwen_bem_1.0_lef_pins.txt
CARRIER_PINS_REFERENCE := $(FROZEN)/bem_carrier_1.0_lef_pins.txt

.PHONY: frozen-extract frozen-extract-bem_carrier reference check-lef check-lef-bad check-views check-views-bad

# the frozen checks refuse another product, so that none seems to pass for it
frozen_product = @$(if $(filter-out two_lane,$(PRODUCT)),echo "$@: release 1.4's views alone and not PRODUCT=$(PRODUCT)"; exit 1,true)

# The start of sign-off's frozen check, from release 1.1's final top DEF (FROZEN_DEF), which
# make eco-layout wrote at commit 253cd6e.
frozen-extract:
	@test -n "$(FROZEN_DEF)" || { echo "frozen-extract: name release 1.1's final top DEF with FROZEN_DEF="; exit 1; }
	$(PYTHON) scripts/frozen_extract.py --def $(FROZEN_DEF) --release "1.1 (commit 253cd6e, make eco-layout)" \
	    --out $(FROZEN_START)

# The same for the partition, from release 1.0's final partition DEF (FROZEN_DEF), which a
# build of release 1.3 (commit c6259ee) gives unchanged.
frozen-extract-bem_carrier:
	@test -n "$(FROZEN_DEF)" || { echo "frozen-extract-bem_carrier: name release 1.0's final partition DEF with FROZEN_DEF="; exit 1; }
	$(PYTHON) scripts/frozen_extract.py --def $(FROZEN_DEF) --release "1.0 (commit ebfa6e8, rebuilt unchanged at commit c6259ee)" \
	    --target frozen-extract-bem_carrier --out $(CARRIER_FROZEN_START)

# $(1): level, $(2): its LEF, $(3): the reference to write. The LEF must have the digest of
# the level's row in release 1.0's hand-off manifest.
define lef_reference
	listed=$$(awk '$$1 == "$(1).lef" { print $$NF }' $(REFERENCE_MANIFEST)); \
	actual=$$(sha256sum $(2) | cut -d' ' -f1); \
	if [ -z "$$listed" ] || [ "$$listed" != "$$actual" ]; then \
	    echo "reference: $(2) ($$actual) is not the $(1).lef of $(REFERENCE_MANIFEST) ($${listed:-no row})"; exit 1; \
	fi; \
	commit=$$(awk '$$1 == "commit" { print substr($$2, 1, 7) }' $(REFERENCE_MANIFEST)); \
	$(PYTHON) scripts/check_lef_pins.py --lef $(2) --macro $(1) \
	    --release "1.0 (commit $$commit, the $(1).lef row of its hand-off manifest)" --write $(3)
endef

# The release 1.0 LEF references, from its hand-off manifest (REFERENCE_MANIFEST) with the
# top's LEF (REFERENCE_LEF), the partition's (REFERENCE_CARRIER_LEF) or both
reference:
	@test -n "$(REFERENCE_MANIFEST)" -a -n "$(REFERENCE_LEF)$(REFERENCE_CARRIER_LEF)" \
	    || { echo "reference: name release 1.0's manifest with REFERENCE_MANIFEST= and its LEF with REFERENCE_LEF= or REFERENCE_CARRIER_LEF="; exit 1; }
	$(if $(REFERENCE_LEF),$(call lef_reference,darwen_bem,$(REFERENCE_LEF),$(LEF_PINS_REFERENCE)))
	$(if $(REFERENCE_CARRIER_LEF),$(call lef_reference,bem_carrier,$(REFERENCE_CARRIER_LEF),$(CARRIER_PINS_REFERENCE)))

# The top's LEF abstract, after make handoff, against release 1.0's size, class and pins
CHECK_LEF ?= $(HANDOFF)/darwen_bem.lef
check-lef:
	$(frozen_product)
	$(PYTHON) scripts/check_lef_pins.py --lef $(CHECK_LEF) --macro darwen_bem --reference $(LEF_PINS_REFERENCE)

# The bad cases: a copy of the LEF with one pin shape moved, one direction turned and one pin
# renamed, and a LEF that is missing. Each must fail.
LEF_BAD := $(HANDOFF_CHECKS)/lef_bad
check-lef-bad:
	$(frozen_product)
	@mkdir -p $(LEF_BAD)
	sed -f tests/cases/lef_pins_bad.sed $(CHECK_LEF) > $(LEF_BAD)/darwen_bem.lef
	cmp -s $(CHECK_LEF) $(LEF_BAD)/darwen_bem.lef && { echo "check-lef-bad: the bad case did not apply"; exit 1; } || true
	status=0; $(PYTHON) scripts/check_lef_pins.py --lef $(LEF_BAD)/darwen_bem.lef --macro darwen_bem \
	    --reference $(LEF_PINS_REFERENCE) > $(LEF_BAD)/bad_case.log 2>&1 || status=$$?; \
	cat $(LEF_BAD)/bad_case.log; \
	for line in 'FAIL darwen_bem pin ahb_haddr\[0\]: shapes differ, was Metal2 1348.22 2671.74 1348.42 2672.46, is Metal2 1348.7 ' \
	    'FAIL darwen_bem pin dac_valid: direction was OUTPUT, is INPUT' 'FAIL darwen_bem pin scan_out\[19\]: missing from the LEF' \
	    'FAIL darwen_bem pin scan_out\[20\]: not in the reference' '^check_lef_pins: FAIL (4 differences)'; do \
	    grep -q -- "$$line" $(LEF_BAD)/bad_case.log || { echo "check-lef-bad: no line '$$line'"; exit 1; }; \
	done; \
	if [ $$status -eq 1 ]; then echo "check-lef-bad: the bad case fails, as it must"; \
	else echo "check-lef-bad: the bad case was not refused (exit $$status)"; exit 1; fi
	status=0; $(PYTHON) scripts/check_lef_pins.py --lef $(LEF_BAD)/missing/darwen_bem.lef --macro darwen_bem \
	    --reference $(LEF_PINS_REFERENCE) > $(LEF_BAD)/missing.log 2>&1 || status=$$?; \
	cat $(LEF_BAD)/missing.log; \
	if [ $$status -eq 1 ] && grep -q '^FAIL darwen_bem LEF: .*missing/darwen_bem.lef' $(LEF_BAD)/missing.log; \
	then echo "check-lef-bad: the missing LEF fails, as it must"; \
	else echo "check-lef-bad: the missing LEF was not refused (exit $$status)"; exit 1; fi

# The partition's LEF abstract, after make handoff, against release 1.0's class, origin, size
# and pins, which the top's floorplan places it by. Its other views are new in release 1.4.
CHECK_CARRIER_LEF ?= $(HANDOFF)/bem_carrier.lef
check-views:
	$(frozen_product)
	$(PYTHON) scripts/check_lef_pins.py --lef $(CHECK_CARRIER_LEF) --macro bem_carrier --reference $(CARRIER_PINS_REFERENCE)

# The bad cases: a copy of the partition's LEF one row taller, with one pin shape moved and one
# pin renamed, and a LEF that is missing. Each must fail.
CARRIER_LEF_BAD := $(HANDOFF_CHECKS)/carrier_lef_bad
check-views-bad:
	$(frozen_product)
	@mkdir -p $(CARRIER_LEF_BAD)
	sed -f tests/cases/carrier_lef_pins_bad.sed $(CHECK_CARRIER_LEF) > $(CARRIER_LEF_BAD)/bem_carrier.lef
	cmp -s $(CHECK_CARRIER_LEF) $(CARRIER_LEF_BAD)/bem_carrier.lef && { echo "check-views-bad: the bad case did not apply"; exit 1; } || true
	status=0; $(PYTHON) scripts/check_lef_pins.py --lef $(CARRIER_LEF_BAD)/bem_carrier.lef --macro bem_carrier \
	    --reference $(CARRIER_PINS_REFERENCE) > $(CARRIER_LEF_BAD)/bad_case.log 2>&1 || status=$$?; \
	cat $(CARRIER_LEF_BAD)/bad_case.log; \
	for line in 'FAIL bem_carrier size: was 1098.72 x 1316.7, is 1098.72 x 1320.48' \
	    'FAIL bem_carrier pin desc_data\[0\]: shapes differ, was Metal3 1098 1035.62 1098.72 1035.82, is Metal3 1098 1036.04 ' \
	    'FAIL bem_carrier pin scan_out\[3\]: missing from the LEF' 'FAIL bem_carrier pin scan_out\[4\]: not in the reference' \
	    '^check_lef_pins: FAIL (4 differences)'; do \
	    grep -q -- "$$line" $(CARRIER_LEF_BAD)/bad_case.log || { echo "check-views-bad: no line '$$line'"; exit 1; }; \
	done; \
	if [ $$status -eq 1 ]; then echo "check-views-bad: the bad case fails, as it must"; \
	else echo "check-views-bad: the bad case was not refused (exit $$status)"; exit 1; fi
	status=0; $(PYTHON) scripts/check_lef_pins.py --lef $(CARRIER_LEF_BAD)/missing/bem_carrier.lef --macro bem_carrier \
	    --reference $(CARRIER_PINS_REFERENCE) > $(CARRIER_LEF_BAD)/missing.log 2>&1 || status=$$?; \
	cat $(CARRIER_LEF_BAD)/missing.log; \
	if [ $$status -eq 1 ] && grep -q '^FAIL bem_carrier LEF: .*missing/bem_carrier.lef' $(CARRIER_LEF_BAD)/missing.log; \
	then echo "check-views-bad: the missing LEF fails, as it must"; \
	else echo "check-views-bad: the missing LEF was not refused (exit $$status)"; exit 1; fi

# The bad case: an abstract that lacks a pin and leaves a keep-out past the outline uncovered.
check-abstract-bad:
	@mkdir -p $(HANDOFF_CHECKS)
	status=0; $(PYTHON) scripts/check_abstract.py --lef tests/cases/abstract_bad.lef --def tests/cases/abstract_bad.def \
	    --macro abstract_bad --keepout-layer TopMetal2 > $(HANDOFF_CHECKS)/abstract_bad_case.log 2>&1 || status=$$?; \
	cat $(HANDOFF_CHECKS)/abstract_bad_case.log; \
	for line in 'FAIL abstract_bad abstract: pins differ from the layout, missing scan_in' \
	    'FAIL abstract_bad abstract: 1 of 2 TopMetal2 keep-outs are not covered'; do \
	    grep -q -- "$$line" $(HANDOFF_CHECKS)/abstract_bad_case.log || { echo "check-abstract-bad: no line '$$line'"; exit 1; }; \
	done; \
	if [ $$status -eq 1 ]; then echo "check-abstract-bad: the bad case fails, as it must"; \
	else echo "check-abstract-bad: the bad case was not refused (exit $$status)"; exit 1; fi

# Port budgets on the top's slow timing model, read alone in a one-cell wrapper as the chip
# team reads it, with the mean clock arrival handed off beside it.
MODEL_LIB ?= $(HANDOFF)/$(TOP)_slow.lib
MODEL_ARRIVAL ?= $(HANDOFF)/$(TOP)_slow_arrival.txt
MODEL_CHECKS ?= $(HANDOFF_CHECKS)/model_timing
model-timing:
	$(call layout_check,$(TOP),scripts/model_timing.tcl,$(MODEL_LIB),$(MODEL_CHECKS)/model_timing.log,$(MODEL_CHECKS)/model_timing.rpt,MODEL_BLOCK=$(TOP) MODEL_ARRIVAL=$(MODEL_ARRIVAL) $(MODEL_ENV))
	cat $(MODEL_CHECKS)/model_timing.rpt

# The bad cases: budgets that leave the DAC stream 1 ns after the mean arrival and name a port
# that the top lacks, and a model that is missing. Each must fail.
model-timing-bad:
	@mkdir -p $(HANDOFF_CHECKS)
	status=0; $(MAKE) -s model-timing MODEL_CHECKS=$(HANDOFF_CHECKS)/model_bad_budgets \
	    MODEL_ENV=MODEL_BUDGETS=tests/cases/model_budgets_bad.tcl > $(HANDOFF_CHECKS)/model_bad_budgets.log 2>&1 || status=$$?; \
	grep -E '^(FAIL|dac_out|interface)' $(HANDOFF_CHECKS)/model_bad_budgets/model_timing.log || true; \
	for line in 'FAIL dac_out: setup slack -' 'FAIL ncr_strobe: port ncr_strobe matches nothing' 'FAIL model_timing:'; do \
	    grep -q -- "^$$line" $(HANDOFF_CHECKS)/model_bad_budgets/model_timing.log || { echo "model-timing-bad: no line '$$line'"; exit 1; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "model-timing-bad: the cut budgets fail, as they must"; \
	else echo "model-timing-bad: the cut budgets were not refused"; exit 1; fi
	status=0; $(MAKE) -s model-timing MODEL_CHECKS=$(HANDOFF_CHECKS)/model_missing \
	    MODEL_LIB=$(HANDOFF_CHECKS)/model_missing/$(TOP)_slow.lib > $(HANDOFF_CHECKS)/model_missing.log 2>&1 || status=$$?; \
	grep -E '^FAIL' $(HANDOFF_CHECKS)/model_missing/model_timing.log || true; \
	grep -q '^FAIL model_timing: no file .*model_missing/$(TOP)_slow.lib' $(HANDOFF_CHECKS)/model_missing/model_timing.log \
	    || { echo "model-timing-bad: no line for the missing model"; exit 1; }; \
	if [ $$status -ne 0 ]; then echo "model-timing-bad: the missing model fails, as it must"; \
	else echo "model-timing-bad: the missing model was not refused"; exit 1; fi

# Layout pictures for the README, drawn from each level's final GDS with the kit's layer colours
LAYER_PROPERTIES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

.PHONY: pictures
pictures: $(foreach level,$(PRODUCT_LEVELS),layout-$(level))
	$(foreach level,$(PRODUCT_LEVELS),$(PYTHON_EXE) scripts/gds_picture.py $(BUILD)/$(level)/$(FINAL).gds \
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
	$$(call synthesize,bem_carrier,,$(LANE_COST)/lanes_$(1),$(LANE_COST)/lanes_$(1)/bem_pkg.sv $$(filter-out rtl/bem_pkg.sv,$$(call design_files,bem_carrier)),constraints/bem_carrier.synth.sdc)
endef
$(foreach lanes,$(LANE_COUNTS),$(eval $(call lane_cost_rules,$(lanes))))

.PHONY: lane-cost
lane-cost: $(foreach lanes,$(LANE_COUNTS),$(LANE_COST)/lanes_$(lanes)/synth.v) $(BUILD)/bem_carrier/synth.v
	for folder in $(foreach lanes,$(LANE_COUNTS),$(LANE_COST)/lanes_$(lanes)) $(BUILD)/bem_carrier; do \
	    echo "$$folder $$(grep -E '^(standard_cells|standard_cells_without_buffers|cell_area) ' $$folder/synth_counts.txt | tr '\n' ' ')"; \
	done

# Antennas across the partition edge. The kit's antenna deck counts any diffusion on a net as
# protection, even one joined only through a higher metal, so it passes a partition input
# whose gate takes the top's wire before the diode is reached. The strict copy is written from
# the installed deck into the build folder at every run: a layer's area counts unless a
# diffusion is joined at or below that layer. It reads the top's merged GDS, partitions and
# SRAMs inside, in about 15 minutes at 4 threads.
ANTENNA := $(BUILD)/antenna$(SUFFIX)
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
KLAYOUT ?= klayout

$(ANTENNA)/antenna_strict.drc: FORCE
	@mkdir -p $(ANTENNA)
	sed -e "s/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ \"d\" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/" \
	    -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $@.new
	test $$(grep -c "put('has_diode', 0)" $@.new) -eq 1
	test $$(grep -c '{ "d" => diode, var =>' $@.new) -eq 1
	test $$(grep -c 'area(d) > 0.16 ? 0 : area(#{var})' $@.new) -eq 1
	test $$(grep -c "^script_dir = '" $@.new) -eq 1
	mv $@.new $@

# $(1): deck, $(2): GDS, $(3): top cell, $(4): report without extension
define antenna_run
	$(KLAYOUT) -b -r $(1) -rd input=$(abspath $(2)) -rd topcell=$(3) -rd report=$(abspath $(4)).lyrdb \
	    -rd threads=$(THREADS) > $(4).log 2>&1 || { tail -20 $(4).log; exit 1; }
endef

antenna-strict: $(ANTENNA)/antenna_strict.drc $(TOP_DONE)
	$(call antenna_run,$<,$(TOP_DIR)/$(FINAL).gds,$(TOP),$(ANTENNA)/$(TOP))
	$(PYTHON) scripts/antenna_markers.py $(ANTENNA)/$(TOP).lyrdb > $(ANTENNA)/$(TOP).markers \
	    || { head -50 $(ANTENNA)/$(TOP).markers; exit 1; }
	cat $(ANTENNA)/$(TOP).markers

# The bad case: a gate on a long Metal1 wire whose diffusion is joined through Metal2. The
# kit's deck passes it and the strict copy must report it.
antenna-strict-bad: $(ANTENNA)/antenna_strict.drc
	$(PYTHON_EXE) tests/cases/antenna_driver_above.py $(ANTENNA)/bad_case.gds
	$(call antenna_run,$(ANTENNA_DECKS)/antenna.drc,$(ANTENNA)/bad_case.gds,antenna_driver_above,$(ANTENNA)/bad_case_kit)
	$(call antenna_run,$<,$(ANTENNA)/bad_case.gds,antenna_driver_above,$(ANTENNA)/bad_case_strict)
	$(PYTHON) scripts/antenna_markers.py $(ANTENNA)/bad_case_kit.lyrdb
	status=0; $(PYTHON) scripts/antenna_markers.py $(ANTENNA)/bad_case_strict.lyrdb > $(ANTENNA)/bad_case.markers || status=$$?; \
	cat $(ANTENNA)/bad_case.markers; \
	if [ $$status -eq 1 ] && grep -q '^MARKER Ant.b_Metal1 in antenna_driver_above' $(ANTENNA)/bad_case.markers; \
	then echo "antenna-strict-bad: the bad case fails, as it must"; \
	else echo "antenna-strict-bad: the bad case was not refused (exit $$status)"; exit 1; fi

.PHONY: antenna-strict antenna-strict-bad
