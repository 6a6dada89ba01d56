# Tool commands, included by the Makefile

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# Versions go into the stamps, so that a new tool redoes its steps.
SYNTH_VERSION := $(shell $(GATESYN) --version 2>/dev/null | head -1)
LAYOUT_VERSION := $(shell $(LAYPNR) --version 2>/dev/null | head -1)
EQUIV_VERSION := $(shell $(EQCHECK) --version 2>/dev/null | head -1)

SYNTH_SCRIPT := tools/synth.tcl
LAYOUT_HOOKS := tools/layout_hooks.tcl
EQUIV_FILES := tools/eqcheck.yaml.in tools/remove_ports.py
EQUIV_BUDGET_S ?= 3600
CELL_SLOW_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# synthesis of top $(1) with the black boxes $(2) into folder $(3), from the RTL files $(4) and
# constraints $(5), with the defines $(6) (NAME=VALUE words)
define synthesize
	@mkdir -p $(3)
	printf '%s\n' $(4) > $(3)/rtl.f
	rm -rf $(3)/synth_stages
	MACRO_DIR=$(BUILD)/macros THREADS=$(THREADS) SYNTH_DEFINES='$(6)' $(GATESYN) $(SYNTH_SCRIPT) $(1) $(3)/rtl.f $(5) $(3) $(2) \
	    > $(3)/synth.log 2>&1 || { tail -30 $(3)/synth.log; exit 1; }
	grep -E '^(Warning|Error|Note: \[FLOW-04[0-6]\])' $(3)/synth.log | cut -c1-240 || true
	$(PYTHON) scripts/check_withdrawn.py --withdrawn $(BUILD)/macros/withdrawn.txt $(3)/synth.v
endef

# one layout stage $(2) of level $(1), once for each corner of CORNERS_$(2) if it has any
define layout_stage
	@mkdir -p $(BUILD)/$(1)/stamps
	touch $(BUILD)/$(1)/stamps/$(2).start
	for corner in $(or $(CORNERS_$(2)),all); do \
	    log=$(BUILD)/$(1)/$(2)$$([ $$corner = all ] || echo _$$corner).log; \
	    CORNER=$$([ $$corner = all ] || echo $$corner) DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) THREADS=$(THREADS) TOOL_HOOKS=$(LAYOUT_HOOKS) \
	        NETLIST=$(BUILD)/$(1)/synth.v SDC_FILE=constraints/$(call base_level,$(1)).func.sdc PYTHON_EXE=$(PYTHON_EXE) \
	        $(LAYPNR) -exit -no_init -threads $(THREADS) -log $$log flow/$(2).tcl > /dev/null \
	        || { tail -30 $$log; exit 1; }; \
	done
	$(STAMP) outputs $@ --since $(BUILD)/$(1)/stamps/$(2).start $(BUILD)/$(1)
endef

# a layout script $(3) of level $(1) in folder $(2), logged to $(4), with the further settings $(5)
define layout_script
	@mkdir -p $(2)
	DESIGN=$(1) BUILD_DIR=$(2) THREADS=$(THREADS) PYTHON_EXE=$(PYTHON_EXE) TOOL_HOOKS=$(LAYOUT_HOOKS) $(5) \
	    $(LAYPNR) -exit -no_init -threads $(THREADS) -log $(4) $(3) > /dev/null || { tail -30 $(4); exit 1; }
endef

# A check script $(2) on level $(1)'s layout $(3), logged to $(4), with CHECK_REPORT set to $(5)
# and the further settings $(6) in its environment. The script ends with a non-zero exit on a failure.
define layout_check
	@mkdir -p $(dir $(4))
	DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) THREADS=$(THREADS) CHECK_LAYOUT=$(3) CHECK_REPORT=$(5) TOOL_HOOKS=$(LAYOUT_HOOKS) $(6) \
	    PYTHON_EXE=$(PYTHON_EXE) $(LAYPNR) -exit -no_init -threads $(THREADS) -log $(4) $(2) > /dev/null \
	    || { tail -40 $(4); echo "$(notdir $(2)) on $(1): FAIL"; exit 1; }
	grep -E '^(PASS|FAIL|check_)' $(4) || true
endef

