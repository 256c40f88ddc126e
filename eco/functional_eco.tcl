# Functional ECO on the released routed database: the patch's cones, clock and scan, repair, routing

# Hook scripts may be sourced inside a procedure, so the state that the procedures share is global
global block db masters locations net_pins new_nets new_cells new_registers reconnected clock_roots ties eco_prefix
global clock_nets sinks released_sinks chain_of lock_released repair_options reconnected_registers guard swapped

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
source $::env(DESIGN_DIR)/modes.tcl
source $::env(GIU_SCAN_TRACE)
set block [ord::get_db_block]
set db [ord::get_db]
set eco_record [open $::env(REPORTS_DIR)/eco_cells.txt w]

# Released state
set masters {}
set locations {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set locations [$inst getName] [$inst getLocation]
}
set net_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set net_pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  }
}

remove_fillers
source $::env(DESIGN_DIR)/global_route.tcl
global_route -start_incremental

# Names for the new cells and nets
# A copied gate keeps its unit path, so that the unit counts still place it. The synthesized names
# inside a unit repeat between the two netlists, so every new name starts with the ECO's prefix (eco_
# unless GIU_ECO_PREFIX names another). No new name is that of any cell or net, since a netlist reader
# refuses a cell named like a wire.
set eco_prefix [expr {[info exists ::env(GIU_ECO_PREFIX)] ? $::env(GIU_ECO_PREFIX) : "eco_"}]

proc new_name {name} {
  set dot [string last . $name]
  set prefix $::eco_prefix
  set base [expr {$dot < 0 ? "$prefix$name" : "[string range $name 0 $dot]$prefix[string range $name [expr {$dot + 1}] end]"}]
  set candidate $base
  set count 0
  while {[$::block findInst $candidate] ne "NULL" || [$::block findNet $candidate] ne "NULL"} {
    set candidate ${base}_[incr count]
  }
  return $candidate
}

set new_nets {}
set new_cells {}
set new_registers {}
set reconnected {}
set reconnected_registers {}
set clock_roots {}
set ties 0

proc find_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "functional ECO: no master $name"
  }
  return $master
}

proc make_inst {master name} {
  set inst [odb::dbInst_create $::block [find_master $master] [new_name $name]]
  lappend ::new_cells $inst
  return $inst
}

# Net of a reference from the pairing: new NET, pin INST PIN, port NAME or const 0/1
proc resolve {ref} {
  lassign $ref kind first second
  switch $kind {
    new {
      if {![dict exists $::new_nets $first]} {
        dict set ::new_nets $first [odb::dbNet_create $::block [new_name $first]]
      }
      return [dict get $::new_nets $first]
    }
    pin {
      set inst [$::block findInst $first]
      if {$inst eq "NULL"} {
        error "functional ECO: no cell $first in the database"
      }
      set iterm [$inst findITerm $second]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "functional ECO: no net on $first/$second"
      }
      return [$iterm getNet]
    }
    port {
      set bterm [$::block findBTerm $first]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "functional ECO: no port $first"
      }

      # A new gate reads an input port behind the port's own buffer, since the electrical rules want a
      # buffer between every port and the logic.
      foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              return [$output getNet]
            }
          }
        }
      }
      error "functional ECO: port $first has no buffer to read behind"
    }
    const {
      set master [expr {$first ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
      set pin [expr {$first ? "H" : "L"}]
      set tie [make_inst $master "tie[incr ::ties]"]
      set net [odb::dbNet_create $::block [new_name "tie${::ties}_net"]]
      [$tie findITerm $pin] connect $net
      return $net
    }
  }
  error "functional ECO: unknown reference $ref"
}

proc connect_pin {inst pin ref} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "functional ECO: no pin $pin on [$inst getName]"
  }
  $iterm connect [resolve $ref]
}

# Edits from the pairing
proc eco_gate {name master connections} {
  set inst [make_inst $master $name]
  foreach {pin ref} $connections {
    connect_pin $inst $pin $ref
  }
}

