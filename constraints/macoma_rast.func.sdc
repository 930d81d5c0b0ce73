# Macoma-RAST functional mode
set ::macoma_mode func
source [file join [file dirname [info script]] macoma_rast.sdc]
