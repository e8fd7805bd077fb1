set sdc_mode shift
source [file join [file dirname [info script]] solstice_voq.sdc]
