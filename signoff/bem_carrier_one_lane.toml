include = ["signoff/bem_carrier_one_lane.limits.toml", "signoff/parts/bem_carrier.toml"]
design = "designs/bem_carrier_one_lane.json"

[files]
synth = "build/bem_carrier_one_lane/synth.v"
def = "build/bem_carrier_one_lane/final.def"
gds = "build/bem_carrier_one_lane/final.gds"

# Estimate before the first whole run: release 1.4's partition (8.56 mW) less its second lane,
# whose cells are 47% of its area and which release 1.4's workload keeps busy a fifth of the
# time, with the one lane as busy as release 1.4's lane 0, about 5.9 mW, with 10% added
[[goal]]
figure = "power_mw"
max = 6.5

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
