set sdc_mode shift
source [file join [file dirname [info script]] gpf_top.sdc]
