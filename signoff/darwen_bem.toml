include = ["signoff/darwen_bem.limits.toml", "signoff/parts/darwen_bem.toml"]
design = "designs/darwen_bem.json"
patience = 2

[files]
synth = "build/darwen_bem/synth.v"
def = "build/darwen_bem/final.def"
gds = "build/darwen_bem/final.gds"

# The outline, ports and pins of release 1.1, which the chip's floorplan places the block by,
# from a committed extract of its final DEF (scripts/frozen_extract.py). Placement, clock tree
# and netlist are new in the 140 MHz speed grade.
[frozen]
start = "signoff/frozen/darwen_bem_1.1.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.4 lays the top out again for 140 MHz, so only the outline and the pins, which the chip's floorplan depends on, stay as release 1.1 had them"

# Release 1.3's sign-off power (43.86 mW) scaled by 140 / 127.5, with 2% added
[[goal]]
figure = "power_mw"
max = 49.2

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

# Release 1.6's mends, each against the test written for it
[[fault]]
patch = "tests/cases/fault_walk_five_cycles.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_correction_judged_at_write.patch"
fails = "bench"
