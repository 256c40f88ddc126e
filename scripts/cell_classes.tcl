# Placed cells, cell area and workload power of a routed layout by class of cell

proc fail {message} {
  puts "CLASSES FAIL: $message"
  exit 1
}

foreach variable {ROUTED_ODB POWER_TSV CLOCK_PIN_POWER SIGNOFF_REPORT PLATFORM_DIR OUT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable is not set"
  }
}
foreach variable {ROUTED_ODB POWER_TSV CLOCK_PIN_POWER SIGNOFF_REPORT} {
  set input $::env($variable)
  if {![file readable $input] || [file size $input] == 0} {
    fail "$input is missing or empty"
  }
}
set limits_file signoff/giu.limits.toml
if {![file readable $limits_file]} {
  fail "$limits_file is missing"
}

# Libraries, layout and clocks
set platform $::env(PLATFORM_DIR)
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(ROUTED_ODB)
if {[info exists ::env(BREAK_CLASSES)]} {
  source $::env(BREAK_CLASSES)
}
set ::clock_tree_built 1
read_sdc constraints/giu_func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] clock_network.tcl]
source [file join [file dirname [info script]] scan_trace.tcl]

# Power by instance from the sign-off run
set power [dict create]
set totals [dict create internal 0.0 switching 0.0 leakage 0.0 total 0.0]
set file [open $::env(POWER_TSV)]
if {[gets $file] ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  fail "$::env(POWER_TSV) does not begin with the header instance, cell, internal_w, switching_w, leakage_w, total_w"
}
set line_number 1
while {[gets $file line] >= 0} {
  incr line_number
  set fields [split $line \t]
  if {[llength $fields] != 6} {
    fail "line $line_number of $::env(POWER_TSV) has [llength $fields] fields, not 6"
  }
  lassign $fields name cell internal switching leakage total
  foreach value [list $internal $switching $leakage $total] {
    # Internal power can be slightly negative where a Liberty table is, so only the number is checked.
    if {![string is double -strict $value]} {
      fail "line $line_number of $::env(POWER_TSV) has the power figure '$value'"
    }
  }
  if {[dict exists $power $name]} {
    fail "instance $name has two rows in $::env(POWER_TSV)"
  }
  dict set power $name [list $cell $internal $switching $leakage $total]
  foreach key {internal switching leakage total} {
    dict set totals $key [expr {[dict get $totals $key] + [set $key]}]
  }
}
close $file

# Liberty kinds of each master
set kinds [dict create]
proc master_kind {master} {
  set name [$master getName]
  if {![dict exists $::kinds $name]} {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    if {$cell eq ""} {
      set kind none
    } elseif {[get_property $cell is_buffer]} {
      set kind buffer
    } elseif {[get_property $cell is_inverter]} {
      set kind inverter
    } else {
      set kind cell
    }
    dict set ::kinds $name $kind
  }
  return [dict get $::kinds $name]
}

# Clock network
# The cells that drive the nets of the walk from the clock ports, which passes buffers, inverters,
# clock gates and the mux, and stops at register and memory clock pins
set clock_nets [clock_network [register_clock_pins]]
set clock_cells [dict create]
dict for {net kind} $clock_nets {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set name [verilog_name [$inst getName]]
  if {[get_property [sta::db_to_sta_inst $inst] is_clock_gate]} {
    dict set clock_cells $name gates
    continue
  }
  if {[master_kind [$inst getMaster]] in {buffer inverter}} {
    set memory_loads 0
    set other_loads 0
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        if {[[[$load getInst] getMaster] isBlock]} {
          incr memory_loads
        } else {
          incr other_loads
        }
      }
    }
    dict set clock_cells $name [expr {$memory_loads && !$other_loads ? "memory_buffers" : "tree"}]
    continue
  }
  set clock_inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [dict exists $clock_nets [$iterm getNet]]} {
      incr clock_inputs
    }
  }
  if {$clock_inputs < 2} {
    fail "$name ([[$inst getMaster] getName]) drives a clock net but is neither a buffer, an inverter, a clock\
      gate nor a mux of two clocks"
  }
  dict set clock_cells $name mux
}

