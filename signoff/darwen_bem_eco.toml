# Release 1.1 of the top: release 1.0's routed database with the DAC port controls added by ECO
include = ["signoff/darwen_bem.limits.toml", "signoff/parts/darwen_bem.toml"]
design = "designs/darwen_bem_eco.json"
patience = 2

[files]
synth = "build/eco/darwen_bem/synth.v"
def = "build/eco/darwen_bem/final.def"
gds = "build/eco/darwen_bem/final.gds"

# the partition of release 1.0, as its release 1.1 run reads it
[[macro]]
name = "bem_carrier"
lef = "build/bem_carrier/bem_carrier.lef"
gds = "build/bem_carrier/final.gds"
lib = { slow = "build/bem_carrier/bem_carrier_slow.lib", typical = "build/bem_carrier/bem_carrier_typ.lib", fast = "build/bem_carrier/bem_carrier_fast.lib" }
report = "build/signoff/bem_carrier_eco/report.json"

[frozen]
start = "build/darwen_bem/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The four new registers are new sinks of the clock tree. netlist and logic change by design,
# base_layers because cells are added, and the routing layers because touched nets are routed again.
except = ["u_regs.ctrl_swap_iq$_SDFFE_PP0P_", "u_regs.ctrl_invert_q$_SDFFE_PP0P_", "u_combiner.port_swap_iq$_DFF_PN0_", "u_combiner.port_invert_q$_DFF_PN0_"]
reason = "new clock-tree sinks (the four new registers); netlist, logic, base_layers and layers are not kept, since the function changes, cells are added and touched nets are routed again"

# targets of the ECO's plan: the patched netlist's cones (292 cells and 4 registers) with
# room for ties and leaf buffers, the old cones of the two read-back bits, no released cell
# moved, and the nets whose pins change (about 400) with room for neighbours that the router
# takes up again
[[goal]]
figure = "cells_added"
max = 320

[[goal]]
figure = "cells_removed"
max = 40

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 500

# The clock-gate assertions of release 1.1 against the fault each is there for. The mutant runs
# read a netlist without the RTL's assertions, so they are shown here.
[[fault]]
patch = "tests/cases/fault_scheduler_gate_reset_term.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_lane_gate_held_open.patch"
build = "make eco-src"
fails = "bench"
