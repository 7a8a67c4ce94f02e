source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's figures for Metal3 and Metal5 lie under the extracted
# ones, by 2.6 times on Metal5, so repair left the top's long east-west
# nets unbuffered. The values below are the median capacitance per micron
# that extraction gave for the routed top's nets over 200 um that run
# mostly on one layer (130 nets on Metal3, 397 on Metal5).
set_layer_rc -layer Metal3 -capacitance 2.2E-04
set_layer_rc -layer Metal5 -capacitance 2.2E-04

source [file join [file dirname [info script]] via_rc.tcl]
