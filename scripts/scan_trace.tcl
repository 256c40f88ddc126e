# Scan path tracing, shared by the scan view and the cell classes

# Cell kinds that a chain may pass between two flops
proc cell_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    return flop
  }
  if {[regexp {^(BUF|HB[0-9])} $master]} {
    return buffer
  }
  if {[regexp {^(INV|CKINV)} $master]} {
    return inverter
  }
  return other
}

proc signal_pin {inst direction} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq $direction} {
      return $iterm
    }
  }
  return NULL
}

proc verilog_name {name} {
  string map {\\ {}} $name
}

# Scan inputs and scan_out ports that a net reaches through buffers and inverters, each with the
# inversion from the net, the buffers and inverters passed and the list of those cells. Loads of any
# other cell and the other output ports are the flop's function and end the search there.
proc scan_loads {net inversion} {
  set found {}
  set queue [list [list $net $inversion 0 0 {}]]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inversion buffers inverters cells
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*} [$bterm getName]]} {
        lappend found [list port $bterm $inversion $buffers $inverters $cells]
      }
    }
    foreach iterm [$net getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set kind [cell_kind $inst]
      if {$kind eq "flop"} {
        if {[$mterm getName] eq "SI"} {
          lappend found [list flop $inst $inversion $buffers $inverters $cells]
        }
      } elseif {$kind in {buffer inverter}} {
        set output [signal_pin $inst OUTPUT]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
          continue
        }
        set inverter [expr {$kind eq "inverter"}]
        lappend queue [list [$output getNet] [expr {$inversion ^ $inverter}] [expr {$buffers + !$inverter}] \
          [expr {$inverters + $inverter}] [concat $cells [list $inst]]]
      }
    }
  }
  return $found
}
