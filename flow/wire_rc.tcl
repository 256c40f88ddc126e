# Wire parasitics for the estimates of every stage
source $::env(PLATFORM_DIR)/setRC.tcl

# The clock trunks route on M5 and M6, so the tree is estimated with M5's values instead of the
# platform's clock wire, which is about 2.7 times as resistive.
set_wire_rc -clock -layer M5

# The router's own way to estimate from the extraction rules, from the tools' make include
if {[info exists ::env(GIU_ESTIMATE_RULES)] && $::env(GIU_ESTIMATE_RULES) ne ""} {
  source $::env(GIU_ESTIMATE_RULES)
}
