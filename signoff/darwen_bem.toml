include = ["signoff/darwen_bem.limits.toml", "signoff/parts/darwen_bem.toml"]
design = "designs/darwen_bem.json"
patience = 2

[files]
synth = "build/darwen_bem/synth.v"
def = "build/darwen_bem/final.def"
gds = "build/darwen_bem/final.gds"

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
