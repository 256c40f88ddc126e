# The first hold buffer that drives logic alone, with its output taken off its net, so that its chain
# reaches no load
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set logic_only 1
  foreach iterm [$net getITerms] {
    if {$iterm ne $output && ![regexp {^(NAND|NOR|AND|OR|AO|OA|XOR|XNOR|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set logic_only 0
    }
  }
  if {$logic_only} {
    $output disconnect
    puts "broken: [$inst getName] drives nothing"
    break
  }
}
