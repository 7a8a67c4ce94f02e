add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# strip mesh
# The strip's TopMetal1 straps continue each partition's TopMetal1 supply
# pins southwards at the same x, so that the partition's current comes
# straight down to the strip. The TopMetal2 straps of the strip run east to
# west below the partition straps, which end at PARTITION_STRAP_BOTTOM.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {double([[$block getCoreArea] xMin]) / $dbu}]

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne $::env(PARTITION_MACRO)} {
    continue
  }
  lassign [$inst getLocation] origin_x origin_y
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set centres {}
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] eq "TopMetal1" && [$shape yMin] == 0
            && [$shape yMax] == [$master getHeight]} {
          lappend centres [expr {$origin_x + ([$shape xMin] + [$shape xMax]) / 2}]
          set width [expr {double([$shape xMax] - [$shape xMin]) / $dbu}]
        }
      }
    }
    set centres [lsort -integer $centres]
    set offset [expr {double([lindex $centres 0]) / $dbu - $core_x}]
    set pitch [expr {double([lindex $centres 1] - [lindex $centres 0]) / $dbu}]
    add_pdn_stripe -grid core -layer TopMetal1 -width $width -pitch $pitch -offset $offset \
      -nets [[[$inst findITerm [$mterm getName]] getNet] getName] -number_of_straps [llength $centres]
  }
}

add_pdn_stripe -grid core -layer TopMetal2 -width $::env(MESH_WIDTH) -pitch $::env(MESH_PITCH) \
  -offset $::env(MESH_OFFSET) -starts_with GROUND -number_of_straps $::env(MESH_STRAPS)
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# derandomizer banks
# Their supply pins run north to south on Metal4 over the whole macro, and
# Metal5 straps cross them and reach the strip's TopMetal1.
define_pdn_grid -name sram -macro -cells $::env(DERANDOMIZER_MACRO) -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 30.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
