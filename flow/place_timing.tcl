# Placed timing at the slow corner, with wire parasitics estimated from placement

set platform $::env(PLATFORM_DIR)
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(GIU_FLOW_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 25 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -group_path_count 3 -digits 1 -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 5 -format end -digits 1
