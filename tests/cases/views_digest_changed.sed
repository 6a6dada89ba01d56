# Deliberate bad case for the partition's hand-off views: the netlist's digest changed and the typical parasitics renamed bem_carrier_nom.spef
/^bem_carrier\.v /s/[0-9a-f]\{64\}$/0000000000000000000000000000000000000000000000000000000000000000/
s/^bem_carrier_typ\.spef /bem_carrier_nom.spef  /