# Scan paths
# The same trace as the scan view: from each scan_in port and from the QN pin of each scan flop
# through buffers and inverters to the next SI pin or scan_out port. A cell on the path counts here
# only if its output feeds nothing but the next cell of the path or the SI pin.
set scan_cells [dict create]
set scan_shared [dict create]
set path_count 0
set path_buffers 0
set path_inverters 0
set starts {}
foreach bterm [$block getBTerms] {
  if {[string match {scan_in\[*} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    lappend starts [list "port [$bterm getName]" [$bterm getNet]]
  }
}
foreach inst [$block getInsts] {
  if {[cell_kind $inst] eq "flop"} {
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      fail "scan flop [verilog_name [$inst getName]] has no net on QN"
    }
    lappend starts [list "[verilog_name [$inst getName]]/QN" [$output getNet]]
  }
}
foreach start $starts {
  lassign $start from net
  set loads [scan_loads $net 0]
  if {[llength $loads] != 1} {
    fail "scan path from $from reaches [llength $loads] scan inputs or outputs, not one"
  }
  lassign [lindex $loads 0] kind target inversion buffers inverters cells
  incr path_count
  incr path_buffers $buffers
  incr path_inverters $inverters
  set last [expr {[llength $cells] - 1}]
  for {set index 0} {$index <= $last} {incr index} {
    set cell [lindex $cells $index]
    set next [expr {$index < $last ? [lindex $cells $index+1] : $target}]
    set output_net [[signal_pin $cell OUTPUT] getNet]
    set alone 1
    foreach load [$output_net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      if {[$load getInst] ne $next || ($index == $last && $kind eq "flop" && [[$load getMTerm] getName] ne "SI")} {
        set alone 0
      }
    }
    foreach bterm [$output_net getBTerms] {
      if {!($index == $last && $kind eq "port" && $bterm eq $target)} {
        set alone 0
      }
    }
    set name [verilog_name [$cell getName]]
    if {$alone} {
      dict set scan_cells $name 1
    } else {
      dict set scan_shared $name 1
    }
  }
}

# Names that the repairs give their cells
# Hold repair names its buffers hold<N>. Setup repair names its buffers and inverters rebuffer<N>, and
# the gates and inverters of the logic that it rebuilds remap<N>. Only the inverters among these count
# as repair cells. Design repair names slew buffers load_slew<N> and long-wire buffers wire<N>, and the
# port buffers are input<N> and output<N>. Synthesis names a cell after its register or _<N>_, inside
# the hierarchy.
set hold_pattern {^(hold|scan_enable_delay)[0-9]+$}
set repair_pattern {^(rebuffer|remap|load_slew|wire|input|output)[0-9]+$}
# The functional ECOs' copies of synthesized cells keep the synthesized name behind eco_, eco2_ or eco3_.
# Releases 1.6 and 1.7 name the buffers behind which copied gates read a released net after the driver,
# ending in _load, and its hold buffers on the scan-enable tree scan_enable_delay<N>, which count as
# hold buffers.
set synthesis_pattern {(^|\.)(eco[23]?_)?_[0-9]+_$}
set eco_load_pattern {(^|\.)eco[23]?_.*_load(_[0-9]+)?$}
set scan_enable_pattern {^scan_enable_delay[0-9]+$}
set hold_named 0
set hold_on_scan 0
set hold_on_scan_shared 0

proc name_origin {name} {
  if {[regexp $::scan_enable_pattern $name]} {
    return scan_enable_delay
  }
  if {[regexp $::hold_pattern $name]} {
    return hold
  }
  if {[regexp $::eco_load_pattern $name]} {
    return eco_load
  }
  if {[regexp $::repair_pattern $name -> prefix]} {
    return $prefix
  }
  if {[regexp {^(clkbuf_memory|clkbuf|clkload)_} $name -> prefix]} {
    return $prefix
  }
  if {[regexp $::synthesis_pattern $name] || [string first . $name] >= 0} {
    return synthesis
  }
  return other
}

# Classes
set class_names {
  macros "1 macros"
  tree "2a clock tree buffers and inverters"
  gates "2b clock gates"
  mux "2c clock mux"
  memory_buffers "2d memory clock buffers"
  clock_pins "2e register clock pins (internal power)"
  registers "3 registers, clock pin share taken out"
  scan "4 scan-path buffers and inverters"
  hold "5 other hold buffers"
  repair "6 repair buffers and inverters"
  logic "7 remaining logic"
  tie "8a tie cells"
  tap "8b tap cells"
  fill "8c fill cells"
  decap "8d decap cells"
}
foreach class [dict keys $class_names] {
  foreach key {cells area internal switching leakage total} {
    dict set figures $class $key 0.0
  }
}
foreach vt {SL L R} {
  dict set vt_figures $vt [dict create cells 0 leakage 0.0 other_leakage 0.0]
}

proc add {class key value} {
  dict set ::figures $class $key [expr {[dict get $::figures $class $key] + $value}]
}

set registers [dict create]
set hold_buffers [dict create]
set origins [dict create]
set scan_kinds [dict create buffer 0 inverter 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [verilog_name [$inst getName]]
  if {![dict exists $power $name]} {
    fail "instance $name ($master_name) has no row in $::env(POWER_TSV)"
  }
  lassign [dict get $power $name] cell internal switching leakage total
  dict unset power $name
  if {$cell ne $master_name} {
    fail "instance $name is $master_name in the layout and $cell in $::env(POWER_TSV)"
  }
  set kind [master_kind $master]
  set type [$master getType]
  set sta_inst [sta::db_to_sta_inst $inst]

  if {[regexp $hold_pattern $name]} {
    incr hold_named
    if {$kind ne "buffer"} {
      fail "$name ($master_name) has the name of a hold buffer but is none"
    }
    if {[dict exists $scan_cells $name]} {
      incr hold_on_scan
    } elseif {[dict exists $scan_shared $name]} {
      incr hold_on_scan_shared
    }
  }

  if {[$master isBlock]} {
    set class macros
  } elseif {[dict exists $clock_cells $name]} {
    set class [dict get $clock_cells $name]
  } elseif {$kind ne "none" && [get_property $sta_inst is_sequential]} {
    set class registers
    dict set registers $name $internal
  } elseif {[dict exists $scan_cells $name]} {
    set class scan
  } elseif {$kind eq "buffer" && [regexp $hold_pattern $name]} {
    set class hold
  } elseif {$kind in {buffer inverter} && ([regexp $repair_pattern $name] || [regexp $eco_load_pattern $name])} {
    set class repair
  } elseif {$type in {CORE_TIEHIGH CORE_TIELOW}} {
    set class tie
  } elseif {$type eq "CORE_WELLTAP"} {
    set class tap
  } elseif {$type eq "CORE_SPACER"} {
    set class [expr {[string match DECAP* $master_name] ? "decap" : "fill"}]
  } elseif {$type eq "CORE" && $kind ne "none"} {
    if {$kind in {buffer inverter} && ![regexp $synthesis_pattern $name]} {
      fail "$name ($master_name) is a $kind that neither synthesis nor a repair named"
    }
    set class logic
  } else {
    fail "$name ($master_name, $type) fits no class"
  }

  add $class cells 1
  if {$class in {tree gates mux memory_buffers scan hold repair logic}} {
    set origin [name_origin $name]
    set count [expr {[dict exists $origins $class $origin] ? [dict get $origins $class $origin] + 1 : 1}]
    dict set origins $class $origin $count
    if {$class eq "scan"} {
      dict incr scan_kinds [cell_kind $inst]
    }
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  add $class area $area
  foreach key {internal switching leakage total} {
    add $class $key [set $key]
  }
  if {[regexp $hold_pattern $name]} {
    dict set hold_buffers $inst [list $class $area $internal $switching $leakage $total]
  }

  # Threshold voltage of the placed cells
  if {$class ni {macros tap fill decap}} {
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> vt]} {
      fail "$name ($master_name) has no threshold voltage suffix"
    }
    dict set vt_figures $vt cells [expr {[dict get $vt_figures $vt cells] + 1}]
    dict set vt_figures $vt leakage [expr {[dict get $vt_figures $vt leakage] + $leakage}]
    if {$class ni {tree gates mux memory_buffers}} {
      dict set vt_figures $vt other_leakage [expr {[dict get $vt_figures $vt other_leakage] + $leakage}]
    }
  }
}
if {[dict size $power]} {
  fail "[dict size $power] rows of $::env(POWER_TSV) name no instance of the layout,\
    first [lindex [dict keys $power] 0]"
}

