# Release 1.3's top in lockstep with the RTL in rtl/, and the release tests, included by the Makefile

LOCKSTEP := $(BUILD)/lockstep$(SUFFIX)
LOCKSTEP_RELEASE ?= c6259ee
LOCKSTEP_RELEASE_DESIGN := designs/darwen_bem.json
LOCKSTEP_PREFIX := ref13_
LOCKSTEP_PERIOD_NS := 7.142

# The design may deliver the DAC stream (dac_i, dac_q, dac_valid) this many sample cycles
# after the reference. Every other output is still compared in every cycle.
LOCKSTEP_DAC_OFFSET ?= 0

# Lanes a carrier in the reference. The derivative is held to release 1.3 built with one lane,
# set in the extracted package; release 1.4 to release 1.3 as it stands.
LOCKSTEP_LANES_two_lane :=
LOCKSTEP_LANES_one_lane := 1
LOCKSTEP_LANES ?= $(LOCKSTEP_LANES_$(PRODUCT))

# Release 1.6's two mends (the walk's fetch rate and a correction's tag) are applied to the
# reference, so that the lockstep holds every other output to release 1.3. Set it empty for the
# reference as release 1.3 stands.
LOCKSTEP_MENDS ?= tests/cases/mends_1_6.patch

# release 1.3's sources

# Every file of the release's top is taken from its commit, and every module and package that
# those files declare gets the prefix, so that both tops and both copies of the partition
# elaborate side by side. The rename runs over whole words only.
$(LOCKSTEP)/ref/files.txt: FORCE
	@rm -rf $(LOCKSTEP)/ref && mkdir -p $(LOCKSTEP)/ref/source
	@git show $(LOCKSTEP_RELEASE):$(LOCKSTEP_RELEASE_DESIGN) \
	| $(PYTHON) -c 'import json, sys; print("\n".join(json.load(sys.stdin)["files"]))' > $(LOCKSTEP)/ref/sources.txt
	@while read -r file; do \
	    git show $(LOCKSTEP_RELEASE):$$file > $(LOCKSTEP)/ref/source/$$(basename $$file) || exit 1; \
	done < $(LOCKSTEP)/ref/sources.txt
	$(if $(LOCKSTEP_LANES),@test $$(grep -c 'localparam int LANES = [0-9]*;' $(LOCKSTEP)/ref/source/bem_pkg.sv) -eq 1 \
	    || { echo "lockstep: release $(LOCKSTEP_RELEASE)'s package has no single LANES line"; exit 1; })
	$(if $(LOCKSTEP_LANES),@sed -i 's/localparam int LANES = [0-9]*;/localparam int LANES = $(LOCKSTEP_LANES);/' $(LOCKSTEP)/ref/source/bem_pkg.sv)
	$(if $(LOCKSTEP_LANES),@grep -q 'localparam int LANES = $(LOCKSTEP_LANES);' $(LOCKSTEP)/ref/source/bem_pkg.sv \
	    && echo "release $(LOCKSTEP_RELEASE): LANES set to $(LOCKSTEP_LANES)")
	$(if $(LOCKSTEP_MENDS),@patch -p2 -s --no-backup-if-mismatch -d $(LOCKSTEP)/ref/source < $(LOCKSTEP_MENDS) \
	    && echo "release $(LOCKSTEP_RELEASE): $(LOCKSTEP_MENDS) applied" \
	    || { echo "lockstep: $(LOCKSTEP_MENDS) does not apply to release $(LOCKSTEP_RELEASE)"; exit 1; })
	@sed -nE 's/^[[:space:]]*(module|package)[[:space:]]+([A-Za-z_][A-Za-z0-9_]*).*/\2/p' $(LOCKSTEP)/ref/source/*.sv \
	| sort -u > $(LOCKSTEP)/ref/names.txt
	@sed 's/.*/s\/\\b&\\b\/$(LOCKSTEP_PREFIX)&\/g/' $(LOCKSTEP)/ref/names.txt > $(LOCKSTEP)/ref/rename.sed
	@while read -r file; do \
	    sed -f $(LOCKSTEP)/ref/rename.sed $(LOCKSTEP)/ref/source/$$(basename $$file) \
	        > $(LOCKSTEP)/ref/$(LOCKSTEP_PREFIX)$$(basename $$file) || exit 1; \
	    echo $(LOCKSTEP)/ref/$(LOCKSTEP_PREFIX)$$(basename $$file); \
	done < $(LOCKSTEP)/ref/sources.txt > $@.part
	@! grep -hE '^[[:space:]]*(module|package)[[:space:]]' $$(cat $@.part) | grep -vE '^[[:space:]]*(module|package)[[:space:]]+$(LOCKSTEP_PREFIX)' \
	    || { echo "lockstep: a declaration of release $(LOCKSTEP_RELEASE) kept its name"; exit 1; }
	@grep -qx darwen_bem $(LOCKSTEP)/ref/names.txt || { echo "lockstep: release $(LOCKSTEP_RELEASE) has no darwen_bem"; exit 1; }
	@echo "release $(LOCKSTEP_RELEASE): $$(wc -l < $@.part) files, $$(wc -l < $(LOCKSTEP)/ref/names.txt) modules and packages renamed"
	@git diff --quiet $(LOCKSTEP_RELEASE) -- rtl/ && echo "rtl/ equals release $(LOCKSTEP_RELEASE)" \
	    || { echo "rtl/ differs from release $(LOCKSTEP_RELEASE) in:"; git diff --stat $(LOCKSTEP_RELEASE) -- rtl/ | sed 's/^/  /'; }
	@mv $@.part $@