# A new register is the scan twin that the layout uses. Its clock pin waits for its place, since it
# takes the nearest leaf of the tree below its clock's root.
proc eco_register {name master connections} {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> size vt]} {
    error "functional ECO: register $name is a $master, which has no scan twin"
  }
  set inst [odb::dbInst_create $::block [find_master SDFHx${size}_ASAP7_75t_$vt] $name]
  if {$inst eq "NULL"} {
    error "functional ECO: register $name exists already"
  }
  lappend ::new_cells $inst
  lappend ::new_registers $inst
  foreach {pin ref} $connections {
    if {$pin eq "CLK"} {
      dict set ::clock_roots $inst [resolve $ref]
    } else {
      connect_pin $inst $pin $ref
    }
  }
}

proc eco_reconnect {name pin ref} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "functional ECO: no register $name"
  }
  lappend ::reconnected_registers $inst
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [resolve $ref]
  lappend ::reconnected [$old getName]
}

source $::env(GIU_ECO_EDITS)
puts $eco_record "new cells from the patch [llength $new_cells] (registers [llength $new_registers], ties $ties)"
puts $eco_record "registers reconnected [llength $reconnected]"

# Dead logic
# The old cones of the reconnected registers drive nothing now. A cell whose outputs have no load is
# removed, and so on up the cone.
set removed {}
set queue $reconnected
while {[llength $queue]} {
  set queue [lassign $queue name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]]} {
    continue
  }
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || $driver eq "NULL" || [regexp {^(SDF|DFF|ICG|fake)} [[$driver getMaster] getName]]} {
    continue
  }
  set dead 1
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      set dead 0
    }
  }
  if {!$dead} {
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
  lappend queue {*}$inputs
}
puts $eco_record "cells removed [llength $removed]"
foreach name [lsort $removed] {
  puts $eco_record "  removed $name"
}

# First places
# Each new cell starts at the middle of the placed cells that it connects, taken in the order of the
# edits, so that a copied cone grows from its inputs towards its register. A new register starts at
# the cells of its data net, so that a register that samples a released net adds no long wire to it.
proc middle_of {inst placed} {
  set sum_x 0
  set sum_y 0
  set count 0
  set iterms [$inst getITerms]
  if {[lsearch -exact $::new_registers $inst] >= 0} {
    set iterms [list [$inst findITerm D]]
  }
  foreach iterm $iterms {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![dict exists $placed $neighbour]} {
        continue
      }
      set box [$neighbour getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {!$count} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set placed {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    dict set placed $inst 1
  }
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_cells {
    set point [middle_of $inst $placed]
    if {[llength $point]} {
      $inst setLocation {*}$point
      $inst setPlacementStatus PLACED
      dict set placed $inst 1
    }
  }
}
foreach inst $new_cells {
  if {![$inst isPlaced]} {
    error "functional ECO: [$inst getName] connects nothing placed"
  }
}

# Released timing
# A copied gate that reads a released net loads a released driver, which repair may not resize, and
# slows the released paths through it. With GIU_ECO_GUARD set, the copied gates on a released net
# read it behind one new buffer beside its driver, unless the net lost as many released loads, as the
# old data net of a changed register does. The new gate that drives a changed register then stands
# beside the register, where the released driver's wire used to end.
set isolated 0
set guard [expr {[info exists ::env(GIU_ECO_GUARD)] && $::env(GIU_ECO_GUARD)}]
set swapped {}
if {$guard} {
  foreach inst $reconnected_registers {
    foreach iterm [[[$inst findITerm D] getNet] getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && ![dict exists $masters [$driver getName]]} {
        $driver setLocation {*}[$inst getLocation]
      }
    }
  }
  set new_gates {}
  foreach inst $new_cells {
    if {[lsearch -exact $new_registers $inst] < 0} {
      dict set new_gates [$inst getName] 1
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || ![dict exists $net_pins [$net getName]]} {
      continue
    }
    set driver NULL
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[dict exists $new_gates [[$iterm getInst] getName]]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "NULL" || ![dict exists $masters [$driver getName]] || ![llength $loads]} {
      continue
    }
    set kept 0
    foreach iterm [$net getITerms] {
      if {[dict exists $masters [[$iterm getInst] getName]]} {
        incr kept
      }
    }
    if {[llength $loads] <= [llength [dict get $net_pins [$net getName]]] - $kept} {
      continue
    }
    set buffer [make_inst BUFx2_ASAP7_75t_R "[$driver getName]_load"]
    set output [odb::dbNet_create $block [new_name "[$net getName]_load"]]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
    $buffer setLocation {*}[$driver getLocation]
    $buffer setPlacementStatus PLACED
    incr isolated
  }
}
puts $eco_record "released nets whose new loads sit behind a buffer $isolated"

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Clock
# The leaves below a root are the nets reached from it through buffers and inverters alone that clock
# at least one flop. Clock gates and the clock mux end the walk, so a free register stays free.
proc clock_leaves {root} {
  set leaves {}
  set queue [list $root]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set flops 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr flops
      } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
    if {$flops} {
      lappend leaves [list $net $flops]
    }
  }
  return $leaves
}

proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The tree builder put at most 30 flops on a leaf, and a leaf keeps to that. A leaf also takes at most
# a quarter more flops than it clocks, or two, so that its delay, and with it the hold of its released
# flops, moves little: 16 new flops on a leaf of two cost 9 ps of hold at FF.
set leaves_of {}
set sinks {}
set released_sinks {}
set clock_nets {}
foreach inst $new_registers {
  set root [dict get $clock_roots $inst]
  if {![dict exists $leaves_of $root]} {
    dict set leaves_of $root [clock_leaves $root]
    foreach entry [dict get $leaves_of $root] {
      dict set sinks [lindex $entry 0] [lindex $entry 1]
      dict set released_sinks [lindex $entry 0] [lindex $entry 1]
    }
  }
}
foreach inst $new_registers {
  set root [dict get $clock_roots $inst]
  set best NULL
  set best_distance 0
  foreach entry [dict get $leaves_of $root] {
    lassign $entry leaf flops
    set driver [leaf_driver $leaf]
    if {$driver eq "NULL" || [dict get $sinks $leaf] >= 30 ||
        [dict get $sinks $leaf] - [dict get $released_sinks $leaf] >= max(2, [dict get $released_sinks $leaf] / 4)} {
      continue
    }
    set gap [distance $inst $driver]
    if {$best eq "NULL" || $gap < $best_distance} {
      set best $leaf
      set best_distance $gap
    }
  }
  if {$best eq "NULL"} {
    error "functional ECO: no leaf below [$root getName] for [$inst getName]"
  }
  [$inst findITerm CLK] connect $best
  dict incr sinks $best
  dict set clock_nets $best 1
  puts $eco_record "clock [$inst getName] [$best getName] [format %.1f [expr {$best_distance / 1000.0}]] um"
}