# Hold buffers by what their chains drive
# The walk goes on through every buffer, hold or not, to the first load of any other kind. Clock gate
# inputs and register pins other than D and SI (reset, scan enable) count as other register inputs.
# A buffer whose chain reaches several kinds counts once, under the first of them in this order,
# because a memory, register or port input is the end point that hold repair delays for.
# Many hold buffers feed a pair of inverters from setup repair, which the walk takes as logic. A second
# walk passes inverters too.
set load_kinds {
  memory "memory inputs"
  data "register D pins"
  scan_input "register SI pins"
  port "output ports"
  control "other register inputs"
  logic "logic inputs"
}

proc load_kind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return memory
  }
  set kind [master_kind $master]
  if {$kind in {buffer inverter none}} {
    return $kind
  }
  set sta_inst [sta::db_to_sta_inst $inst]
  if {[get_property $sta_inst is_sequential] || [get_property $sta_inst is_clock_gate]} {
    switch -- [[$iterm getMTerm] getName] {
      D {return data}
      SI {return scan_input}
      default {return control}
    }
  }
  return logic
}

# Kinds of load that a hold buffer's chain reaches, in the order of load_kinds
proc chain_kinds {inst passed} {
  set kinds [dict create]
  set pending [list [signal_pin $inst OUTPUT]]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending output]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [dict exists $seen [$output getNet]]} {
      continue
    }
    set net [$output getNet]
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        dict set kinds port 1
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set kind [load_kind $iterm]
      if {$kind in $passed} {
        lappend pending [signal_pin [$iterm getInst] OUTPUT]
      } elseif {$kind eq "inverter"} {
        dict set kinds logic 1
      } elseif {$kind ne "none"} {
        dict set kinds $kind 1
      }
    }
  }
  set ordered {}
  foreach kind [dict keys $::load_kinds] {
    if {[dict exists $kinds $kind]} {
      lappend ordered $kind
    }
  }
  return $ordered
}

