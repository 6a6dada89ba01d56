# Release 1.1 of the partition: release 1.0's layout and views, read against the patched RTL,
# which adds only assertions on the lanes' clock gates
include = ["signoff/bem_carrier.limits.toml", "signoff/parts/bem_carrier.toml"]
design = "designs/bem_carrier_eco.json"

[files]
synth = "build/bem_carrier/synth.v"
def = "build/bem_carrier/final.def"
gds = "build/bem_carrier/final.gds"

# the partition alone, with waveform requests back to back while its lanes play
[[extra_bench]]
top = "carrier_tb"
files = ["build/eco/src/model/bem_model_pkg.sv", "build/eco/src/tests/carrier_tb.sv"]
plusargs = ["+test=traffic +seed=1", "+test=traffic +seed=2", "+test=lane_range"]

# The lanes' clock-gate assertions of release 1.1, each against the fault it is there for. The
# mutant runs read a netlist without the RTL's assertions, so they are shown here.
[[fault]]
patch = "tests/cases/fault_lane_gate_held_open.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_lane_wake_reset_term.patch"
build = "make eco-src"
fails = "bench"
