include = "signoff/darwen_bem.limits.toml"
design = "designs/darwen_bem.json"

[files]
synth = "build/darwen_bem/synth.v"
def = "build/darwen_bem/final.def"
gds = "build/darwen_bem/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/darwen_bem.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/darwen_bem.shift.sdc"]

[timing]
max_fanout = 8

# Budgets of the modes that the specification leaves open, so that every port is timed in each:
# scan ports in functional mode at a quarter of the period, as in shift, and the functional
# ports in shift with their functional budgets.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 25]
output_pct = [0, 25]

[[timing.port]]
name = "dac_*"
modes = ["shift"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "corr_*"
modes = ["shift"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "ncr_*"
modes = ["shift"]
input_ns = [0.0, 3.1]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# the hardened partition, from its own layout
[[macro]]
name = "bem_carrier"
lef = "build/bem_carrier/bem_carrier.lef"
gds = "build/bem_carrier/final.gds"
lib = { slow = "build/bem_carrier/bem_carrier_slow.lib", typical = "build/bem_carrier/bem_carrier_typ.lib", fast = "build/bem_carrier/bem_carrier_fast.lib" }

# SRAMs of the top, then those inside the partition
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement; the RTL ties scan_out low"
