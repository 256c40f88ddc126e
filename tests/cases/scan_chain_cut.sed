# Cuts chain 3 at its input: the first flop takes a constant in place of scan_in[3]
s/\.SI(scan_in\[3\])/.SI(1'b0)/
