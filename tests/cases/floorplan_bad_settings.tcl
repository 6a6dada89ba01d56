# Settings override that breaks the floorplan targets, for a failing run of
# scripts/check_floorplan.tcl: routing on TopMetal2, pins on the west edge and
# three scan chains.
set ::flow(max_layer) TopMetal2
set ::flow(pin_edge) west
set ::flow(scan_chains) [lrange $::flow(scan_chains) 0 2]
