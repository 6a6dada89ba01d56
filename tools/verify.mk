# Checks that sign-off does not make: scan shift, reset from X and idle power, included by the Makefile

VERIFY := $(BUILD)/verify$(SUFFIX)
VERIFY_SEED ?= 1
OPENROAD ?= openroad
$(foreach level,$(LEVELS),$(eval VERIFY_NETLIST_$(level) ?= $(LEVEL_DIR_$(level))/$(FINAL).v))
$(foreach level,$(LEVELS),$(eval VERIFY_SPEF_$(level) ?= $(LEVEL_DIR_$(level))/$(FINAL).spef))
$(foreach level,$(LEVELS),$(eval VERIFY_LOG_$(level) ?= $(LEVEL_DIR_$(level))/place.log))
SIM_CELLS := -v $(CELL_VERILOG)/sg13g2_udp.v -v $(CELL_VERILOG)/sg13g2_stdcell.v \
    -v $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v -y $(SRAM_VERILOG) +libext+.v -nospecify

.PHONY: verify scan-shift-$(CARRIER) scan-shift-$(TOP) scan-shift-bad reset-x reset-x-bad power-ratio power-ratio-bad \
    power-ratio-bars-bad

verify: lane-latency lane-latency-bad carrier-bench-bad scan-shift-$(CARRIER) scan-shift-$(TOP) scan-shift-bad reset-x reset-x-bad \
    power-ratio power-ratio-bad power-ratio-bars-bad

# The chain lengths come from the netlist. Where the level's placement log is older than
# the netlist, so from the same run, its stitch summary must agree with them.
# $(1): folder, $(2): netlist, $(3): placement log, $(4): partition chain list or empty
define trace_chains
	@mkdir -p $(1)
	log=; if [ -f $(3) ] && [ $(3) -ot $(2) ]; then log="--log $(3)"; fi; \
	$(PYTHON) scripts/scan_chains.py $(2) $$log $(if $(4),--block $(4) --block-cell $(CARRIER)) --out $(1)/chains.txt --include $(1)/chains.svh
endef

# shift through the chains of the netlists $(2) in folder $(1), with defines $(3) besides the
# product's; passes on $(4) (0) or fails (1)
define scan_shift
	printf '%s\n' -I $(1) $(SIM_DEFINES) $(3) tests/scan_shift_tb.sv $(2) $(SIM_CELLS) > $(1)/scan.f
	status=0; $(POPPY) sim -f $(1)/scan.f --top scan_shift_tb --seed $(VERIFY_SEED) --threads $(THREADS) \
	    > $(1)/scan.log 2>&1 || status=$$?; \
	grep -E '^chain|SCAN SHIFT|ERROR' $(1)/scan.log || tail -20 $(1)/scan.log; \
	if [ $(or $(4),0) -eq 0 ]; then \
	    [ $$status -eq 0 ] && grep -q 'SCAN SHIFT PASS' $(1)/scan.log || { echo "scan shift in $(1): FAIL (exit $$status)"; exit 1; }; \
	else \
	    [ $$status -ne 0 ] && grep -q 'SCAN SHIFT FAIL' $(1)/scan.log || { echo "scan shift bad case: not refused (exit $$status)"; exit 1; }; \
	    echo "scan shift bad case: fails, as it must"; \
	fi
endef

scan-shift-$(CARRIER):
	$(call trace_chains,$(VERIFY)/$(CARRIER),$(VERIFY_NETLIST_$(CARRIER)),$(VERIFY_LOG_$(CARRIER)),)
	$(call scan_shift,$(VERIFY)/$(CARRIER),$(VERIFY_NETLIST_$(CARRIER)),,0)

# The top runs with the partition's netlist in each of its four instances, so its
# partition chains are shifted end to end through the top's wiring.
scan-shift-$(TOP):
	$(call trace_chains,$(VERIFY)/$(TOP)/carrier,$(VERIFY_NETLIST_$(CARRIER)),$(VERIFY_LOG_$(CARRIER)),)
	$(call trace_chains,$(VERIFY)/$(TOP),$(VERIFY_NETLIST_$(TOP)),$(VERIFY_LOG_$(TOP)),$(VERIFY)/$(TOP)/carrier/chains.txt)
	$(call scan_shift,$(VERIFY)/$(TOP),$(VERIFY_NETLIST_$(TOP)) $(VERIFY_NETLIST_$(CARRIER)),+define+SCAN_TOP,0)

