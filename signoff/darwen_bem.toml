include = ["signoff/darwen_bem.limits.toml", "signoff/parts/darwen_bem.toml"]
design = "designs/darwen_bem.json"
patience = 2

[files]
synth = "build/darwen_bem/synth.v"
def = "build/darwen_bem/final.def"
gds = "build/darwen_bem/final.gds"

# The outline, ports and pins of release 1.1, which the chip's floorplan places the block by,
# from a committed extract of its final DEF (scripts/frozen_extract.py). The placement, the
# clock tree and the netlist are new in release 1.2.
[frozen]
start = "signoff/frozen/darwen_bem_1.1.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.2 lays the top out again from new RTL, so only the outline and the pins, which the chip's floorplan depends on, stay as release 1.1 had them"

# Release 1.2 gives back no power at full load and keeps the area: release 1.1's sign-off
# power (darwen_bem_eco, 50.61 mW) and its cell area of 564,895 um2 with 3% added. The spare
# cells are counted in, which is stricter than the target.
[[goal]]
figure = "power_mw"
max = 50.61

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
