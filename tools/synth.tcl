# Synthesis of giu at the slow corner
# Words: key=value settings (lanes, out, sdc, threads, vt) and, optionally, source files in place of rtl/*.v

array set setting {
  lanes   4
  out     build/synth
  sdc     constraints/giu_func.sdc
  threads 4
  vt      {RVT LVT SLVT}
  top     giu
}
set sources {}
foreach word $argv {
  if {[regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
    set setting($key) $value
  } else {
    lappend sources $word
  }
}
if {![llength $sources]} {
  set sources [lsort [glob rtl/*.v]]
}
set out $setting(out)
file mkdir $out
set_thread_count $setting(threads)

# Libraries
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt $setting(vt) {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef -library $platform/lef/fakeram_256x128.lef
read_lef -library $platform/lef/fakeregfile_128x64.lef

# Cells
# Flops without a scan twin are barred, because the layout swaps every DFFHQN for an SDFH after the
# floorplan. The reset synchronizers keep DFFASRHQNx1, which the scan insertion lists as excluded.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHL* DLL* SDF* ICG*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port
set_port_buffer BUFx2_ASAP7_75t_R

# Leaky twins cost more, to keep SLVT under a third of the cells
set_layout_estimate -figures {leak_price 0.5}

# Registers
# Registers keep their names and polarity so that the register-by-register checks can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n presetn}

# Units stay apart only long enough to be counted; the netlist is written flat with their paths.
set_keep_hierarchy -all -across

# Design
read_rtl -top $setting(top) -parameter LANES=$setting(lanes) $sources
link_design $setting(top)

# Constraints
read_sdc -read_dir /opt/signoff $setting(sdc)

synthesize -stages $out/stages

# Results
write_netlist -flat -paths $out/giu.v
set sdc_copy [open $out/giu.sdc w]
puts $sdc_copy "source [file normalize $setting(sdc)]"
close $sdc_copy

report_results > $out/results.txt
report_cell_usage > $out/cells_by_module.txt
report_checks -path_count 10 > $out/worst_paths.txt
report_checks -path_count 200 -format end > $out/worst_endpoints.txt
report_estimate -path_count 4 > $out/estimate.txt
report_self_check > $out/self_check.txt

# Figures by unit
# giu_core only wraps the core units, so those are counted one level further down.
proc unit_of {name} {
  set path [lrange [split $name /] 0 end-1]
  set unit {}
  foreach level $path {
    lappend unit $level
    if {[regexp {(^|\.)u_} $level] && $level ne "u_core"} {
      return [join $unit /]
    }
  }
  if {[llength $unit]} {
    return [join $unit /]
  }
  return giu
}

foreach cell [get_cells *] {
  set unit [unit_of [get_full_name $cell]]
  set master [get_property $cell ref_name]
  set area [get_property $cell area]
  foreach key {cells flops macros slvt area macro_area} {
    if {![info exists figure($unit,$key)]} {
      set figure($unit,$key) 0
    }
  }
  set units($unit) 1
  if {[string match fake* $master]} {
    incr figure($unit,macros)
    set figure($unit,macro_area) [expr {$figure($unit,macro_area) + $area}]
    continue
  }
  incr figure($unit,cells)
  set figure($unit,area) [expr {$figure($unit,area) + $area}]
  if {[regexp {^(DFF|SDF|ASYNC)} $master]} {
    incr figure($unit,flops)
  }
  if {[string match *_SL $master]} {
    incr figure($unit,slvt)
  }
}

set table [open $out/units.txt w]
puts $table [format "%-28s %8s %8s %10s %7s %6s" unit cells flops area_um2 macros slvt]
foreach key {cells flops area macros slvt} {
  set total($key) 0
}
foreach unit [lsort [array names units]] {
  puts $table [format "%-28s %8d %8d %10.1f %7d %6d" $unit $figure($unit,cells) $figure($unit,flops) \
    $figure($unit,area) $figure($unit,macros) $figure($unit,slvt)]
  foreach key {cells flops area macros slvt} {
    set total($key) [expr {$total($key) + $figure($unit,$key)}]
  }
}
puts $table [format "%-28s %8d %8d %10.1f %7d %6d" total $total(cells) $total(flops) $total(area) \
  $total(macros) $total(slvt)]
close $table
