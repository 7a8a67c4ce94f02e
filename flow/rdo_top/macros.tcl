# The partitions stand in a row above the south strip, each under its own
# sensor columns. The derandomizer banks form one row along the south edge,
# mirrored so that their pins (south edge in R0) face north to the packer,
# with a gap at the centre for the clock and serializer ports.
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
set banks [instances_of $block $::env(DERANDOMIZER_MACRO)]
if {[llength $banks] != 4} {
  error "expected 4 derandomizer banks, found [llength $banks]"
}
set master [[$block findInst [lindex $banks 0]] getMaster]
set width [expr {double([$master getWidth]) / $dbu}]
set die [$block getDieArea]
set centre [expr {double([$die xMin] + [$die xMax]) / 2 / $dbu}]
set half_gap [expr {$::env(BANK_GAP) / 2.0}]
set core [$block getCoreArea]
set y [expr {double([$core yMin]) / $dbu}]

set west_edge [expr {floor(($centre - $half_gap) / $site) * $site}]
set east_edge [expr {ceil(($centre + $half_gap) / $site) * $site}]
set x1 [expr {floor(($west_edge - $width) / $site) * $site}]
set x0 [expr {floor(($x1 - $width) / $site) * $site}]
set x2 $east_edge
set x3 [expr {ceil(($x2 + $width) / $site) * $site}]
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
