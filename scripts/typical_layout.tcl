# The routed DEF with the typical libraries and the func constraints, shared by the power sessions
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeram_256x128 fakeregfile_128x64} {
  read_lef $platform/lef/$memory.lef
}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]] 0]
  }
}
foreach memory {fakeram_256x128 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$memory.lib
}
read_def $::env(ROUTED_DEF)
set ::clock_tree_built 1
read_sdc constraints/giu_func.sdc