foreach walk {buffers inverters} {
  foreach group {all other} {
    foreach kind [dict keys $load_kinds] {
      dict set hold_loads $walk $group $kind [dict create cells 0 area 0.0 internal 0.0 switching 0.0 leakage 0.0 \
        total 0.0]
    }
  }
  dict set hold_mixes $walk [dict create]
}
set hold_left_out {}
dict for {inst hold_figures} $hold_buffers {
  set groups [expr {[lindex $hold_figures 0] eq "hold" ? {all other} : {all}}]
  foreach walk {buffers inverters} passed {buffer {buffer inverter}} {
    set ordered [chain_kinds $inst $passed]
    if {![llength $ordered]} {
      lappend hold_left_out [verilog_name [$inst getName]]
      continue
    }
    if {[llength $ordered] > 1} {
      set mix [join $ordered +]
      set count [expr {[dict exists $hold_mixes $walk $mix] ? [dict get $hold_mixes $walk $mix] + 1 : 1}]
      dict set hold_mixes $walk $mix $count
    }
    foreach group $groups {
      set counts [dict get $hold_loads $walk $group [lindex $ordered 0]]
      dict incr counts cells
      foreach key {area internal switching leakage total} value [lrange $hold_figures 1 end] {
        dict set counts $key [expr {[dict get $counts $key] + $value}]
      }
      dict set hold_loads $walk $group [lindex $ordered 0] $counts
    }
  }
}

# Register clock pin share
set clock_share [dict create]
set file [open $::env(CLOCK_PIN_POWER)]
if {[gets $file] ne "instance\tcell\tinternal_w\tclock_internal_w"} {
  fail "$::env(CLOCK_PIN_POWER) does not begin with the header instance, cell, internal_w, clock_internal_w"
}
set session_internal 0.0
set line_number 1
while {[gets $file line] >= 0} {
  incr line_number
  set fields [split $line \t]
  lassign $fields name cell internal clock_internal
  set name [verilog_name $name]
  if {[llength $fields] != 4 || ![string is double -strict $internal] ||
      ![string is double -strict $clock_internal]} {
    fail "line $line_number of $::env(CLOCK_PIN_POWER) cannot be read"
  }
  if {![dict exists $registers $name]} {
    fail "$name in $::env(CLOCK_PIN_POWER) is no register of the layout"
  }
  dict set clock_share $name $clock_internal
  set session_internal [expr {$session_internal + $internal}]
}
close $file
set register_internal 0.0
set share_total 0.0
dict for {name internal} $registers {
  if {![dict exists $clock_share $name]} {
    fail "register $name has no row in $::env(CLOCK_PIN_POWER)"
  }
  set register_internal [expr {$register_internal + $internal}]
  set share_total [expr {$share_total + [dict get $clock_share $name]}]
}

