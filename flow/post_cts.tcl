# Timing repair after the clock tree
# The port budgets count from the mean arrival of the built tree, so the constraints are read again
# before repair. The flow has dropped SDC_FILE by now, so the path comes under our own name.

set ::clock_tree_built 1
source $::env(GIU_FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
