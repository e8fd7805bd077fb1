set sdc_mode shift
source [file join [file dirname [info script]] voq_port.sdc]