# The session reads the layout and its parasitics apart from the sign-off run, so its register
# internal power may differ from the sign-off run's a little. More than 0.2% means that the two do
# not describe the same layout or activity.
set session_difference [expr {($session_internal - $register_internal) / $register_internal}]
if {abs($session_difference) > 0.002} {
  fail [format "register internal power of the clock pin session, %.4f mW, is %.2f%% off the sign-off run's %.4f mW" \
    [expr {$session_internal * 1e3}] [expr {$session_difference * 100}] [expr {$register_internal * 1e3}]]
}
if {$share_total > $register_internal} {
  fail "the register clock pins take more internal power than the registers"
}
add registers internal [expr {-$share_total}]
add registers total [expr {-$share_total}]
add clock_pins internal $share_total
add clock_pins total $share_total

# Sign-off figures
set file [open $::env(SIGNOFF_REPORT)]
set report [read $file]
close $file
proc figure {key} {
  if {![regexp "\"$key\":\\s*(\[-+0-9.eE\]+)\[,\\s\]" $::report -> value]} {
    fail "no figure $key in $::env(SIGNOFF_REPORT)"
  }
  return $value
}

# Memory power that the sign-off run adds to what Liberty gives, per memory of each kind
set file [open $limits_file]
set limits [read $file]
close $file
set macro_estimate 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [regexp -line "^macro_mw\\.[$master getName]\\s*=\\s*(\[0-9.\]+)" $limits -> milliwatts]} {
    set macro_estimate [expr {$macro_estimate + $milliwatts * 1e-3}]
  }
}

# Reconciliation
set placed_classes {tree gates mux memory_buffers registers scan hold repair logic tie}
set placed 0
set placed_area 0.0
foreach class $placed_classes {
  incr placed [expr {int([dict get $figures $class cells])}]
  set placed_area [expr {$placed_area + [dict get $figures $class area]}]
}
set class_totals [dict create cells 0 internal 0.0 switching 0.0 leakage 0.0 total 0.0]
dict for {class values} $figures {
  foreach key {cells internal switching leakage total} {
    dict set class_totals $key [expr {[dict get $class_totals $key] + [dict get $values $key]}]
  }
}
set power_total [expr {[dict get $totals total] + $macro_estimate}]
set checks [list \
  [list placed_cells $placed [figure placed_cells] 0] \
  [list cell_area_um2 $placed_area [figure cell_area_um2] 0.001] \
  [list internal_power_mw [expr {[dict get $class_totals internal] * 1e3}] [figure internal_power_mw] 1e-6] \
  [list switching_power_mw [expr {[dict get $class_totals switching] * 1e3}] [figure switching_power_mw] 1e-6] \
  [list leakage_power_mw [expr {[dict get $class_totals leakage] * 1e3}] [figure leakage_power_mw] 1e-6] \
  [list macro_power_mw [expr {([dict get $figures macros total] + $macro_estimate) * 1e3}] \
    [figure macro_power_mw] 1e-6] \
  [list power_mw [expr {([dict get $class_totals total] + $macro_estimate) * 1e3}] [figure power_mw] 1e-6]]
foreach key {internal switching leakage total} {
  if {abs([dict get $class_totals $key] - [dict get $totals $key]) > 1e-12} {
    fail "the classes' $key power differs from the sum of $::env(POWER_TSV)"
  }
}

