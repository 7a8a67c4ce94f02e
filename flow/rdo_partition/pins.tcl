# Front-end buses enter on the north edge, each column's bits centred over
# its own lane in column order from the west. Every other port is on the
# south edge: the clock at its centre, the read data of the western and
# eastern columns at its two ends, and the remaining ports between them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set layer $::env(PIN_LAYER)
set track 0.48

proc snap {x track} {
  return [expr {round($x / $track) * $track}]
}

proc place_span {names x_from x_to y layer track} {
  set step [expr {($x_to - $x_from) / [llength $names]}]
  set index 0
  foreach name $names {
    set x [snap [expr {$x_from + ($index + 0.5) * $step}] $track]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    incr index
  }
}

set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND"} {
    lappend ports [$bterm getName]
  }
}
set ports [lsort -dictionary $ports]

# north edge
set front_end [lsearch -all -inline -regexp $ports {^fe_data\[}]
set columns [expr {[llength $front_end] / 128}]
set slot [expr {$die_width / $columns}]
for {set column 0} {$column < $columns} {incr column} {
  set centre [expr {($column + 0.5) * $slot}]
  for {set bit 0} {$bit < 128} {incr bit} {
    set x [snap [expr {$centre + ($bit - 63.5) * $::env(FE_PIN_PITCH)}] $track]
    place_pin -pin_name "fe_data\[[expr {128 * $column + $bit}]\]" -layer $layer \
      -location [list $x $die_height] -force_to_die_boundary
  }
}

# south edge
set centre [snap [expr {$die_width / 2}] $track]
place_pin -pin_name clk -layer $layer -location [list $centre 0] -force_to_die_boundary

set read_data [lsearch -all -inline -regexp $ports {^lb_rdata\[}]
set half_data [expr {[llength $read_data] / 2}]
set others {}
foreach name $ports {
  if {$name ne "clk" && ![regexp {^(fe_data|lb_rdata)\[} $name]} {
    lappend others $name
  }
}
set half_others [expr {[llength $others] / 2}]

set west [concat [lrange $read_data 0 [expr {$half_data - 1}]] \
  [lrange $others 0 [expr {$half_others - 1}]]]
set east [concat [lrange $others $half_others end] [lrange $read_data $half_data end]]
set margin $::env(PIN_EDGE_MARGIN)
place_span $west $margin [expr {$centre - $margin}] 0 $layer $track
place_span $east [expr {$centre + $margin}] [expr {$die_width - $margin}] 0 $layer $track
