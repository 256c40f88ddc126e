# The leaf clock buffer with the most sinks cut to the smallest clock buffer
set block [ord::get_db_block]
set weakest [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set largest ""
set most 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getITermCount] > $most} {
      set most [[$iterm getNet] getITermCount]
      set largest $inst
    }
  }
}
$largest swapMaster $weakest