# Table
proc formatted {value format} {
  if {$value eq ""} {
    return ""
  }
  format $format $value
}
proc row {label cells area internal switching leakage total} {
  set fields [list $cells [formatted $area %.3f]]
  foreach value [list $internal $switching $leakage $total] {
    lappend fields [formatted [expr {$value eq "" ? "" : $value * 1e3}] %.4f]
  }
  lappend fields [formatted [expr {$total eq "" ? "" : $total / $::power_total * 100}] %.2f]
  puts [format "%-44s %7s %10s %9s %9s %9s %9s %7s" $label {*}$fields]
  lappend ::csv_rows [join [concat [list "\"$label\""] $fields] ,]
}
proc class_row {class} {
  set values [dict get $::figures $class]
  set cells [expr {int([dict get $values cells])}]
  set area [dict get $values area]
  lassign [dict values [dict remove $values cells area]] internal switching leakage total
  if {$class eq "clock_pins"} {
    lassign {"" "" "" ""} cells area switching leakage
  }
  row [dict get $::class_names $class] $cells $area $internal $switching $leakage $total
}
proc sum_row {label classes {extra 0.0}} {
  set sums [dict create cells 0 area 0.0 internal 0.0 switching 0.0 leakage 0.0 total 0.0]
  foreach class $classes {
    foreach key [dict keys $sums] {
      dict set sums $key [expr {[dict get $sums $key] + [dict get $::figures $class $key]}]
    }
  }
  if {$extra} {
    dict set sums total [expr {[dict get $sums total] + $extra}]
    foreach key {internal switching leakage} {
      dict set sums $key ""
    }
  }
  row $label [expr {int([dict get $sums cells])}] {*}[dict values [dict remove $sums cells]]
}

set csv_rows {}
puts "Cell classes of $::env(ROUTED_ODB)"
puts "Workload power at TT from $::env(POWER_TSV); shares of the sign-off total with the memory estimate"
puts ""
puts [format "%-44s %7s %10s %9s %9s %9s %9s %7s" class cells area_um2 int_mW switch_mW leak_mW total_mW share_%]
class_row macros
row "1 memory estimate of the sign-off limits" "" "" "" "" "" $macro_estimate
sum_row "1 macros with the estimate" macros $macro_estimate
foreach class {tree gates mux memory_buffers} {
  class_row $class
}
sum_row "2 clock network cells" {tree gates mux memory_buffers}
foreach class {clock_pins registers scan hold repair logic tie tap fill decap} {
  class_row $class
}
sum_row "placed cells (2 to 7 and tie cells)" $placed_classes
sum_row "all instances" [dict keys $class_names]
sum_row "all instances with the memory estimate" [dict keys $class_names] $macro_estimate

# Threshold voltage of the placed cells
set vt_leakage 0.0
dict for {vt values} $vt_figures {
  set vt_leakage [expr {$vt_leakage + [dict get $values leakage]}]
}
puts ""
puts "Threshold voltage of the placed cells: leakage, its share of the placed cells' and of all leakage, and the"
puts "leakage of the cells outside the clock network"
puts [format "%-6s %7s %9s %14s %11s %16s" vt cells leak_mW placed_share_% all_share_% outside_clock_mW]
foreach {vt label} {SL SLVT L LVT R RVT} {
  set values [dict get $vt_figures $vt]
  set leakage [dict get $values leakage]
  set other_leakage [dict get $values other_leakage]
  puts [format "%-6s %7d %9.4f %14.2f %11.2f %16.4f" $label [dict get $values cells] [expr {$leakage * 1e3}] \
    [expr {$leakage / $vt_leakage * 100}] [expr {$leakage / [dict get $totals leakage] * 100}] [expr {$other_leakage * 1e3}]]
  lappend csv_rows [join [list "\"$label cells\"" [dict get $values cells] "" "" "" [format %.4f [expr {$leakage * 1e3}]] "" ""] ,]
  lappend csv_rows [join [list "\"$label cells outside the clock network\"" "" "" "" "" \
    [format %.4f [expr {$other_leakage * 1e3}]] "" ""] ,]
}

# Hold buffers by load
puts ""
puts "Hold buffers by what their chains drive, each counted once under the first kind in this order that its chain"
puts "reaches through buffers"
puts [format "%-44s %7s %10s %9s %9s %9s %9s %7s" hold_buffers cells area_um2 int_mW switch_mW leak_mW total_mW share_%]
set hold_other [expr {int([dict get $figures hold cells])}]
set hold_expected [dict create all $hold_named other $hold_other]
foreach {group title} {all "all hold buffers" other "class 5 hold buffers"} {
  set sums [dict create cells 0 area 0.0 internal 0.0 switching 0.0 leakage 0.0 total 0.0]
  dict for {kind label} $load_kinds {
    set counts [dict get $hold_loads buffers $group $kind]
    row "$title to $label" {*}[dict values $counts]
    dict for {key value} $counts {
      dict set sums $key [expr {[dict get $sums $key] + $value}]
    }
  }
  row "$title, every kind" {*}[dict values $sums]
}

