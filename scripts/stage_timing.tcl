# Timing of a saved stage at one corner and in one mode, in ps
# Each corner runs in a session of its own, with only its own libraries loaded, as sign-off does.

set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set corner_tag [dict get {slow SS typical TT fast FF} $corner]
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(STAGE_ODB)

set ::clock_tree_built 1
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
read_sdc constraints/giu_$mode.sdc

# Parasitics: extracted where a SPEF is given, else estimated from placement or global routing
source $::env(DESIGN_DIR)/wire_rc.tcl
if {[info exists ::env(STAGE_SPEF)] && $::env(STAGE_SPEF) ne ""} {
  read_spef $::env(STAGE_SPEF)
} elseif {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE) eq "global_routing"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

puts [format "%s %s setup: worst %.1f, total %.1f" $mode $corner [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts [format "%s %s hold: worst %.1f, total %.1f" $mode $corner [sta::worst_slack -min] [sta::total_negative_slack -min]]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -digits 1 -fields {fanout cap slew}
