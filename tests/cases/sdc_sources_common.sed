# An SDC that still sources the shared constraints, which are not among the views
/^set_units /a\
source giu_common.sdc
