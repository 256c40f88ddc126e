# Flow constraints of giu: functional mode with scan_en left free
# scan_en stays free so that repair also sees the shift paths. The sign-off modes hold it by case analysis.
set giu_mode func
set scan_en_free 1
source constraints/giu_common.sdc
