# Before the clock tree: padding, and the memory clock pins taken off the clock

source $::env(DESIGN_DIR)/padding.tcl

# Memory clock pins
# The tree builder puts macros on a tree of their own, balanced coarsely against the registers. We
# take their clock pins off the net here, and post_cts.tcl gives each memory its own buffer at the
# last level of the register tree.
set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || ![get_property [sta::db_to_sta_pin $iterm] is_clock]} {
      continue
    }
    lappend ::memory_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 950 "Memory clock pins taken off the clock for the tree: [llength $::memory_clock_pins]."