# bad case: one flop of the partition loses its scan enable, which the tracer does not see
scan-shift-bad:
	@mkdir -p $(VERIFY)/scan_bad
	sed -f tests/cases/scan_enable_cut.sed $(VERIFY_NETLIST_$(CARRIER)) > $(VERIFY)/scan_bad/netlist.v
	$(call trace_chains,$(VERIFY)/scan_bad,$(VERIFY)/scan_bad/netlist.v,none,)
	$(call scan_shift,$(VERIFY)/scan_bad,$(VERIFY)/scan_bad/netlist.v,,1)

# reset from an all-X start on the RTL in folder $(1), from the files $(2); passes on $(3) (0) or fails (1)
define reset_x
	@mkdir -p $(1)
	printf '%s\n' $(SIM_DEFINES) tests/reset_x_tb.sv $(2) $(SIM_CELLS) > $(1)/rtl.f
	status=0; $(POPPY) sim -f $(1)/rtl.f --top reset_x_tb --seed $(VERIFY_SEED) --threads $(THREADS) \
	    > $(1)/rtl.log 2>&1 || status=$$?; \
	grep -E 'unknown at the start|X or Z|RESET X|ERROR' $(1)/rtl.log || tail -20 $(1)/rtl.log; \
	if [ $(3) -eq 0 ]; then \
	    [ $$status -eq 0 ] && grep -q 'RESET X PASS' $(1)/rtl.log || { echo "reset-x: FAIL (exit $$status)"; exit 1; }; \
	else \
	    [ $$status -ne 0 ] && grep -q 'RESET X FAIL' $(1)/rtl.log || { echo "reset-x bad case: not refused (exit $$status)"; exit 1; }; \
	    echo "reset-x bad case: fails, as it must"; \
	fi
endef

reset-x:
	$(call reset_x,$(VERIFY)/reset_x,$(call design_files,$(TOP)),0)

# bad case: the DAC valid register without its reset
reset-x-bad:
	@mkdir -p $(VERIFY)/reset_x_bad
	sed -f tests/cases/reset_x_lost_reset.sed rtl/bem_combiner.sv > $(VERIFY)/reset_x_bad/bem_combiner.sv
	cmp -s rtl/bem_combiner.sv $(VERIFY)/reset_x_bad/bem_combiner.sv && { echo "reset-x bad case: patch did not apply"; exit 1; } || true
	$(call reset_x,$(VERIFY)/reset_x_bad,$(patsubst rtl/bem_combiner.sv,$(VERIFY)/reset_x_bad/bem_combiner.sv,$(call design_files,$(TOP))),1)

# Idle and full-load activity of the whole design from the project bench's idle and workload
# runs, in a window of the same length, one file for the top's own signals and one for each
# partition, mapped by name onto the routed netlists. Arrays are dumped as well, because the
# scheduler keeps its payload store in one.
POWER := $(VERIFY)/power
POWER_WINDOW_CYCLES ?= 5000
POWER_RUNS := idle workload
POWER_SCOPE := power_activity_tb.bench.dut
POWER_PARTITIONS := u_carrier0 u_carrier1 u_carrier2 u_carrier3
VERIFY_BLOCK_LEF ?= $(CARRIER_DIR)/$(CARRIER).lef
VERIFY_BLOCK_LIB ?= $(CARRIER_DIR)/$(CARRIER)_typ.lib

