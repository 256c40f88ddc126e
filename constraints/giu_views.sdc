# Functional constraints for the hand-off timing views: the func mode without the port drivers
set giu_mode func
set giu_views 1
source [file join [file dirname [info script]] giu_common.sdc]
