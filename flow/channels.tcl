# Placement regions around the macro rows
# Over a macro row M6 is the only horizontal layer open to signals, so the regions keep the wires
# between the channels of a row off the macros. Each bank's read mux stands in a band on the core
# side of its row, where every horizontal layer is free, and the inverse row's channels hold their
# pair stages and nothing else.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round([lindex $::env(MACRO_PLACE_HALO) 0] * $dbu)}]

proc plain_name {inst} {
  string map {\\ ""} [$inst getName]
}

# Cells whose names match a pattern
proc cells_named {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && [regexp $pattern [plain_name $inst]]} {
      lappend found $inst
    }
  }
  return $found
}

# Region whose box holds its members, and no other cell
proc fence {name box members} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  set area 0.0
  foreach inst $members {
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  lassign $box x0 y0 x1 y1
  utl::info FLW 970 [format "Region %s: %d cells on %.0f%% of its box." $name [llength $members] \
    [expr {100.0 * $area / (double($x1 - $x0) * ($y1 - $y0))}]]
}

# Macros of a bank, west to east
proc bank_macros {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      lappend found [list [[$inst getBBox] xMin] $inst]
    }
  }
  lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }
}

# Read mux of a bank: the logic from the macros' read pins up to the first registers, and those
# registers
proc read_mux {macros} {
  set members {}
  set frontier {}
  foreach macro $macros {
    foreach iterm [$macro getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend frontier [$iterm getNet]
      }
    }
  }
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [info exists seen($inst)]} {
          continue
        }
        set seen($inst) 1
        lappend members $inst
        if {[[$inst getMaster] isSequential]} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return $members
}

