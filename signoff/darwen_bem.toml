include = ["signoff/darwen_bem.limits.toml", "signoff/parts/darwen_bem.toml"]
design = "designs/darwen_bem.json"
patience = 2

[files]
synth = "build/eco/darwen_bem/synth.v"
def = "build/eco/darwen_bem/final.def"
gds = "build/eco/darwen_bem/final.gds"

# Release 1.3 is a metal-only change on release 1.2's final top, as make builds it from commit
# 1f3161b's RTL (eco/eco.mk).
[frozen]
start = "build/darwen_bem/final.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["spare_u_combiner_2_sdfrbp_1"]
reason = "the SAT_SEEN flip-flop, a spare whose clock was tied, joins the free-running leaf clknet_leaf_63_clk_sample as a new sink of the clock tree"

# Goals of the change, written from its plan before its first sign-off run: spare cells only,
# the touched nets (31 in the plan) and the neighbours the router moves within 100, and release
# 1.2's sign-off power (43.85 mW) with about 1% added. The area stays release 1.2's.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 100

[[goal]]
figure = "power_mw"
max = 44.3

[[goal]]
figure = "cell_area_um2"
max = 581842

# the hardened partition, from its own layout
[[macro]]
name = "bem_carrier"
lef = "build/bem_carrier/bem_carrier.lef"
gds = "build/bem_carrier/final.gds"
lib = { slow = "build/bem_carrier/bem_carrier_slow.lib", typical = "build/bem_carrier/bem_carrier_typ.lib", fast = "build/bem_carrier/bem_carrier_fast.lib" }

# The clock-gate assertions against the fault each is there for. The mutant runs read a netlist
# without the RTL's assertions, so they are shown here.
[[fault]]
patch = "tests/cases/fault_scheduler_gate_reset_term.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_lane_gate_held_open.patch"
fails = "bench"

# The gates of release 1.2, each against a fault in its enable
[[fault]]
patch = "tests/cases/fault_port_gate_read_data.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_control_gate_reset_term.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_counters_gate_clear.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_access_gate_strobe.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_strobe_gate_offset.patch"
fails = "bench"

# SAT_SEEN of release 1.3, each test of the bench against the fault it is there for

[[fault]]
patch = "tests/cases/fault_sat_after_invert.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_sat_bounds_inclusive.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_sat_clear_any_write.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_sat_clear_wins.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_sat_fabric_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_sat_gated_clock.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_sat_i_ignored.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_sat_no_sample_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_sat_q_ignored.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_sat_shift_ignored.patch"
fails = "bench"
