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
set library $::env(VIEWS_DIR)/giu_$corner.lib
write_timing_model -library_name giu_$corner $library

# The writer gives the cells' and macros' area. A chip's floorplan and area reports take a block's
# Liberty area as its footprint, so the cell gets the area of the L from the DEF's die outline.
set footprint [format %.3f [def_footprint $::env(RESULTS_DIR)/6_final.def]]
set file [open $library]
set text [read $file]
close $file
if {[regsub -all {(\n\s*area\s*:\s*)[0-9.eE+-]+\s*;} $text "\\1$footprint;" text] != 1} {
  fail "liberty $corner: not exactly one area in $library"
}
set file [open $library w]
puts -nonewline $file $text
close $file
puts "liberty $corner: area $footprint um2, the footprint of the L"