# Logic between registers and macro pins: the cells that the registers drive and that drive macro
# pins alone
proc write_side {registers} {
  foreach inst $registers {
    set member($inst) 1
  }
  set found {}
  set frontier $registers
  while {[llength $frontier] > 0} {
    set next {}
    foreach inst $frontier {
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        foreach iterm [[$output getNet] getITerms] {
          set load [$iterm getInst]
          if {![$iterm isInputSignal] || [info exists member($load)] || [[$load getMaster] isBlock] \
              || [[$load getMaster] isSequential]} {
            continue
          }
          set drives_macros_only 1
          foreach load_output [$load getITerms] {
            if {![$load_output isOutputSignal] || [$load_output getNet] eq "NULL"} {
              continue
            }
            foreach sink [[$load_output getNet] getITerms] {
              if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
                set drives_macros_only 0
              }
            }
          }
          if {$drives_macros_only} {
            set member($load) 1
            lappend found $load
            lappend next $load
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

# Registers with the logic that reads and writes them alone: forward from the registers, every gate
# that takes at least a third of its inputs from the set (the read muxes, whose other inputs are
# selects), then back from the set, every gate whose loads all lie in it (write enables and data)
proc register_file {registers} {
  foreach inst $registers {
    set member($inst) 1
  }
  set found $registers

  # Read side
  set frontier $registers
  while {[llength $frontier] > 0} {
    array unset candidates
    foreach inst $frontier {
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        foreach iterm [[$output getNet] getITerms] {
          set load [$iterm getInst]
          if {[$iterm isInputSignal] && ![info exists member($load)] && ![[$load getMaster] isBlock]
              && ![[$load getMaster] isSequential]} {
            set candidates($load) 1
          }
        }
      }
    }
    set frontier {}
    foreach load [array names candidates] {
      set inputs 0
      set from_members 0
      foreach iterm [$load getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        incr inputs
        foreach driver [[$iterm getNet] getITerms] {
          if {[$driver isOutputSignal] && [info exists member([$driver getInst])]} {
            incr from_members
          }
        }
      }
      if {3 * $from_members >= $inputs} {
        set member($load) 1
        lappend found $load
        lappend frontier $load
      }
    }
  }

  # Write side
  set frontier $found
  while {[llength $frontier] > 0} {
    set next {}
    foreach inst $frontier {
      foreach input [$inst getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL" || [llength [[$input getNet] getBTerms]] > 0} {
          continue
        }
        foreach iterm [[$input getNet] getITerms] {
          set driver [$iterm getInst]
          if {![$iterm isOutputSignal] || [info exists member($driver)] || [[$driver getMaster] isSequential]} {
            continue
          }
          set loads_outside 0
          foreach output [$driver getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
              continue
            }
            incr loads_outside [llength [[$output getNet] getBTerms]]
            foreach sink [[$output getNet] getITerms] {
              if {[$sink isInputSignal] && ![info exists member([$sink getInst])]} {
                incr loads_outside
              }
            }
          }
          if {$loads_outside == 0} {
            set member($driver) 1
            lappend found $driver
            lappend next $driver
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

set inverse_macros [bank_macros {^u_inv_bank\.}]
set channel_macros [bank_macros {^u_chan_bank\.}]

# Inverse pair stages
# Each channel of the inverse row holds its own pair's stage registers, so that the write bus
# reaches a pair down its channel, and no core logic, whose wires would cross the macros. The
# inverters from the registers' QN outputs to the write data pins and the write enable gate join
# them. Left out, they were kept out of the channel and stood in the strip north of the band, so
# that each bit ran up and back down across the band.
set row_bottom [[[lindex $inverse_macros 0] getBBox] yMin]
set row_top [[[lindex $inverse_macros 0] getBBox] yMax]
set pair 0
foreach {west east} $inverse_macros {
  set members [cells_named "^u_inv_bank\\.gen_pair\\\[$pair\\\]\\."]
  set members [concat $members [write_side $members]]
  set channel_box [list [expr {[[$west getBBox] xMax] + $halo}] $row_bottom \
    [expr {[[$east getBBox] xMin] - $halo}] $row_top]
  fence inverse_pair_$pair $channel_box $members
  incr pair
}

# Inverse read mux
# The mux and the registers that it feeds (the precoder response and the vector unit's capture)
# stand north of the row, from the second pair east, beside the precoder pins. Each macro's read
# data leaves its channel northward on the vertical layers. The synthesized mux groups macros of
# different pairs in its first gates, so a first level inside the channels would still send much of
# the read data across the row.
set band_bottom [expr {$row_top + $halo}]
set band_top [expr {$band_bottom + round($::env(GIU_INVERSE_BAND_UM) * $dbu)}]
set band_box [list [[[lindex $inverse_macros 2] getBBox] xMin] $band_bottom \
  [[[lindex $inverse_macros end] getBBox] xMax] $band_top]
fence inverse_read $band_box [read_mux $inverse_macros]

# Copy state
# The inverse bank's copy state (user mask, exponent and LMAX of both copies of every subband) is
# written by the sequencer and read by the precoder, the updater and the sequencer's status step. Left
# to the placer it spread over the strip under the notch and up the neck beside it, and the select and
# write enable nets between the two parts crossed the strap column at the notch's inner corner on the
# horizontal layers. The registers, their read muxes (part of them synthesized into the sequencer) and
# their write logic now stand in one region west of the corner, between the two read bands, as wide as
# their area needs at the fill GIU_COPY_STATE_FILL. It stops one halo short of the notch edge, so that
# the precoder request pins keep their buffers and acceptance registers beside them.
lassign [notch_corner] notch_x notch_y
set copy_state [register_file [cells_named {^u_inv_bank\.copy_(mask|exp|lmax)\[}]]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set copy_area 0.0
foreach inst $copy_state {
  set master [$inst getMaster]
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  set padding [expr {$signal_pins >= 6 ? 2 * $site_width : 0}]
  set copy_area [expr {$copy_area + double([$master getWidth] + $padding) * [$master getHeight]}]
}
set copy_east [expr {$notch_x - round($::env(GIU_CORE_MARGIN) * $dbu) - $halo}]
set copy_bottom $band_top
set copy_top [expr {[[[lindex $channel_macros 0] getBBox] yMin] - $halo - round($::env(GIU_CHANNEL_BAND_UM) * $dbu)}]
set copy_west [expr {$copy_east - round($copy_area / $::env(GIU_COPY_STATE_FILL) / ($copy_top - $copy_bottom))}]
fence copy_state [list $copy_west $copy_bottom $copy_east $copy_top] $copy_state

# Channel read mux
# The same holds for the channel row, whose band runs south of it over the whole row.
set band_top [expr {[[[lindex $channel_macros 0] getBBox] yMin] - $halo}]
set band_bottom [expr {$band_top - round($::env(GIU_CHANNEL_BAND_UM) * $dbu)}]
set band_box [list [[[lindex $channel_macros 0] getBBox] xMin] $band_bottom \
  [[[lindex $channel_macros end] getBBox] xMax] $band_top]
fence channel_read $band_box [read_mux $channel_macros]

# Staging strip
# The strip along the staging stack's pin edge holds the staging logic alone (the write mask ties and
# the write data inverters), so that the pins stay reachable from the channel on M4.
set staging_macros [bank_macros {^u_staging\.}]
set stack_east [tcl::mathfunc::max {*}[lmap macro $staging_macros {[$macro getBBox] xMax}]]
set stack_bottom [tcl::mathfunc::min {*}[lmap macro $staging_macros {[$macro getBBox] yMin}]]
set stack_top [tcl::mathfunc::max {*}[lmap macro $staging_macros {[$macro getBBox] yMax}]]
set strip_west [expr {$stack_east + $halo}]
set strip_box [list $strip_west $stack_bottom [expr {$strip_west + round($::env(GIU_STAGING_STRIP_UM) * $dbu)}] $stack_top]
fence staging $strip_box [cells_named {^u_staging\.}]
