# The partition's abstract carries no antenna values, so the router would
# take its inputs for bare wire ends. Each input that the strip drives gets
# a diode in the row below its pin. The front-end pins are fed from the band
# above them over a few microns and need none.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(PARTITION_DIODE)]
set strip_top [expr {round($::env(STRIP_TOP) * [$block getDbUnitsPerMicron])}]
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]

set diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(PARTITION_MACRO)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set mterm [$iterm getMTerm]
    if {$net eq "NULL" || [$mterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[string match "fe_data*" [$mterm getName]]} {
      continue
    }
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set diode [odb::dbInst_create $block $master "partition_diode_$diodes"]
    $diode setLocation $x [expr {$strip_top - $row_height}]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr diodes
  }
}
puts "diodes: $diodes at the partitions' inputs"

global_connect
detailed_placement
check_placement -verbose
