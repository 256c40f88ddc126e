# Hand-off views of the routed block for one corner: Liberty timing model, and the LEF abstract
# Each corner runs in a session of its own, because with several corners loaded every view gets the
# slow corner's clock-to-output.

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
read_db $::env(RESULTS_DIR)/6_final.odb

# Constraints without the port drivers, because the timing model would count the driving cell into
# every arc.
set ::clock_tree_built 1
source $::env(VIEWS_SDC)
read_spef $::env(SPEF_DIR)/${corner_tag}.spef

write_timing_model -library_name giu_${corner} $::env(VIEWS_DIR)/giu_${corner}.lib
if {$corner eq "typical"} {
  write_abstract_lef $::env(VIEWS_DIR)/giu.lef
}
