# Capture mode of giu
set giu_mode capture
source [file join [file dirname [info script]] giu_common.sdc]
