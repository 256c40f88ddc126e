# Order of the precoder pins along the notch's inner edges
# Offsets run from the notch's inner corner: responses eastward along its lower edge, requests
# northward along its vertical edge. Each pin lies on the first track at or past its offset.

set precoder_first_offset 2.0
set precoder_pitch 0.576

set precoder_responses [list pc_rsp_valid]
for {set bit 7} {$bit >= 0} {incr bit -1} {
  lappend precoder_responses "pc_rsp_exp\[$bit\]"
}
for {set bit 0} {$bit < 128} {incr bit} {
  lappend precoder_responses "pc_rsp_data\[$bit\]"
}

set precoder_requests [list pc_req_valid pc_req_ready]
foreach {bus width} {pc_req_subband 4 pc_req_row 4 pc_req_col 2} {
  for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
    lappend precoder_requests "$bus\[$bit\]"
  }
}
lappend precoder_requests pc_req_last
