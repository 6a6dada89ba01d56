include = ["signoff/darwen_bem_one_lane.limits.toml", "signoff/parts/darwen_bem.toml"]
design = "designs/darwen_bem_one_lane.json"
patience = 2

[files]
synth = "build/darwen_bem_one_lane/synth.v"
def = "build/darwen_bem_one_lane/final.def"
gds = "build/darwen_bem_one_lane/final.gds"

# The estimate written before the partition's first whole run, 38.6 mW, rested on partitions of
# about 5.9 mW. With the partition's first whole run at 9.19 mW, and the top's own cells as in
# release 1.4 (47.39 mW less four partitions of 8.56 mW, 13.15 mW), the top's estimate before
# its first whole run is 49.9 mW, with 5% added.
[[goal]]
figure = "power_mw"
max = 52.4

# the hardened partition, from its own layout
[[macro]]
name = "bem_carrier_one_lane"
lef = "build/bem_carrier_one_lane/bem_carrier_one_lane.lef"
gds = "build/bem_carrier_one_lane/final.gds"
lib = { slow = "build/bem_carrier_one_lane/bem_carrier_one_lane_slow.lib", typical = "build/bem_carrier_one_lane/bem_carrier_one_lane_typ.lib", fast = "build/bem_carrier_one_lane/bem_carrier_one_lane_fast.lib" }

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

# Release 1.6's mends, each against the test written for it
[[fault]]
patch = "tests/cases/fault_walk_five_cycles.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_correction_judged_at_write.patch"
fails = "bench"