# Bars of each product: the whole design's idle over full load, its full load and the top's own
# idle. Release 1.4's are tighter than the specification's 15%, release 1.3's figures scaled by
# 140 / 127.5 with 2% to 5% added. The derivative is held to 15% idle over full load. Its top
# logic is release 1.4's and its partitions have half the lanes, so release 1.4's full-load and
# top idle bars hold for it as they stand.
POWER_RATIO_LIMIT_two_lane := 0.10
POWER_RATIO_LIMIT_one_lane := 0.15
POWER_FULL_LIMIT_MW_two_lane := 207.0
POWER_FULL_LIMIT_MW_one_lane := 207.0
POWER_TOP_IDLE_LIMIT_MW_two_lane := 7.7
POWER_TOP_IDLE_LIMIT_MW_one_lane := 7.7
power_bars = RATIO_LIMIT=$(POWER_RATIO_LIMIT_$(PRODUCT)) FULL_LIMIT_MW=$(POWER_FULL_LIMIT_MW_$(PRODUCT)) \
    LEVEL_IDLE_LIMITS="$(TOP) $(POWER_TOP_IDLE_LIMIT_MW_$(PRODUCT))"

$(POWER)/%.activity: FORCE
	@mkdir -p $(POWER)
	printf '%s\n' $(SIM_DEFINES) $(call design_files,$(TOP)) $(call bench_field,files) $(addprefix -I ,$(call bench_field,inc)) \
	    tests/power_activity_tb.sv $(SIM_CELLS) > $(POWER)/$*.f
	$(POPPY) sim -f $(POWER)/$*.f --top power_activity_tb --seed $(VERIFY_SEED) --threads 1 +test=$* \
	    +vcd=$(POWER)/$*.vcd +vcd_arrays +window_cycles=$(POWER_WINDOW_CYCLES) > $(POWER)/$*.log 2>&1 \
	    || { tail -20 $(POWER)/$*.log; exit 1; }
	grep -q 'BENCH PASS' $(POWER)/$*.log || { tail -20 $(POWER)/$*.log; echo "power run $*: no BENCH PASS"; exit 1; }
	grep -q 'activity window closes' $(POWER)/$*.log || { echo "power run $*: the activity window did not close"; exit 1; }
	$(PYTHON) scripts/vcd_activity.py $(POWER)/$*.vcd --period-ns 7.142 \
	    --scope $(POWER_SCOPE) --out $(POWER)/$*.$(TOP).activity \
	    $(foreach part,$(POWER_PARTITIONS),--scope $(POWER_SCOPE).$(part) --out $(POWER)/$*.$(part).activity)
	printf '%s\n' $(POWER)/$*.$(TOP).activity $(foreach part,$(POWER_PARTITIONS),$(POWER)/$*.$(part).activity) > $@

