add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Metal1 rails fed by TopMetal1 straps from the south to the north edge,
# which are the partition's supply pins. Metal5 runs parallel to the rails,
# so Metal5 straps over the logic would leave the rails without a crossing
# layer (PDN-0179); they are drawn over the macros alone.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 60.0 -offset 14.0 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# The SRAMs' supply pins run north to south on Metal4 over the whole macro,
# VDD! over the 38.8 um on the pin side and VDDARRAY! over the rest. Straps
# of each net 30 um apart cross both regions.
define_pdn_grid -name sram -macro -cells $::env(LATENCY_BUFFER_MACRO) -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 30.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
