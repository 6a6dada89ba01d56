# darwen_bem: modes, port budgets, macros, unread inputs and crossings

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

# Clock-domain crossings: the register bridge's handshake and the two resets
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.acknowledge", "u_bridge.acknowledge_tag", "u_bridge.request", "u_bridge.sample_ready"]
reason = "four-phase request and acknowledge of the register bridge, with its toggle tag and the sample domain's ready flag, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.held_wdata", "u_bridge.held_addr", "u_bridge.held_write", "u_bridge.request_tag"]
reason = "address, direction, write data and tag are held stable by the fabric side from before the request toggles until the acknowledge returns, and the sample side reads them only after the request has crossed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.sample_rdata"]
to = ["u_bridge.fabric_rdata"]
reason = "read data is held by the sample side from before the acknowledge toggles, and the fabric side captures it only after the acknowledge has crossed its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_sample_n"]
to = ["u_bridge.u_sample_reset_sync.stages", "u_reset_sample.stages"]
reason = "the sample reset port into its synchronizers in each domain: asserted asynchronously, released synchronously"

[[crossing]]
scheme = "reset"
from = ["u_reset_fabric.stages[1]"]
reason = "the synchronized fabric reset into the sample domain's synchronizer of the bridge, which asserts and releases it on clk_sample"

[[crossing]]
scheme = "other"
from = ["rst_fabric_n"]
to = ["u_ahb.addr_q", "u_ahb.ahb_hreadyout", "u_ahb.ahb_hresp", "u_ahb.state", "u_ahb.write_q", "u_reset_fabric.stages"]
reason = "the AHB slave takes rst_fabric_n directly, so that a transfer in the first cycle after the release is seen; the chip's reset controller releases rst_fabric_n on clk_fabric, as it does for the AHB master (integration notes, section Resets)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement; the RTL ties scan_out low"