# Standard-cell power of the four partitions and of the top's own cells from the runs $(2)
# (idle) and $(3) (full) into folder $(1), judged on their sums; passes on $(4) (0) or fails (1)
define power_ratio
	@mkdir -p $(1)
	DESIGN=$(CARRIER) NETLIST=$(VERIFY_NETLIST_$(CARRIER)) SPEF=$(VERIFY_SPEF_$(CARRIER)) \
	    SDC_FILE=constraints/$(call base_level,$(CARRIER)).func.sdc OUT_DIR=$(1) RESULTS=$(1)/$(CARRIER).results \
	    INSTANCES="$(foreach part,$(POWER_PARTITIONS),$(part):$(POWER)/$(2).$(part).activity:$(POWER)/$(3).$(part).activity)" \
	    MACRO_LEFS=$(BUILD)/macros/lef.txt MACRO_LIBS=$(BUILD)/macros/typ.txt \
	    $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/power_ratio.tcl > $(1)/$(CARRIER).log 2>&1 \
	    || { grep -E '^power_ratio|ERROR|Error' $(1)/$(CARRIER).log || tail -20 $(1)/$(CARRIER).log; exit 1; }
	DESIGN=$(TOP) NETLIST=$(VERIFY_NETLIST_$(TOP)) SPEF=$(VERIFY_SPEF_$(TOP)) \
	    SDC_FILE=constraints/$(call base_level,$(TOP)).func.sdc OUT_DIR=$(1) RESULTS=$(1)/$(TOP).results \
	    INSTANCES="top:$(POWER)/$(2).$(TOP).activity:$(POWER)/$(3).$(TOP).activity" \
	    MACRO_LEFS=$(BUILD)/macros/lef.txt MACRO_LIBS=$(BUILD)/macros/typ.txt \
	    BLOCK_LEFS=$(VERIFY_BLOCK_LEF) BLOCK_LIBS=$(VERIFY_BLOCK_LIB) \
	    $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/power_ratio.tcl > $(1)/$(TOP).log 2>&1 \
	    || { grep -E '^power_ratio|ERROR|Error' $(1)/$(TOP).log || tail -20 $(1)/$(TOP).log; exit 1; }
	grep -hE '^power_ratio' $(1)/$(CARRIER).log $(1)/$(TOP).log
	status=0; OUT_DIR=$(1) LEVEL_RESULTS="$(1)/$(CARRIER).results $(1)/$(TOP).results" $(power_bars) \
	    $(OPENROAD) -exit -no_init scripts/power_ratio.tcl > $(1)/ratio.log 2>&1 || status=$$?; \
	grep -E '^power_ratio|ERROR|Error' $(1)/ratio.log || tail -20 $(1)/ratio.log; \
	if [ $(4) -eq 0 ]; then \
	    [ $$status -eq 0 ] && grep -q 'standard-cell power .*: pass' $(1)/ratio.log || { echo "power-ratio: FAIL (exit $$status)"; exit 1; }; \
	else \
	    [ $$status -ne 0 ] && grep -q 'standard-cell power .*: FAIL' $(1)/ratio.log || { echo "power-ratio bad case: not refused (exit $$status)"; exit 1; }; \
	    echo "power-ratio bad case: fails, as it must"; \
	fi
endef

power-ratio: $(foreach run,$(POWER_RUNS),$(POWER)/$(run).activity)
	$(call power_ratio,$(POWER),idle,workload,0)

# bad case: the workload's activity given as idle
power-ratio-bad: $(foreach run,$(POWER_RUNS),$(POWER)/$(run).activity)
	$(call power_ratio,$(VERIFY)/power_bad,workload,idle,1)

# Bad cases of the bars themselves, on the results that power-ratio wrote: a top idle bar that
# names the other product's top, and a ratio bar that is not given. Neither may pass unjudged.
POWER_BARS_BAD := $(VERIFY)/power_bars_bad
power-ratio-bars-bad:
	@mkdir -p $(POWER_BARS_BAD)
	test -s $(POWER)/$(TOP).results || { echo "power-ratio-bars-bad: no results in $(POWER), run make power-ratio first"; exit 1; }
	status=0; OUT_DIR=$(POWER_BARS_BAD) LEVEL_RESULTS="$(POWER)/$(CARRIER).results $(POWER)/$(TOP).results" $(power_bars) \
	    LEVEL_IDLE_LIMITS="$(if $(SUFFIX),darwen_bem,darwen_bem_one_lane) $(POWER_TOP_IDLE_LIMIT_MW_$(PRODUCT))" \
	    $(OPENROAD) -exit -no_init scripts/power_ratio.tcl > $(POWER_BARS_BAD)/other_top.log 2>&1 || status=$$?; \
	grep -E '^power_ratio' $(POWER_BARS_BAD)/other_top.log || tail -20 $(POWER_BARS_BAD)/other_top.log; \
	[ $$status -ne 0 ] && grep -q '^power_ratio: FAIL, no results of level darwen_bem' $(POWER_BARS_BAD)/other_top.log \
	    || { echo "power-ratio-bars-bad: the other product's top was not refused (exit $$status)"; exit 1; }
	status=0; OUT_DIR=$(POWER_BARS_BAD) LEVEL_RESULTS="$(POWER)/$(CARRIER).results $(POWER)/$(TOP).results" $(power_bars) \
	    RATIO_LIMIT= $(OPENROAD) -exit -no_init scripts/power_ratio.tcl > $(POWER_BARS_BAD)/no_ratio.log 2>&1 || status=$$?; \
	grep -E '^power_ratio' $(POWER_BARS_BAD)/no_ratio.log || tail -20 $(POWER_BARS_BAD)/no_ratio.log; \
	[ $$status -ne 0 ] && grep -q '^power_ratio: FAIL, RATIO_LIMIT is not set' $(POWER_BARS_BAD)/no_ratio.log \
	    || { echo "power-ratio-bars-bad: the missing ratio bar was not refused (exit $$status)"; exit 1; }
	echo "power-ratio-bars-bad: both bad cases fail, as they must"

