# Liberty timing model of the routed giu at one corner
# Each corner runs in a session of its own, because with several corners loaded every view gets the
# slow corner's clock-to-output.

source $::env(HANDOFF_SCRIPTS)/handoff_common.tcl

set corner $::env(CORNER)
read_corner_libraries $::env(PLATFORM_DIR) $corner
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(SPEF_DIR)/$corner.spef

# Constraints without the port drivers, because the timing model would count the driving cell into
# every arc.
set ::clock_tree_built 1
source $::env(VIEWS_SDC)

report_checks -path_delay min_max -group_path_count 1 -format end
write_timing_model -library_name giu_$corner $::env(VIEWS_DIR)/giu_$corner.lib
