include = ["signoff/bem_carrier_one_lane.limits.toml", "signoff/parts/bem_carrier.toml"]
design = "designs/bem_carrier_one_lane.json"

[files]
synth = "build/bem_carrier_one_lane/synth.v"
def = "build/bem_carrier_one_lane/final.def"
gds = "build/bem_carrier_one_lane/final.gds"

# the partition alone, with waveform requests back to back while its lane plays
[[extra_bench]]
top = "carrier_tb"
files = ["model/bem_model_pkg.sv", "tests/carrier_tb.sv"]
defines = { BEM_ONE_LANE = "1" }
plusargs = ["+test=traffic +seed=1", "+test=traffic +seed=2", "+test=lane_range"]

# The lane's clock-gate assertions, each against the fault it is there for. The mutant runs read
# a netlist without the RTL's assertions, so they are shown here.
[[fault]]
patch = "tests/cases/fault_lane_gate_held_open.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_lane_wake_reset_term.patch"
fails = "bench"
