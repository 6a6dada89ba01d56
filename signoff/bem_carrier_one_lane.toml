include = ["signoff/bem_carrier_one_lane.limits.toml", "signoff/parts/bem_carrier.toml"]
design = "designs/bem_carrier_one_lane.json"

[files]
synth = "build/bem_carrier_one_lane/synth.v"
def = "build/bem_carrier_one_lane/final.def"
gds = "build/bem_carrier_one_lane/final.gds"

# The estimate written before the first whole run, 6.5 mW, took each lane about as busy as
# release 1.4's lane 0, a fifth of the time. The derivative's full-load workload keeps each lane
# busy 57 to 65% of the time, and the first whole run read 9.19 mW (runs/signoff-12.rst). The
# goal is that figure with 5% added, as release 1.4's goals were set from release 1.3's figures.
[[goal]]
figure = "power_mw"
max = 9.7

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
