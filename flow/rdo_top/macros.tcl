# The partitions stand in a row above the south strip, each under its own
# sensor columns. The derandomizer banks stand in pairs at the two ends of
# the strip, mirrored so that their pins (south edge in R0) face north. A
# bank leaves only the rows above it to east-west wiring, which is densest
# at the centre of the strip, so the banks take the ends.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site 0.48

proc instances_of {block master_name} {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# partitions
set partitions [instances_of $block $::env(PARTITION_MACRO)]
if {[llength $partitions] != 4} {
  error "expected 4 partitions, found [llength $partitions]"
}
set x $::env(PARTITION_X)
foreach name $partitions {
  place_macro -macro_name $name -location [list $x $::env(PARTITION_Y)] -orientation R0 -exact
  set x [expr {$x + $::env(PARTITION_PITCH)}]
}

# derandomizer banks, each on the site grid
# The gap of BANK_SPACING inside a pair, kept free of rows, gives the wires
# above the pair a way down to the Metal5 tracks over the inner bank.
set banks [instances_of $block $::env(DERANDOMIZER_MACRO)]
if {[llength $banks] != 4} {
  error "expected 4 derandomizer banks, found [llength $banks]"
}
set master [[$block findInst [lindex $banks 0]] getMaster]
set width [expr {double([$master getWidth]) / $dbu}]
set core [$block getCoreArea]
set core_west [expr {double([$core xMin]) / $dbu}]
set core_east [expr {double([$core xMax]) / $dbu}]
set y [expr {double([$core yMin]) / $dbu}]
set halo_x [lindex $::env(MACRO_PLACE_HALO) 0]
set spacing $::env(BANK_SPACING)

set x0 [expr {ceil(($core_west + $halo_x) / $site) * $site}]
set x1 [expr {ceil(($x0 + $width + $spacing) / $site) * $site}]
set x3 [expr {floor(($core_east - $halo_x - $width) / $site) * $site}]
set x2 [expr {floor(($x3 - $width - $spacing) / $site) * $site}]
foreach name $banks x [list $x0 $x1 $x2 $x3] {
  place_macro -macro_name $name -location [list $x $y] -orientation MX -exact
}

foreach name [concat $partitions $banks] {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %s %s at %.2f %.2f" $name [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