# Lane bench: waveform address to interpolator window, at most 4 cycles. The bad case asks for
# 2 cycles, which the design cannot meet, and must fail.
LANE := $(VERIFY)/lane
define lane_bench
	@mkdir -p $(LANE)
	printf '%s\n' $(SIM_DEFINES) model/bem_model_pkg.sv $(call design_files,$(CARRIER)) tests/lane_tb.sv $(SIM_CELLS) > $(LANE)/$(1).f
	$(POPPY) sim -f $(LANE)/$(1).f --top lane_tb --seed $(VERIFY_SEED) $(2) > $(LANE)/$(1).log 2>&1 || { tail -20 $(LANE)/$(1).log; exit 1; }
	grep -E 'latency|interpolator' $(LANE)/$(1).log || true
endef

.PHONY: lane-latency lane-latency-bad
lane-latency:
	$(call lane_bench,lane)
	tail -1 $(LANE)/lane.log | grep -q 'BENCH PASS' || { tail -20 $(LANE)/lane.log; echo "lane bench: no BENCH PASS"; exit 1; }

lane-latency-bad:
	$(call lane_bench,lane_bad,+limit=2)
	tail -1 $(LANE)/lane_bad.log | grep -q 'BENCH FAIL' || { echo "lane bench bad case: not refused"; exit 1; }
	echo "lane bench bad case: fails, as it must"

# Partition bench on a design whose lane range is held at 1: its reads of lanes 2 and 3 never
# end, so the lane_range run must fail.
CARRIER_BAD := $(VERIFY)/carrier_bad
.PHONY: carrier-bench-bad
carrier-bench-bad:
	@mkdir -p $(CARRIER_BAD)
	sed -f tests/cases/carrier_lane_range_stuck.sed rtl/bem_carrier.sv > $(CARRIER_BAD)/bem_carrier.sv
	cmp -s rtl/bem_carrier.sv $(CARRIER_BAD)/bem_carrier.sv && { echo "carrier bench bad case: patch did not apply"; exit 1; } || true
	printf '%s\n' $(SIM_DEFINES) model/bem_model_pkg.sv $(patsubst rtl/bem_carrier.sv,$(CARRIER_BAD)/bem_carrier.sv,$(call design_files,$(CARRIER))) \
	    tests/carrier_tb.sv $(SIM_CELLS) > $(CARRIER_BAD)/bench.f
	$(POPPY) sim -f $(CARRIER_BAD)/bench.f --top carrier_tb --seed $(VERIFY_SEED) +test=lane_range +period_ns=7.142 \
	    > $(CARRIER_BAD)/bench.log 2>&1 || true
	grep -E 'BENCH' $(CARRIER_BAD)/bench.log || tail -20 $(CARRIER_BAD)/bench.log
	grep -q 'BENCH FAIL' $(CARRIER_BAD)/bench.log && ! grep -q 'BENCH PASS' $(CARRIER_BAD)/bench.log \
	    || { echo "carrier bench bad case: not refused"; exit 1; }
	echo "carrier bench bad case: fails, as it must"

# One bench run in the simulator with the product's defines: folder $(1), files $(2) (with -I
# options), top $(3), plusargs $(4), log $(1)/$(5).log. Its verdict is the caller's to read.
define bench_run
	@mkdir -p $(1)
	printf '%s\n' $(SIM_DEFINES) $(2) $(SIM_CELLS) > $(1)/$(5).f
	$(POPPY) sim -f $(1)/$(5).f --top $(3) --seed $(VERIFY_SEED) $(4) > $(1)/$(5).log 2>&1 || true
endef
