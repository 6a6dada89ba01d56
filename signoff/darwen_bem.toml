include = "signoff/darwen_bem.limits.toml"
design = "designs/darwen_bem.json"
patience = 2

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

# Inputs that the function does not read
[[allow]]
what = "unread_input"
names = ["ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]"]
reason = "the slave decodes a 128 KB window (address bits 16:0); the interconnect selects it with ahb_hsel"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hburst", "ahb_hprot"]
reason = "NONSEQ and SEQ are treated alike, each beat of a burst stands alone, and protection is not used (interface description, AHB-Lite slave)"

[[allow]]
what = "unread_input"
names = ["corr_data[30]", "corr_data[31]", "corr_data[32]", "corr_data[33]", "corr_data[34]", "corr_data[35]", "corr_data[36]", "corr_data[37]", "corr_data[38]", "corr_data[39]", "corr_data[40]", "corr_data[41]", "corr_data[42]", "corr_data[43]", "corr_data[44]", "corr_data[45]", "corr_data[46]", "corr_data[47]", "corr_data[48]", "corr_data[49]", "corr_data[50]", "corr_data[51]", "corr_data[52]", "corr_data[53]", "corr_data[54]", "corr_data[55]", "corr_data[56]", "corr_data[57]", "corr_data[58]", "corr_data[59]", "corr_data[60]", "corr_data[61]", "corr_data[62]", "corr_data[63]"]
reason = "bits 63:30 of a correction word are reserved and ignored (specification, section Corrections)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement; the RTL ties scan_out low"
