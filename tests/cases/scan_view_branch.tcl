# The first flop of chain 7 moved onto the output of the first flop of chain 0, which then feeds two
# scan inputs, while scan_in[7] feeds none
proc first_flop {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while {1} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [$iterm getInst]
      }
      set next [[[$iterm getInst] findITerm Y] getNet]
    }
    set net $next
  }
}

set source [first_flop "scan_in\[0\]"]
set target [first_flop "scan_in\[7\]"]
set scan_input [$target findITerm SI]
$scan_input disconnect
$scan_input connect [[$source findITerm QN] getNet]
puts "broken: [$target getName]/SI moved onto the output of [$source getName]"
