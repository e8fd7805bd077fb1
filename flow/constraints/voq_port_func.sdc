set sdc_mode func
source [file join [file dirname [info script]] voq_port.sdc]
