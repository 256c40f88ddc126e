# Shift mode of giu
set giu_mode shift
source [file join [file dirname [info script]] giu_common.sdc]
