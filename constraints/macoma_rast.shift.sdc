# Macoma-RAST scan shift mode
set ::macoma_mode shift
source [file join [file dirname [info script]] macoma_rast.sdc]
