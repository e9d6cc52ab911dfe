# Cut one chain for the scan flush self-test: the first scan input in the netlist is tied low
0,/\.SI([^)]*)/s//.SI(1'b0)/
