# bem_carrier: modes, ports, macros and scan insertion

[[mode]]
name = "func"
sdc = ["constraints/bem_carrier.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bem_carrier.shift.sdc"]

[timing]
max_fanout = 8

# Both levels register these ports; the budgets are derived in the functional constraints.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0, 25]
output_pct = [0, 25]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_ns = [0.15, 1.7]
output_ns = [0.0, 1.4]
driver = "sg13g2_buf_4"
load_ff = 20

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# the terminal SRAM of the top, which the testbench around the partition needs
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement; the RTL ties scan_out low"
