# Every front-end bit enters on the north edge straight above the pin of
# its partition, with its buffer in the band between them. All other ports
# are on the south edge: the clock at its centre with the serializer, fast
# command and reset ports beside it, the APB in the western half and the test
# ports in the eastern half, each next to the banks at that end.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set layer_name $::env(PIN_LAYER)
set layer [[ord::get_db_tech] findLayer $layer_name]
set track 0.48

proc snap {x track} {
  return [expr {round($x / $track) * $track}]
}

proc place_span {names x_from x_to layer track} {
  set step [expr {($x_to - $x_from) / [llength $names]}]
  set index 0
  foreach name $names {
    set x [snap [expr {$x_from + ($index + 0.5) * $step}] $track]
    place_pin -pin_name $name -layer $layer -location [list $x 0] -force_to_die_boundary
    incr index
  }
}

# north edge
# Port k lies over pin k mod 512 of partition k / 512. The partitions stand
# at whole microns, which are off the 0.48 um track grid (by 0.24 um at
# x = 30 um), so place_pin would move these pins onto a track beside the
# partition pin. They are drawn at the partition pin's own x instead, as
# wide and as deep as that pin.
set partitions [lmap name $::env(PARTITIONS) {$block findInst $name}]
set front_end 0
foreach bterm [$block getBTerms] {
  if {![regexp {^fe_data\[(\d+)\]$} [$bterm getName] -> bit]} {
    continue
  }
  set inst [lindex $partitions [expr {$bit / 512}]]
  if {$inst eq "" || $inst eq "NULL" || [$inst getOrient] ne "R0"} {
    error "no partition in R0 under [$bterm getName]"
  }
  set mterm [[$inst getMaster] findMTerm "fe_data\[[expr {$bit % 512}]\]"]
  lassign [$inst getLocation] origin_x origin_y
  set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set half_width [expr {([$shape xMax] - [$shape xMin]) / 2}]
  set depth [expr {[$shape yMax] - [$shape yMin]}]
  set x [expr {$origin_x + ([$shape xMin] + [$shape xMax]) / 2}]

  foreach old [$bterm getBPins] {
    odb::dbBPin_destroy $old
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [expr {$x - $half_width}] [expr {[$die yMax] - $depth}] \
    [expr {$x + $half_width}] [$die yMax]
  $bpin setPlacementStatus FIRM
  incr front_end
}
puts "pins: $front_end front-end ports above their partition pins"

set ports {}
foreach bterm [$block getBTerms] {
  set type [$bterm getSigType]
  if {$type ne "POWER" && $type ne "GROUND" && ![string match "fe_data*" [$bterm getName]]} {
    lappend ports [$bterm getName]
  }
}
set ports [lsort -dictionary $ports]

# south edge, centre
set centre [snap [expr {$die_width / 2}] $track]
place_pin -pin_name clk -layer $layer_name -location [list $centre 0] -force_to_die_boundary

set serializer [lsearch -all -inline -regexp $ports {^ser_}]
set command [lsearch -all -inline -regexp $ports {^(fcmd_|rst_n$)}]
set half [expr {[llength $serializer] / 2}]
set west [concat $command [lrange $serializer 0 [expr {$half - 1}]]]
set east [lrange $serializer $half end]
set pitch $::env(CENTRE_PIN_PITCH)
set index 1
foreach name [lreverse $west] {
  place_pin -pin_name $name -layer $layer_name -location [list [expr {$centre - $index * $pitch}] 0] \
    -force_to_die_boundary
  incr index
}
set index 1
foreach name $east {
  place_pin -pin_name $name -layer $layer_name -location [list [expr {$centre + $index * $pitch}] 0] \
    -force_to_die_boundary
  incr index
}

# south edge, inside the bank pairs
# The banks cover the ends of the south edge, so the APB ports start just
# east of the western pair and the test ports end just west of the eastern
# pair, each group over SOUTH_GROUP_SPAN.
set west_pair 0.0
set east_pair $die_width
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(DERANDOMIZER_MACRO)} {
    set box [$inst getBBox]
    if {[$box xMax] < [$die xMax] / 2} {
      set west_pair [expr {max($west_pair, double([$box xMax]) / $dbu)}]
    } else {
      set east_pair [expr {min($east_pair, double([$box xMin]) / $dbu)}]
    }
  }
}
set margin $::env(PIN_EDGE_MARGIN)
set span $::env(SOUTH_GROUP_SPAN)
set apb [lsearch -all -inline -regexp $ports {^apb_}]
set test [lsearch -all -inline -regexp $ports {^(test_mode|scan_)}]
place_span $apb [expr {$west_pair + $margin}] [expr {$west_pair + $margin + $span}] $layer_name $track
place_span $test [expr {$east_pair - $margin - $span}] [expr {$east_pair - $margin}] $layer_name $track

set placed [expr {$front_end + 1 + [llength $west] + [llength $east] + [llength $apb] + [llength $test]}]
set total [llength [lsearch -all -inline -not -regexp [lmap bterm [$block getBTerms] {$bterm getName}] {^(VDD|VSS)$}]]
if {$placed != $total} {
  error "pins: placed $placed of $total ports"
}
