# Cut the scan enable of the first scan flop in the netlist, so its chain must fail
0,/\.SCE([^)]*)/s//.SCE(1'b0)/
