# Share of the registers on clk behind a clock gate, from the clock gating table

proc fail {message} {
  puts "GATED SHARE FAIL: $message"
  exit 1
}

lassign $argv table minimum
if {![string is double -strict $minimum]} {
  fail "no minimum share given"
}
if {![file readable $table] || [file size $table] == 0} {
  fail "$table is missing or empty"
}

set file [open $table]
set header [gets $file]
if {$header ne "clock,unit,registers,gated_registers,gated_pct,edges_pct,stopped_pct,gated_stopped_pct,clock_pin_mw"} {
  fail "$table does not begin with the clock gating table's header"
}
set found 0
while {[gets $file line] >= 0} {
  set fields [split $line ,]
  if {[lindex $fields 0] ne "clk" || [lindex $fields 1] ne {"all registers on clk"}} {
    continue
  }
  lassign [lrange $fields 2 3] registers gated
  if {![string is integer -strict $registers] || ![string is integer -strict $gated] || $registers <= 0} {
    fail "the row of all registers on clk cannot be read: $line"
  }
  incr found
}
close $file
if {$found != 1} {
  fail "$table has $found rows of all registers on clk"
}

set share [expr {100.0 * $gated / $registers}]
set ungated [expr {$registers - $gated}]
if {$share < $minimum} {
  fail [format "%d of %d registers on clk behind a clock gate (%.2f%%), fewer than %s%%" $gated $registers $share $minimum]
}
puts [format "GATED SHARE PASS: %d of %d registers on clk behind a clock gate (%.2f%%, at least %s%%), %d on the free clock" \
  $gated $registers $share $minimum $ungated]
