# Timing modes side by side: the functional mode and the test modes, each at every corner

# Every mode gets a scene at each corner of the flow, so that repair sees the slack of all of them at
# once. The functional constraints are read first, because the first mode that is named takes over
# the session's own constraints and scenes. A test mode gets its scenes before its constraints, or
# its port budgets would find no clock tree and count from the clock edge at the port.
proc read_modes {func_sdc} {
  set ::clock_tree_built 1
  read_sdc -mode func $func_sdc
  foreach sdc $::env(GIU_TEST_MODE_SDCS) {
    set mode [string map {giu_ ""} [file rootname [file tail $sdc]]]
    set_mode $mode
    foreach corner $::env(CORNERS) {
      define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES)
    }
    read_sdc -mode $mode $sdc
  }
  set_mode func
}

# Worst setup and hold slack of every scene, in the log
proc report_mode_slack {label} {
  foreach scene [sta::scenes] {
    set name [$scene name]
    utl::info FLW 982 [format "%s, scene %s: setup %.1f ps, hold %.1f ps" $label $name \
      [worst_slack -max -scene $name] [worst_slack -min -scene $name]]
  }
}