# Places near the clock
# A new register then moves to the middle of the flops of its leaf, so that its clock wire is as short
# as theirs and its edge comes with theirs: at the middle of its data net, 16 registers had leaf wires of
# 40 to 70 um and clock edges up to 12 ps after every released register at SS. The copied gates then
# settle again between their moved registers.
foreach inst $new_registers {
  set leaf [[$inst findITerm CLK] getNet]
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$leaf getITerms] {
    set flop [$iterm getInst]
    if {$flop eq $inst || [lsearch -exact $new_registers $flop] >= 0 || [$iterm isOutputSignal]} {
      continue
    }
    lassign [$flop getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {$count} {
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  }
}
set gates {}
foreach inst $new_cells {
  if {[lsearch -exact $new_registers $inst] < 0} {
    lappend gates $inst
  }
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $gates {
    set point [middle_of $inst $placed]
    if {[llength $point]} {
      $inst setLocation {*}$point
    }
  }
}

# Scan
# Every chain is traced from its scan input. A new register goes in after the nearest chained flop
# of a chain that has taken fewer than its share of the new registers, and never after a chain's last
# flop, so that no chain changes its ends.
set chain_count 8
set chain_of {}
set next_of {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous NULL
  while {1} {
    set found [scan_loads $net 0]
    if {[llength $found] != 1} {
      error "functional ECO: chain $chain branches or ends early after [expr {$previous eq "NULL" ? "its input" : [$previous getName]}]"
    }
    lassign [lindex $found 0] kind object
    if {$kind eq "port"} {
      break
    }
    if {$previous ne "NULL"} {
      dict set next_of $previous $object
    }
    dict set chain_of $object $chain
    set previous $object
    set net [[$object findITerm QN] getNet]
  }
}
# The scan enable comes from the nearest chained flop, whatever its chain, since the enable's tree
# serves places rather than chains.
proc nearest_flop {inst} {
  set best NULL
  set best_distance 0
  dict for {flop chain} $::chain_of {
    if {[lsearch -exact $::new_registers $flop] >= 0} {
      continue
    }
    set gap [distance $inst $flop]
    if {$best eq "NULL" || $gap < $best_distance} {
      set best $flop
      set best_distance $gap
    }
  }
  return $best
}

# Each chain takes the same share of the new registers, and the remainder goes one each to the
# shortest chains, so the lengths stay within one flop.
set lengths {}
dict for {flop chain} $chain_of {
  dict incr lengths $chain
}
set by_length [lsort -integer -index 1 [lmap chain [lsort -integer [dict keys $lengths]] {list $chain [dict get $lengths $chain]}]]
set room {}
set index 0
foreach entry $by_length {
  set chain [lindex $entry 0]
  dict set room $chain [expr {[llength $new_registers] / $chain_count + ($index < [llength $new_registers] % $chain_count)}]
  incr index
}
set taken {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  dict set taken $chain 0
}
foreach inst $new_registers {
  set best NULL
  set best_distance 0
  dict for {flop chain} $chain_of {
    if {[dict get $taken $chain] >= [dict get $room $chain] || ![dict exists $next_of $flop]} {
      continue
    }
    set gap [distance $inst $flop]
    if {$best eq "NULL" || $gap < $best_distance} {
      set best $flop
      set best_distance $gap
    }
  }
  if {$best eq "NULL"} {
    error "functional ECO: no chain place for [$inst getName]"
  }
  set chain [dict get $chain_of $best]
  set successor [dict get $next_of $best]
  set scan_net [[$successor findITerm SI] getNet]
  [$successor findITerm SI] disconnect
  [$inst findITerm SI] connect $scan_net
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block [new_name "[$inst getName]_scan"]]
    [$inst findITerm QN] connect $output
  }
  [$successor findITerm SI] connect $output
  [$inst findITerm SE] connect [[[nearest_flop $inst] findITerm SE] getNet]
  dict set next_of $best $inst
  dict set next_of $inst $successor
  dict set chain_of $inst $chain
  dict set taken $chain [expr {[dict get $taken $chain] + 1}]
  puts $eco_record "scan [$inst getName] chain $chain after [$best getName] [format %.1f [expr {$best_distance / 1000.0}]] um"
}
puts $eco_record "scan registers by chain [lmap chain [lsort -integer [dict keys $taken]] {dict get $taken $chain}]"
puts $eco_record "chain lengths [lmap chain [lsort -integer [dict keys $taken]] {expr {[dict get $lengths $chain] + [dict get $taken $chain]}}]"

# Legalization
# Every cell of the release is locked, so only the new cells move, under the padding rule that the
# global routing settings set again.
proc legalize {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::masters [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalize

# Repair on the touched nets alone
# The new cells' nets and every net whose pins changed may take buffers. All other nets and every
# cell of the release are held, so repair neither resizes nor buffers them.
proc touched_nets {} {
  set touched {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
    if {![dict exists $::net_pins $name] || [dict get $::net_pins $name] ne $pins} {
      dict set touched $net 1
    }
  }
  return [dict keys $touched]
}

# Every released cell and every net but the touched data nets is held during repair
# Repair legalizes the buffers that it inserts by shifting their neighbours, held or not, so with
# GIU_ECO_LOCK_RELEASED set the released cells are also locked in place while it runs.
set lock_released [expr {[info exists ::env(GIU_ECO_LOCK_RELEASED)] && $::env(GIU_ECO_LOCK_RELEASED)}]

proc hold_released {state} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::masters [$inst getName]]} {
      $inst setDoNotTouch $state
      if {$::lock_released && [$inst getPlacementStatus] in {PLACED LOCKED}} {
        $inst setPlacementStatus [expr {$state ? "LOCKED" : "PLACED"}]
      }
    }
  }
  set touched [dict create {*}[concat {*}[lmap net [touched_nets] {list $net 1}]]]
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {POWER GROUND} &&
        (![dict exists $touched $net] || [dict exists $::clock_nets $net])} {
      $net setDoNotTouch $state
    }
  }
}

