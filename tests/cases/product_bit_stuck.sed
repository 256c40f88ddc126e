# Holds bit 10 of lane 0's high ac partial product at 0 in a routed netlist
/u_core\.gen_lane\[0\]\.u_lane\.ac_high\[10\]\$_DFF_P_ /,/;/ s/\.D([^)]*)/.D(1'b0)/
