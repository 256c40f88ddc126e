# Names and masters of the released database's cells, for the pairing of the two netlists

read_db $::env(RELEASED_ODB)
set list [open $::env(CELL_LIST) w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $list "[$inst getName] [[$inst getMaster] getName]"
}
close $list
