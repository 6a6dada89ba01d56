# Release 1.3: STATUS.SAT_SEEN as a metal-only change on release 1.2's final top, included by
# the Makefile. The top's own checks and sign-off read the layout in TOP_DIR.

ECO := $(BUILD)/eco
TOP_DIR := $(ECO)/darwen_bem
TOP_DONE := $(TOP_DIR)/abstract.done
ECO_START := $(BUILD)/darwen_bem/$(FINAL).odb
ECO_TABLE := eco/sat_seen.conn
ECO_LAYERS := Metal2-Metal4
ECO_NEAR := 1.0
ECO_SCRIPTS := eco/common.tcl eco/patch.tcl eco/route_held.tcl eco/splice_def.py eco/load_routes.tcl eco/settings.tcl

$(TOP_DIR)/stamps:
	mkdir -p $@

# release 1.3's RTL synthesized as the top is: sign-off's reference for the change
$(TOP_DIR)/stamps/synth: FORCE $(BUILD)/macros/usable.txt | $(TOP_DIR)/stamps
	$(file >$@.recipe,$(value synthesize) $(BLACKBOXES_darwen_bem) $(SYNTH_VERSION))
	@$(STAMP) inputs $@ --text "files: $(call design_files,darwen_bem)" $@.recipe $(call design_files,darwen_bem) \
	    $(SYNTH_SCRIPT) constraints/darwen_bem.func.sdc $(BUILD)/macros/slow.txt $(BUILD)/macros/lef.txt $(CELL_SLOW_LIB)

$(TOP_DIR)/synth.v: $(TOP_DIR)/stamps/synth
	$(call synthesize,darwen_bem,$(BLACKBOXES_darwen_bem),$(TOP_DIR),$(call design_files,darwen_bem),constraints/darwen_bem.func.sdc)

# The spare cells are connected and the touched nets lose their wires; those nets are routed
# in a scratch session with every other net held. Their wiring is spliced into the patched DEF
# and written into the patched database, the two must agree, and the finish stage writes the
# final views from the database.
define eco_layout
	$(call layout_script,darwen_bem,$(TOP_DIR),eco/patch.tcl,$(TOP_DIR)/patch.log,ECO_START=$(ECO_START) ECO_TABLE=$(ECO_TABLE) ECO_NEW_NETS='sat_*')
	$(call layout_script,darwen_bem,$(TOP_DIR),eco/route_held.tcl,$(TOP_DIR)/route.log,ECO_LAYERS=$(ECO_LAYERS) ECO_NEAR=$(ECO_NEAR))
	grep -h '^eco:' $(TOP_DIR)/patch.log $(TOP_DIR)/route.log | grep -v '^eco: new net'
	$(PYTHON) eco/splice_def.py --patched $(TOP_DIR)/eco_patched.def --routed $(TOP_DIR)/eco_routed_scratch.def \
	    --nets $(TOP_DIR)/eco_touched.txt --near $(TOP_DIR)/eco_near_nets.txt --changed $(TOP_DIR)/eco_changed.txt \
	    --out $(TOP_DIR)/eco_routed.def
	$(call layout_script,darwen_bem,$(TOP_DIR),eco/load_routes.tcl,$(TOP_DIR)/load.log,)
	grep -h '^eco:' $(TOP_DIR)/load.log
	diff -q <(sed -n '/^NETS /,/^END NETS/p' $(TOP_DIR)/6_eco.def) <(sed -n '/^NETS /,/^END NETS/p' $(TOP_DIR)/eco_routed.def) \
	    || { echo "eco: the database's nets differ from the spliced DEF"; exit 1; }
	$(call layout_script,darwen_bem,$(TOP_DIR),flow/finish.tcl,$(TOP_DIR)/finish.log,SDC_FILE=constraints/darwen_bem.func.sdc FLOW_SETTINGS=eco/settings.tcl)
endef

