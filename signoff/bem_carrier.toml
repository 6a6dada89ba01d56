include = ["signoff/bem_carrier.limits.toml", "signoff/parts/bem_carrier.toml"]
design = "designs/bem_carrier.json"

[files]
synth = "build/bem_carrier/synth.v"
def = "build/bem_carrier/final.def"
gds = "build/bem_carrier/final.gds"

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