# Released cells stay where they were, at their size
# With GIU_ECO_GUARD set, a released logic cell may take another threshold voltage of the same cell.
proc same_cell {master other} {
  return [expr {[regsub {_ASAP7_75t_(R|L|SL)$} $master {}] eq [regsub {_ASAP7_75t_(R|L|SL)$} $other {}]}]
}

proc check_released {} {
  set changed {}
  set ::swapped {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::masters $name]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {$::guard && [dict get $::locations $name] eq [$inst getLocation] && [dict get $::masters $name] ne $master &&
        [same_cell [dict get $::masters $name] $master]} {
      lappend ::swapped "$name [dict get $::masters $name] $master"
      continue
    }
    if {[dict get $::locations $name] ne [$inst getLocation] || [dict get $::masters $name] ne $master} {
      lappend changed "$name [dict get $::masters $name] at [dict get $::locations $name] is $master at [$inst getLocation]"
    }
  }
  foreach line [lrange $changed 0 19] {
    puts "functional ECO: released cell $line"
  }
  if {[llength $changed]} {
    error "functional ECO: [llength $changed] released cells moved or resized"
  }
}

# Nets whose pins differ from a snapshot lose their wires
proc pin_snapshot {} {
  set snapshot {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set snapshot [$net getName] [lsort [lmap iterm [$net getITerms] {list [$iterm getName] [[$iterm getInst] getLocation]}]]
    }
  }
  return $snapshot
}

proc unroute_changed {snapshot} {
  set count 0
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [lsort [lmap iterm [$net getITerms] {list [$iterm getName] [[$iterm getInst] getLocation]}]]
    set name [$net getName]
    if {![dict exists $snapshot $name] || [dict get $snapshot $name] ne $pins} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr count
    }
  }
  return $count
}

proc route_and_fill {} {
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1
  source $::env(DESIGN_DIR)/trunk_reroute.tcl
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}

proc extracted {label} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/eco_after.spef
  read_spef $::env(RESULTS_DIR)/eco_after.spef
  report_mode_slack $label
}

# Repair options of the level
# Released cells and the clock tree must stay as they are, and a repair may move cells along late paths
# or change the tree for a near miss unless it is told not to.
set repair_options [expr {[info exists ::env(GIU_ECO_REPAIR_OPTIONS)] ? $::env(GIU_ECO_REPAIR_OPTIONS) : {}}]

# An ECO adds little area, so a level may let setup repair spend more of it per picosecond
if {[info exists ::env(GIU_ECO_AREA_PER_PERIOD)] && $::env(GIU_ECO_AREA_PER_PERIOD) ne ""} {
  set_opt_config -area_per_period $::env(GIU_ECO_AREA_PER_PERIOD)
}

# First round, on placement estimates
# The new nets have no wires yet, so the first repairs see every net as placement estimates it, and
# repair only slew, load and hold. Setup is repaired in the second round, on the extraction.
read_modes $::env(GIU_FUNC_SDC)
estimate_parasitics -placement
report_mode_slack "After the edits, placement estimates"
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} \
  > $::env(REPORTS_DIR)/eco_setup_edits.rpt