puts ""
puts "The same with the walk passing inverters as well"
puts [format "%-44s %7s %7s" hold_buffers all class_5]
set sums {0 0}
dict for {kind label} $load_kinds {
  set counts [lmap group {all other} {dict get $hold_loads inverters $group $kind cells}]
  puts [format "%-44s %7d %7d" "past inverters to $label" {*}$counts]
  foreach group {all other} title {"all hold buffers" "class 5 hold buffers"} count $counts {
    lappend csv_rows [join [list "\"$title past inverters to $label\"" $count "" "" "" "" "" ""] ,]
  }
  set sums [lmap sum $sums count $counts {expr {$sum + $count}}]
}
puts [format "%-44s %7d %7d" "past inverters, every kind" {*}$sums]
foreach walk {buffers inverters} title {"through buffers" "past inverters too"} {
  set entries {}
  foreach {mix count} [lsort -stride 2 -index 1 -integer -decreasing [dict get $hold_mixes $walk]] {
    lappend entries "$mix $count"
  }
  puts "hold buffers whose chain reaches several kinds $title: [join $entries {, }]"
}

# Every hold buffer must be counted once in each walk
foreach walk {buffers inverters} {
  dict for {group expected} $hold_expected {
    set counted 0
    foreach kind [dict keys $load_kinds] {
      incr counted [dict get $hold_loads $walk $group $kind cells]
    }
    if {$counted != $expected} {
      set first [expr {[llength $hold_left_out] ? ", first [lindex $hold_left_out 0], which reaches no load" : ""}]
      set title [expr {$group eq "all" ? "hold buffers" : "class 5 hold buffers"}]
      fail "the hold-buffer loads through $walk count $counted of the $expected $title$first"
    }
  }
}

# Notes
puts ""
puts "scan paths: $path_count from scan_in ports and scan flops, with $path_buffers buffers and $path_inverters\
  inverters between stages; [dict get $scan_kinds buffer] buffers and [dict get $scan_kinds inverter] inverters feed\
  their path alone (class 4), [dict size $scan_shared] cells feed other loads too"
puts "hold buffers: $hold_named named hold<N> or scan_enable_delay<N>, $hold_on_scan of them in class 4, $hold_on_scan_shared on a scan path\
  with other loads"
foreach class [dict keys $class_names] {
  if {![dict exists $origins $class]} {
    continue
  }
  set counts [dict get $origins $class]
  set entries {}
  foreach {origin count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    lappend entries "$origin $count"
  }
  puts "names in class [lindex [dict get $class_names $class] 0]: [join $entries {, }]"
}
puts [format "clock network: %d nets; the sign-off clock group takes %.4f mW, classes 2a to 2d %.4f mW" \
  [dict size $clock_nets] [figure clock_power_mw] [expr {([dict get $figures tree total] + [dict get $figures gates total] + \
  [dict get $figures mux total] + [dict get $figures memory_buffers total]) * 1e3}]]
puts [format "register clock pins: the session reads the registers' internal power as %.4f mW, the sign-off run as %.4f mW (%+.3f%%)" \
  [expr {$session_internal * 1e3}] [expr {$register_internal * 1e3}] [expr {$session_difference * 100}]]

# Reconciliation with the sign-off figures
set mismatches 0
foreach check $checks {
  lassign $check key ours theirs tolerance
  set verdict [expr {abs($ours - $theirs) <= $tolerance ? "agrees" : "DIFFERS"}]
  puts "sign-off $key $theirs, classes $ours: $verdict"
  if {$verdict eq "DIFFERS"} {
    incr mismatches
  }
}
if {$mismatches} {
  fail "sign-off figures that do not reconcile with the classes: $mismatches"
}

set output [open $::env(OUT).part w]
puts $output "class,cells,area_um2,internal_mw,switching_mw,leakage_mw,total_mw,share_pct"
puts $output [join $csv_rows \n]
close $output
file rename -force $::env(OUT).part $::env(OUT)
puts "CLASSES PASS: [expr {int([dict get $class_totals cells])}] instances in [dict size $class_names] classes, $placed placed cells,\
  [format %.3f [expr {$power_total * 1e3}]] mW"
