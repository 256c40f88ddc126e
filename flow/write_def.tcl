# DEF of one stage's database, and its netlist where asked
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
write_def $::env(RESULTS_DIR)/$::env(STAGE).def
if {[info exists ::env(NETLIST)]} {
  write_verilog -remove_cells {TAPCELL*} $::env(RESULTS_DIR)/$::env(STAGE).v
}
