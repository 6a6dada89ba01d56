include = ["signoff/bem_carrier.limits.toml", "signoff/parts/bem_carrier.toml"]
design = "designs/bem_carrier.json"

[files]
synth = "build/bem_carrier/synth.v"
def = "build/bem_carrier/final.def"
gds = "build/bem_carrier/final.gds"

# release 1.0's outline, ports and pins, from a committed extract of its final DEF
[frozen]
start = "signoff/frozen/bem_carrier_1.0.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.4 lays the partition out again for 140 MHz, so only the outline and the pins, which the top's floorplan depends on, stay as release 1.0 had them"

# Release 1.3's sign-off power (7.84 mW) scaled by 140 / 127.5, with 5% added
[[goal]]
figure = "power_mw"
max = 9.1

# the partition alone, with waveform requests back to back while its lanes play
[[extra_bench]]
top = "carrier_tb"
files = ["model/bem_model_pkg.sv", "tests/carrier_tb.sv"]
plusargs = ["+test=traffic +seed=1", "+test=traffic +seed=2", "+test=lane_range"]

# The lanes' clock-gate assertions, each against the fault it is there for. The mutant runs read
# a netlist without the RTL's assertions, so they are shown here.
[[fault]]
patch = "tests/cases/fault_lane_gate_held_open.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_lane_wake_reset_term.patch"
fails = "bench"
