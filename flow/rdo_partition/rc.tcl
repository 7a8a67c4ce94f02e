source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] .. common via_rc.tcl]
