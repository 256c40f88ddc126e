# Func mode of giu
set giu_mode func
source [file join [file dirname [info script]] giu_common.sdc]
