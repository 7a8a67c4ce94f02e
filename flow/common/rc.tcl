source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's figures for Metal3 and Metal5 lie under the extracted
# ones, by 2.6 times on Metal5, so repair left the top's long east-west
# nets unbuffered. The values below are the median capacitance per micron
# that extraction gave for the routed top's nets over 200 um that run
# mostly on one layer (130 nets on Metal3, 397 on Metal5).
set_layer_rc -layer Metal3 -capacitance 2.2E-04
set_layer_rc -layer Metal5 -capacitance 2.2E-04

# cuts at the kit's resistance, ten times the platform's on Via1 to Via4
set_layer_rc -via Via1 -resistance 20.0E-3
set_layer_rc -via Via2 -resistance 20.0E-3
set_layer_rc -via Via3 -resistance 20.0E-3
set_layer_rc -via Via4 -resistance 20.0E-3
set_layer_rc -via TopVia1 -resistance 4.0E-3
set_layer_rc -via TopVia2 -resistance 2.2E-3
