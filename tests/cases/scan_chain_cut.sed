# Cuts chain 3 at its input: the cell on scan_in[3], its input buffer in a placed netlist, takes a constant
s/\.\([A-Z]*\)(scan_in\[3\])/.\1(1'b0)/