set_dont_use $::env(DONT_USE_CELLS)
hold_released 1
repair_design -slew_margin $::env(GIU_ECO_SLEW_MARGIN)
repair_timing {*}$repair_options -hold -hold_margin $::env(GIU_ECO_HOLD_MARGIN) -setup_margin $::env(GIU_HOLD_SETUP_MARGIN)
repair_design -slew_margin $::env(GIU_ECO_SLEW_MARGIN)
hold_released 0
legalize
check_released
set rerouted [llength [touched_nets]]
foreach net [touched_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 983 "Functional ECO, round 1: [llength $new_cells] cells from the patch, [llength $removed] removed, $rerouted nets routed again."
route_and_fill
extracted "After the functional ECO, round 1, extracted parasitics"

# Second round, on the extraction
# Setup is repaired here as well: a released net that a new register samples carries that register's
# pin and wire, and only the extraction shows what they cost.
remove_fillers
global_route -start_incremental
set snapshot [pin_snapshot]
set cells_before [llength [$block getInsts]]
hold_released 1
repair_design -slew_margin $::env(GIU_ECO_SLEW_MARGIN)
repair_timing {*}$repair_options -setup -setup_margin $::env(GIU_ECO_SETUP_MARGIN)
repair_timing {*}$repair_options -hold -hold_margin $::env(GIU_ECO_HOLD_MARGIN) -setup_margin $::env(GIU_HOLD_SETUP_MARGIN)
repair_design -slew_margin $::env(GIU_ECO_SLEW_MARGIN)

# Threshold voltages of released logic
# A changed register's new cone ends behind released gates that were sized for the old one. With
# GIU_ECO_GUARD set, the released logic cells on the paths into the changed registers that still miss
# the setup margin take the fastest threshold voltage of the same cell, which keeps their place and
# footprint. Cells of the clock network and registers stay as they are.
proc faster_released {ends} {
  set count 0
  set paths [find_timing_paths -path_delay max -to $ends -group_path_count 100 -endpoint_path_count 1 \
    -slack_max $::env(GIU_ECO_SETUP_MARGIN)]
  foreach path_end $paths {
    foreach pin [[$path_end path] pins] {
      set cells [get_cells -quiet -of_objects $pin]
      if {![llength $cells]} {
        continue
      }
      set inst [sta::sta_to_db_inst $cells]
      if {$inst eq "NULL"} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {![dict exists $::masters [$inst getName]] || ![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> cell] ||
          [regexp {^(SDF|DFF|ICG|ASYNC|DHL|DLL|fake)} $master]} {
        continue
      }
      set clocked 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set clocked 1
        }
      }
      set faster [$::db findMaster ${cell}_ASAP7_75t_SL]
      if {$clocked || $faster eq "NULL"} {
        continue
      }
      $inst setDoNotTouch 0
      $inst swapMaster $faster
      $inst setDoNotTouch 1
      incr count
    }
  }
  return $count
}

if {$guard} {
  set ends [lmap inst $reconnected_registers {get_pins -of_objects [get_cells [sta::db_inst_to_sta $inst]] -filter "direction == input"}]
  for {set pass 0} {$pass < 5} {incr pass} {
    if {![faster_released [concat {*}$ends]]} {
      break
    }
  }
}
hold_released 0
legalize
check_released
set changed [unroute_changed $snapshot]
utl::info FLW 983 "Functional ECO, round 2: [expr {[llength [$block getInsts]] - $cells_before}] cells added, $changed nets routed again."
route_and_fill
extracted "After the functional ECO, round 2, extracted parasitics"

# Cells by kind
set kinds {}
set added 0
foreach inst [$block getInsts] {
  if {[dict exists $masters [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[string match FILL* $master] || [string match DECAP* $master] || [string match TAP* $master]} {
    continue
  }
  dict incr kinds [regsub {_ASAP7.*} $master {}]
  incr added
}
puts $eco_record "released cells swapped to another threshold voltage [llength $swapped]"
foreach line $swapped {
  puts $eco_record "  swapped $line"
}
puts $eco_record "cells added $added"
dict for {kind count} $kinds {
  puts $eco_record "added $kind $count"
}
puts $eco_record "nets routed again in round 1 $rerouted, in round 2 $changed"
close $eco_record
write_db $::env(RESULTS_DIR)/5_route.odb
