# Scan flop swap after the floorplan

# ASAP7 has a scan twin for the rising-edge QN flops only. SDFH stores !D on QN while SE is low, exactly
# as DFFHQN does, so the swap keeps the function and needs no inverter. The reset synchronizers use
# DFFASRHQNx1, which has an asynchronous set and reset and no scan twin: they stay as they are and are
# listed in the report. Any other sequential cell stops the flow.
set scan_exclusions {
  *reset_sync*
}

set block [ord::get_db_block]
set db [ord::get_db]

set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
  error "scan swap: no port scan_en"
}
set scan_en_net [$scan_en_port getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en_net
}

set swapped {}
set excluded {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set name [$inst getName]

  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> size vt]} {
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
      error "scan swap: no master SDFHx${size}_ASAP7_75t_$vt in the libraries"
    }

    # Pins and place of the old flop
    set connections {}
    foreach pin {D CLK QN} {
      set net [[$inst findITerm $pin] getNet]
      lappend connections $pin $net
    }
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orientation [$inst getOrient]

    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_en_net
    if {$status ne "NONE" && $status ne "UNPLACED"} {
      $scan_flop setOrient $orientation
      $scan_flop setLocation {*}$location
      $scan_flop setPlacementStatus $status
    }
    lappend swapped [list $name $master_name [$twin getName]]
    continue
  }

  if {![regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $master_name]} {
    continue
  }
  if {[string match ICG* $master_name] || [string match SDF* $master_name]} {
    continue
  }
  set listed 0
  foreach pattern $scan_exclusions {
    if {[string match $pattern $name]} {
      set listed 1
    }
  }
  if {!$listed || ![string match DFFASRHQN* $master_name]} {
    error "scan swap: $name ($master_name) has no scan twin and is not a listed exclusion"
  }
  lappend excluded [list $name $master_name]
}

if {![llength $swapped]} {
  error "scan swap: no flop was swapped"
}

# Report
set report_dir .
if {[info exists ::env(REPORTS_DIR)]} {
  set report_dir $::env(REPORTS_DIR)
}
set report [open $report_dir/scan_swap.rpt w]
puts $report "swapped [llength $swapped]"
puts $report "excluded [llength $excluded]"
foreach entry $excluded {
  lassign $entry name master_name
  puts $report "exclude $name $master_name asynchronous reset, no scan twin"
}
foreach entry $swapped {
  puts $report "swap [join $entry { }]"
}
close $report
puts "scan swap: [llength $swapped] flops swapped, [llength $excluded] excluded"
