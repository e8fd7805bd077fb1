set sdc_mode func
source [file join [file dirname [info script]] solstice_voq.sdc]