# One run for each plusargs entry of the design file, named after it (+test=idle gives test_idle)
lockstep_run_names = $(shell $(PYTHON) -c 'import json, re, sys; \
    print(" ".join(re.sub(r"\W+", "_", p).strip("_") for p in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(BENCH_DESIGN))
lockstep_run_count = $(shell $(PYTHON) -c 'import json, sys; print(len(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(BENCH_DESIGN))
lockstep_plusargs = $(shell $(PYTHON) -c 'import json, re, sys; \
    print(*[p for p in json.load(open(sys.argv[1]))["bench"]["plusargs"] if re.sub(r"\W+", "_", p).strip("_") == sys.argv[2]][:1])' \
    $(BENCH_DESIGN) $(1))

# design files $(1) beside the reference, with the project bench and the lockstep wrapper
lockstep_files = $(1) $$(cat $(LOCKSTEP)/ref/files.txt) $(call bench_field,files) $(addprefix -I ,$(call bench_field,inc)) \
    tests/lockstep_tb.sv

# plusargs of bench run $(1) with DAC offset $(2)
lockstep_args = $(call lockstep_plusargs,$(1)) +period_ns=$(LOCKSTEP_PERIOD_NS) +dac_offset=$(2)

# Verdict of the lockstep logs in folder $(1) for runs $(2): each must hold the bench's own
# BENCH PASS and a LOCKSTEP PASS over a nonzero number of cycles.
define lockstep_verdict
	(status=0; for run in $(2); do \
	    log=$(1)/$$run.log; \
	    if [ ! -s $$log ]; then echo "lockstep $$run: FAIL, no log"; status=1; continue; fi; \
	    bench=$$(grep -c '^BENCH PASS' $$log || true); \
	    line=$$(grep -E '^LOCKSTEP (PASS|FAIL)' $$log | tail -1); \
	    if [ "$$bench" -eq 1 ] && ! grep -q 'BENCH FAIL' $$log && echo "$$line" | grep -qE '^LOCKSTEP PASS [^ ]+ [1-9][0-9]* cycles'; then \
	        echo "lockstep $$run: pass, $$line"; \
	    else \
	        echo "lockstep $$run: FAIL, $${line:-no LOCKSTEP line}, $$(grep -m1 -E '^BENCH (PASS|FAIL)' $$log || echo 'no BENCH line')"; \
	        grep -m6 -E 'lockstep: .* differs' $$log | cut -c1-240 || true; \
	        grep -q '^LOCKSTEP' $$log || tail -12 $$log; \
	        status=1; \
	    fi; \
	done; exit $$status)
endef

$(LOCKSTEP)/runs/%.log: $(LOCKSTEP)/ref/files.txt FORCE
	@test -n "$(call lockstep_plusargs,$*)" || { echo "lockstep: no bench run named $*"; exit 1; }
	$(call bench_run,$(LOCKSTEP)/runs,$(call lockstep_files,$(call design_files,$(TOP))),lockstep_tb,$(call lockstep_args,$*,$(LOCKSTEP_DAC_OFFSET)),$*)

.PHONY: lockstep lockstep-bad lockstep-offset-bad lockstep-lanes-bad lockstep-mends-bad
lockstep: $(foreach run,$(lockstep_run_names),$(LOCKSTEP)/runs/$(run).log)
	@names="$(lockstep_run_names)"; set -- $$names; \
	[ $$# -eq $(lockstep_run_count) ] && [ $$(printf '%s\n' $$names | sort -u | wc -l) -eq $(lockstep_run_count) ] \
	    || { echo "lockstep: $$# distinct run names for $(lockstep_run_count) plusargs entries"; exit 1; }
	@$(call lockstep_verdict,$(LOCKSTEP)/runs,$(lockstep_run_names))
	@echo "lockstep: all $(lockstep_run_count) runs pass"

# Bad cases. In the first, the port's negation of Q at -32768 wraps instead of saturating.
# Only dac_controls drives Q to -32768 with INVERT_Q set, so that run is the one that must fail.
LOCKSTEP_BAD := $(LOCKSTEP)/bad
LOCKSTEP_BAD_RUN := test_dac_controls
lockstep-bad: $(LOCKSTEP)/ref/files.txt lockstep-offset-bad lockstep-lanes-bad lockstep-mends-bad
	@mkdir -p $(LOCKSTEP_BAD)
	sed -f tests/cases/lockstep_invert_wraps.sed rtl/bem_combiner.sv > $(LOCKSTEP_BAD)/bem_combiner.sv
	cmp -s rtl/bem_combiner.sv $(LOCKSTEP_BAD)/bem_combiner.sv && { echo "lockstep bad case: the fault did not apply"; exit 1; } || true
	$(call bench_run,$(LOCKSTEP_BAD),$(call lockstep_files,$(patsubst rtl/bem_combiner.sv,$(LOCKSTEP_BAD)/bem_combiner.sv,$(call design_files,$(TOP)))),lockstep_tb,$(call lockstep_args,$(LOCKSTEP_BAD_RUN),$(LOCKSTEP_DAC_OFFSET)),$(LOCKSTEP_BAD_RUN))
	@status=0; $(call lockstep_verdict,$(LOCKSTEP_BAD),$(LOCKSTEP_BAD_RUN)) || status=$$?; \
	grep -q '^LOCKSTEP FAIL' $(LOCKSTEP_BAD)/$(LOCKSTEP_BAD_RUN).log && [ $$status -ne 0 ] \
	    || { echo "lockstep bad case: not refused"; exit 1; }
	@echo "lockstep bad case: fails, as it must"

# In the second, rtl/ runs unchanged with the DAC offset one cycle more than the design's. The
# bench must pass and every mismatch must be on the DAC stream, which shows that the offset
# reaches the DAC ports and no other.
LOCKSTEP_OFFSET_BAD := $(LOCKSTEP)/offset_bad
LOCKSTEP_OFFSET_BAD_RUN := test_dac_controls
lockstep-offset-bad: $(LOCKSTEP)/ref/files.txt
	$(call bench_run,$(LOCKSTEP_OFFSET_BAD),$(call lockstep_files,$(call design_files,$(TOP))),lockstep_tb,$(call lockstep_args,$(LOCKSTEP_OFFSET_BAD_RUN),$(shell echo $$(($(LOCKSTEP_DAC_OFFSET) + 1)))),$(LOCKSTEP_OFFSET_BAD_RUN))
	@log=$(LOCKSTEP_OFFSET_BAD)/$(LOCKSTEP_OFFSET_BAD_RUN).log; \
	grep -E '^(BENCH|LOCKSTEP) (PASS|FAIL)' $$log | cut -c1-240 || tail -12 $$log; \
	grep -m3 -E 'lockstep: .* differs' $$log | cut -c1-240 || true; \
	grep -q '^BENCH PASS' $$log && grep -qE '^LOCKSTEP FAIL .* ([1-9][0-9]*) mismatches, \1 on the DAC stream' $$log \
	    || { echo "lockstep offset bad case: not refused on the DAC stream alone"; exit 1; }
	@echo "lockstep offset bad case: fails, as it must"

# In the third, the reference is built with the other product's lanes a carrier, and the
# collisions run must then differ, since its contention takes a second lane where there is one.
# It shows that the lane count reaches the reference. The dac_controls run would not tell, as it
# plays one burst a carrier.
LOCKSTEP_LANES_BAD_two_lane := 1
LOCKSTEP_LANES_BAD_one_lane := 2
LOCKSTEP_LANES_BAD := $(LOCKSTEP)/lanes_bad
LOCKSTEP_LANES_BAD_RUN := test_collisions
lockstep-lanes-bad:
	$(MAKE) -s $(LOCKSTEP_LANES_BAD)/runs/$(LOCKSTEP_LANES_BAD_RUN).log LOCKSTEP=$(LOCKSTEP_LANES_BAD) \
	    LOCKSTEP_LANES=$(LOCKSTEP_LANES_BAD_$(PRODUCT))
	@status=0; $(call lockstep_verdict,$(LOCKSTEP_LANES_BAD)/runs,$(LOCKSTEP_LANES_BAD_RUN)) || status=$$?; \
	grep -q '^LOCKSTEP FAIL' $(LOCKSTEP_LANES_BAD)/runs/$(LOCKSTEP_LANES_BAD_RUN).log && [ $$status -ne 0 ] \
	    || { echo "lockstep lanes bad case: not refused"; exit 1; }
	@echo "lockstep lanes bad case: fails, as it must"

# In the fourth, the reference is release 1.3 as it stands, without the mends. The runs written
# for them must then differ on the DAC stream, with the bench passing on the design.
LOCKSTEP_MENDS_BAD := $(LOCKSTEP)/mends_bad
LOCKSTEP_MENDS_BAD_RUNS := test_plan256_walk_rate test_corrections_correction_cutoff
lockstep-mends-bad:
	$(MAKE) -s $(foreach run,$(LOCKSTEP_MENDS_BAD_RUNS),$(LOCKSTEP_MENDS_BAD)/runs/$(run).log) \
	    LOCKSTEP=$(LOCKSTEP_MENDS_BAD) LOCKSTEP_MENDS=
	@for run in $(LOCKSTEP_MENDS_BAD_RUNS); do \
	    log=$(LOCKSTEP_MENDS_BAD)/runs/$$run.log; \
	    grep -E '^(BENCH|LOCKSTEP) (PASS|FAIL)' $$log | cut -c1-240 || tail -12 $$log; \
	    grep -q '^BENCH PASS' $$log && grep -qE '^LOCKSTEP FAIL .* mismatches, [1-9][0-9]* on the DAC stream' $$log \
	        || { echo "lockstep mends bad case: $$run not refused on the DAC stream"; exit 1; }; \
	done
	@echo "lockstep mends bad case: fails, as it must"

# Directed release tests, each its own run of tests/release_tb.sv

RELEASE_TESTS_DIR := $(BUILD)/release_tests$(SUFFIX)
RELEASE_TESTS := long_idle after_reset ctrl_switch
release_files = $(1) model/bem_model_pkg.sv tests/release_tb.sv

$(RELEASE_TESTS_DIR)/runs/%.log: FORCE
	$(call bench_run,$(RELEASE_TESTS_DIR)/runs,$(call release_files,$(call design_files,$(TOP))),release_tb,+test=$* +period_ns=$(LOCKSTEP_PERIOD_NS),$*)

.PHONY: release-tests release-tests-bad
release-tests: $(foreach test,$(RELEASE_TESTS),$(RELEASE_TESTS_DIR)/runs/$(test).log)
	@status=0; for test in $(RELEASE_TESTS); do \
	    log=$(RELEASE_TESTS_DIR)/runs/$$test.log; \
	    if grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then echo "release test $$test: pass"; \
	    else echo "release test $$test: FAIL"; grep -E 'BENCH FAIL|check failed' $$log | head -8 | cut -c1-240; \
	        grep -q '^BENCH' $$log || tail -12 $$log; status=1; fi; \
	done; exit $$status

# Bad cases, each a fault in the combiner with the test that must fail on it. In
# ctrl_switch_late, SHIFT, SWAP_IQ and INVERT_Q all reach the port one sample late, and every
# sample is still wholly one setting's, so only the exact switch cycle tells. In
# start_latency_late, every burst starts one cycle late. In port_gate_stuck_open the port gates
# never close, which only the idle test's look at every gate's enable tells.
RELEASE_TESTS_BAD := $(RELEASE_TESTS_DIR)/bad

# $(3) names the RTL file that the fault changes, the combiner unless given.
release_bad_file = $(or $(1),rtl/bem_combiner.sv)

define release_bad_case
	@mkdir -p $(RELEASE_TESTS_BAD)/$(1)
	sed -f tests/cases/$(1).sed $(call release_bad_file,$(3)) > $(RELEASE_TESTS_BAD)/$(1)/$(notdir $(call release_bad_file,$(3)))
	cmp -s $(call release_bad_file,$(3)) $(RELEASE_TESTS_BAD)/$(1)/$(notdir $(call release_bad_file,$(3))) && { echo "$(1): the fault did not apply"; exit 1; } || true
	$(call bench_run,$(RELEASE_TESTS_BAD)/$(1),$(call release_files,$(patsubst $(call release_bad_file,$(3)),$(RELEASE_TESTS_BAD)/$(1)/$(notdir $(call release_bad_file,$(3))),$(call design_files,$(TOP)))),release_tb,+test=$(2) +period_ns=$(LOCKSTEP_PERIOD_NS),$(2))
	@grep -E '^BENCH (PASS|FAIL)' $(RELEASE_TESTS_BAD)/$(1)/$(2).log | cut -c1-240 || tail -12 $(RELEASE_TESTS_BAD)/$(1)/$(2).log
	@grep -m3 'check failed' $(RELEASE_TESTS_BAD)/$(1)/$(2).log | cut -c1-240 || true
	@grep -q '^BENCH FAIL' $(RELEASE_TESTS_BAD)/$(1)/$(2).log && ! grep -q '^BENCH PASS' $(RELEASE_TESTS_BAD)/$(1)/$(2).log \
	    || { echo "$(1) on $(2): not refused"; exit 1; }
	@echo "$(1) on $(2): fails, as it must"

endef

# A bad case written as a patch of the RTL, applied to a copy of rtl/: the fault with the test
# that must fail on it. In fault_plan_read_after_walk the walk reads its last entry once more
# after it ends, which no port shows (release 1.2's top mutant 102).
define release_bad_patch
	@rm -rf $(RELEASE_TESTS_BAD)/$(1) && mkdir -p $(RELEASE_TESTS_BAD)/$(1)
	cp -r rtl $(RELEASE_TESTS_BAD)/$(1)/
	patch -p1 -s --no-backup-if-mismatch -d $(RELEASE_TESTS_BAD)/$(1) < tests/cases/$(1).patch
	$(call bench_run,$(RELEASE_TESTS_BAD)/$(1),$(call release_files,$(addprefix $(RELEASE_TESTS_BAD)/$(1)/,$(call design_files,$(TOP)))),release_tb,+test=$(2) +period_ns=$(LOCKSTEP_PERIOD_NS),$(2))
	@grep -E '^BENCH (PASS|FAIL)' $(RELEASE_TESTS_BAD)/$(1)/$(2).log | cut -c1-240 || tail -12 $(RELEASE_TESTS_BAD)/$(1)/$(2).log
	@grep -m3 -E 'check failed|Assertion|ERROR' $(RELEASE_TESTS_BAD)/$(1)/$(2).log | cut -c1-240 || true
	@! grep -q '^BENCH PASS' $(RELEASE_TESTS_BAD)/$(1)/$(2).log && grep -q -E '^BENCH FAIL|ERROR' $(RELEASE_TESTS_BAD)/$(1)/$(2).log \
	    || { echo "$(1) on $(2): not refused"; exit 1; }
	@echo "$(1) on $(2): fails, as it must"

endef

release-tests-bad:
	$(call release_bad_patch,fault_plan_read_after_walk,long_idle)
	$(call release_bad_case,ctrl_switch_late,ctrl_switch)
	$(call release_bad_case,start_latency_late,long_idle)
	$(call release_bad_case,start_latency_late,after_reset)
	$(call release_bad_case,port_gate_stuck_open,long_idle,rtl/darwen_bem.sv)