# Equivalence of a netlist in folder $(3) (synth.v unless $(6) names another) with top $(1)'s RTL
# files $(4), black boxes $(2) and clocks CLOCKS_$(1), worked in $(3)/$(7) (eq unless given); the
# check passes on exit $(5), 0 unless given, with the defines $(8) (NAME=VALUE words). The checker refuses paths through links and inputs in
# its own folder, so it runs in the real folder and reads from the work folder below it. Scan
# outputs come off both sides, and scan_en is held at 0, which takes the stitched chains out.
define equivalence
	rm -rf $(3)/$(or $(7),eq) && mkdir -p $(3)/$(or $(7),eq)
	$(GATESYN) ref --top $(1) --lib $(CELL_SLOW_LIB) $$(sed 's/^/--lib /' $(BUILD)/macros/slow.txt) \
	    $(foreach box,$(2),--blackbox $(box)) $(foreach define,$(8),-D $(define)) --remove-port scan_out \
	    --findings $(3)/$(or $(7),eq)/findings.txt -o $(3)/$(or $(7),eq)/ref.v $(4) > $(3)/$(or $(7),eq)/ref.log 2>&1 \
	    || { tail -20 $(3)/$(or $(7),eq)/ref.log; exit 1; }
	grep -E '^(x|z|undriven|full_case|parallel_case|latch|stop) ' $(3)/$(or $(7),eq)/findings.txt || true
	$(PYTHON) tools/remove_ports.py --top $(1) --port scan_out $(or $(6),$(3)/synth.v) $(3)/$(or $(7),eq)/net.v
	sed -e "s|@TOP@|$(1)|" -e "s|@CLOCKS@|$(CLOCKS_$(1))|" -e "s|@THREADS@|$(THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" \
	    -e "s|@DIR@|$(or $(7),eq)|g" \
	    -e "s|@LIBS@|'$(CELL_SLOW_LIB)'$$(sed "s/^/, '/; s/$$/'/" $(BUILD)/macros/slow.txt | tr -d '\n')|" \
	    tools/eqcheck.yaml.in > $(3)/$(or $(7),eq)/job.yaml
	cd $$(realpath $(3)); status=0; start=$$(date +%s); \
	    $(EQCHECK) --config $(or $(7),eq)/job.yaml > $(or $(7),eq)/eqcheck.out 2>&1 || status=$$?; \
	    echo "eqcheck: exit $$status after $$(( $$(date +%s) - start )) s" >> $(or $(7),eq)/eqcheck.out; \
	    grep -E 'Verdict|Found difference|diagnosis|^eqcheck: exit' $(or $(7),eq)/eqcheck.out | cut -c1-400 || true; \
	    if [ $$status -ne $(or $(5),0) ]; then echo "equivalence of $(1): FAIL (exit $$status)"; exit 1; fi
endef

# The bad case: a counter proved against a reference that subtracts must end with exit 1.
CLOCKS_eq_counter := 'clk_sample'
EQUIV_BAD := $(BUILD)/equivalence_bad_case

define equivalence_bad_case
	rm -rf $(EQUIV_BAD)
	$(call synthesize,eq_counter,,$(EQUIV_BAD),tests/cases/eq_counter.sv,tests/cases/eq_counter.sdc)
	$(call equivalence,eq_counter,,$(EQUIV_BAD),tests/cases/eq_counter_bad.sv,1)
	grep -q 'NOT-EQUIVALENT' $(EQUIV_BAD)/eq/eqcheck.out
	echo "equivalence bad case: fails, as it must"
endef

# The testbench in the simulator directly, one run for each plusargs entry of the product top's
# design file. Every compile of the RTL gets the product's defines.
BENCH_DESIGN := designs/$(TOP).json
SIM_DEFINES := $(addprefix +define+,$(PRODUCT_DEFINES))
SIM_DIR := $(BUILD)/sim$(SUFFIX)
CELL_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
bench_field = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"][sys.argv[2]]))' $(BENCH_DESIGN) $(1))

define simulate
	@mkdir -p $(SIM_DIR)
	printf '%s\n' $(SIM_DEFINES) $(call design_files,$(TOP)) $(call bench_field,files) $(addprefix -I ,$(call bench_field,inc)) \
	    -v $(CELL_VERILOG)/sg13g2_udp.v -v $(CELL_VERILOG)/sg13g2_stdcell.v \
	    -v $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v -y $(SRAM_VERILOG) +libext+.v -nospecify \
	    > $(SIM_DIR)/bench.f
	$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(BENCH_DESIGN) \
	| while read -r plusargs; do \
	    log=$(SIM_DIR)/$$(echo "$$plusargs" | tr -c 'A-Za-z0-9_\n' '_').log; \
	    $(POPPY) sim -f $(SIM_DIR)/bench.f --top $$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' $(BENCH_DESIGN)) \
	        $$plusargs > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	    grep -q 'BENCH PASS' $$log || { tail -20 $$log; echo "simulation $$plusargs: no BENCH PASS"; exit 1; }; \
	    echo "simulation $$plusargs: pass"; \
	done
endef

# Every tool the build and CI call must be on PATH.
TOOL_COMMANDS := signoff gatesyn laypnr eqcheck poppy
.PHONY: check-tools
check-tools:
	@for tool in $(TOOL_COMMANDS); do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