$(TOP_DIR)/stamps/eco: FORCE $(BUILD)/darwen_bem/stamps/finish.done | $(TOP_DIR)/stamps
	$(file >$@.recipe,$(value eco_layout) $(value layout_script) $(LAYOUT_VERSION) $(ECO_LAYERS) $(ECO_NEAR))
	@$(STAMP) inputs $@ $@.recipe $(BUILD)/darwen_bem/stamps/finish.done $(ECO_TABLE) $(ECO_SCRIPTS) flow/common.tcl \
	    flow/finish.tcl $(wildcard flow/darwen_bem/*) constraints/darwen_bem.func.sdc $(BLOCK_INPUTS_darwen_bem)

$(TOP_DIR)/$(FINAL).odb: $(TOP_DIR)/stamps/eco
	rm -f $@
	$(eco_layout)

# one timing view a session, each corner alone
define eco_abstract_rules
$(TOP_DIR)/abstract_$(1).done: $(TOP_DIR)/$(FINAL).odb
	$$(call layout_script,darwen_bem,$(TOP_DIR),flow/abstract.tcl,$(TOP_DIR)/abstract_$(1).log,CORNER=$(1) SDC_FILE=constraints/darwen_bem.func.sdc FLOW_SETTINGS=eco/settings.tcl)
	touch $$@
endef
$(foreach corner,$(CORNERS_abstract),$(eval $(call eco_abstract_rules,$(corner))))

$(TOP_DONE): $(foreach corner,$(CORNERS_abstract),$(TOP_DIR)/abstract_$(corner).done)
	touch $@

eco-layout: $(TOP_DONE) $(TOP_DIR)/synth.v
.PHONY: eco-layout

# Equivalence of the change's final netlist with release 1.3's RTL. The bad case is release
# 1.2's final netlist, which must differ from it (exit 1, not equal).
eco-eq: $(TOP_DIR)/$(FINAL).odb
	$(call equivalence,darwen_bem,$(BLACKBOXES_darwen_bem),$(TOP_DIR),$(call design_files,darwen_bem),0,$(TOP_DIR)/$(FINAL).v,eq_final)
	echo "equivalence of the change's final netlist with release 1.3's RTL: pass"

eco-eq-bad: $(BUILD)/darwen_bem/stamps/finish.done
	$(call equivalence,darwen_bem,$(BLACKBOXES_darwen_bem),$(TOP_DIR),$(call design_files,darwen_bem),1,$(BUILD)/darwen_bem/$(FINAL).v,eq_bad)
	echo "equivalence bad case: release 1.2's final netlist differs from release 1.3's RTL, as it must"

.PHONY: eco-eq eco-eq-bad

# Slack of the new paths at slow and fast (clamp, clearing write, read-back, scan link). The
# bad case is release 1.2's final layout, which has none of them.
define eco_paths
	$(call layout_check,darwen_bem,eco/paths.tcl,$(1)/$(FINAL).odb,$(ECO)/paths$(2)/$(3).log,,BUILD_DIR=$(1) CORNER=$(3) SDC_FILE=constraints/darwen_bem.func.sdc)
	grep -E '^eco_path' $(ECO)/paths$(2)/$(3).log
endef

eco-paths: $(TOP_DONE)
	$(call eco_paths,$(TOP_DIR),,slow)
	$(call eco_paths,$(TOP_DIR),,fast)

eco-paths-bad: $(BUILD)/darwen_bem/stamps/abstract.done
	status=0; $(MAKE) -s eco-paths-run-bad > $(ECO)/paths_bad.log 2>&1 || status=$$?; \
	grep -E '^(FAIL|eco_paths)' $(ECO)/paths_bad/slow.log || true; \
	if [ $$status -ne 0 ] && grep -q '^FAIL eco_paths: no max path for clamp_to_flag' $(ECO)/paths_bad/slow.log; \
	then echo "eco-paths-bad: the bad case fails, as it must"; \
	else echo "eco-paths-bad: the bad case was not refused"; exit 1; fi

eco-paths-run-bad:
	$(call eco_paths,$(BUILD)/darwen_bem,_bad,slow)

.PHONY: eco-paths eco-paths-bad eco-paths-run-bad

# The picture of the change for the README: cells as their LEF pins, the changed nets' wires
# and the used spares outlined, over the combiner and the register block
ECO_PICTURE_WINDOW := 1200 1270 1500 1900

eco-picture: $(TOP_DONE)
	$(PYTHON) scripts/spare_cells.py --def $(TOP_DIR)/$(FINAL).def --expect $(SPARE_CELLS) --expect-used $(SPARES_USED) \
	    --out $(ECO)/spares.txt --used $(ECO)/spares_used.txt
	$(PYTHON_EXE) eco/picture.py --def $(TOP_DIR)/$(FINAL).def --nets $(TOP_DIR)/eco_changed.txt --used $(ECO)/spares_used.txt \
	    --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	    $(BUILD)/bem_carrier/bem_carrier.lef $$(cat $(BUILD)/macros/lef.txt) --window $(ECO_PICTURE_WINDOW) \
	    --layer-properties $(LAYER_PROPERTIES) --hide Metal1 --width 420 --png doc/images/darwen_bem_sat_seen.png
.PHONY: eco-picture

# The change's final netlist is committed as eco/darwen_bem_final.v.gz, generated by
# make eco-layout from eco/sat_seen.conn and the scripts above (gzip -n -9 of
# build/eco/darwen_bem/final.v). The check compares the built netlist with it; its bad case is
# release 1.2's final netlist, which must differ.
ECO_NETLIST := eco/darwen_bem_final.v.gz

eco-netlist: $(TOP_DIR)/$(FINAL).odb
	gzip -dc $(ECO_NETLIST) | cmp -s - $(TOP_DIR)/$(FINAL).v \
	    || { echo "eco-netlist: $(TOP_DIR)/$(FINAL).v differs from $(ECO_NETLIST)"; exit 1; }
	echo "eco-netlist: the built netlist equals $(ECO_NETLIST)"

eco-netlist-bad: $(BUILD)/darwen_bem/stamps/finish.done
	gzip -dc $(ECO_NETLIST) | cmp -s - $(BUILD)/darwen_bem/$(FINAL).v \
	    && { echo "eco-netlist-bad: release 1.2's netlist was not told apart"; exit 1; } || true
	echo "eco-netlist-bad: release 1.2's netlist differs, as it must"

# the committed netlist written again from the build
eco-netlist-update: $(TOP_DIR)/$(FINAL).odb
	gzip -n -9 -c $(TOP_DIR)/$(FINAL).v > $(ECO_NETLIST)

.PHONY: eco-netlist eco-netlist-bad eco-netlist-update
