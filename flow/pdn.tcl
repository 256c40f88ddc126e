# Power grid of giu: rails on M1 and M2, straps on M9
# The rails are fed by via stacks where the M9 straps cross them. Each M9 strap is centred between
# two reserved M7 tracks, and the stacks through M7 are one cut wide, so no supply metal lands on a
# reserved track. M8 carries no straps: the grid builder needs the first strap layer above the rails
# to cross them (PDN-0179), and every M9 strap is a block pin fed along its whole length, so a mesh
# on M8 would carry next to no current.

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# M9 straps
# A pair of VSS and VDD straps every 27 reserved-track periods (6.9 um) crosses every macro, the
# 8.4 um staging macros included, so each macro's M4 supply pins meet both nets. The two straps of a
# pair stand 12 periods apart, which leaves the 1 um that long M9 wires need between them.
set m7_tracks [[$block findTrackGrid [$tech findLayer M7]] getGridX]
set m7_pitch [expr {double([lindex $m7_tracks 1] - [lindex $m7_tracks 0]) / $dbu}]
set reserved_period [expr {4 * $m7_pitch}]
set first_gap [expr {double([lindex $m7_tracks 0]) / $dbu + $reserved_period / 2}]
set m9_width 1.6
set m9_pitch [expr {27 * $reserved_period}]
set m9_spacing [expr {12 * $reserved_period - $m9_width}]
set core_left [expr {double([$core xMin]) / $dbu}]
set first_centre [expr {$first_gap + ceil(($core_left + 2.0 - $first_gap) / $reserved_period) * $reserved_period}]
set m9_offset [expr {$first_centre - $m9_width / 2 - $core_left}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 1

# Memories
# The M4 supply pins of every macro join the M9 straps that cross it.
define_pdn_grid -name memories -macro -cells {fakeram_256x128 fakeregfile_128x64} -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid memories -layers {M4 M9} -max_columns 1
