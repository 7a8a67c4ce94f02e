# The latency buffers form a stack centred between the two side columns of
# rows. The stack is two back-to-back pairs, and each macro faces its pins
# (south edge in R0) into a channel of its own that opens at both ends into
# the side columns. A channel shared by two macros overflowed at global
# route, so the lower macro of a pair faces south and the upper one north.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(LATENCY_BUFFER_MACRO)} {
    lappend macros [$inst getName]
  }
}
set macros [lsort -dictionary $macros]
if {[llength $macros] != 4} {
  error "expected 4 latency buffer macros, found [llength $macros]"
}

set master [[$block findInst [lindex $macros 0]] getMaster]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]

# x on the 0.48 um site grid
set x [expr {round(($die_width - $width) / 2 / 0.48) * 0.48}]
set y $::env(MACRO_STACK_BOTTOM)
set channel $::env(MACRO_CHANNEL)
set gap $::env(MACRO_PAIR_GAP)

# column 0 lowest; the channels of the two pairs meet between them
foreach {lower upper} $macros {
  place_macro -macro_name $lower -location [list $x $y] -orientation R0 -exact
  set y [expr {$y + $height + $gap}]
  place_macro -macro_name $upper -location [list $x $y] -orientation MX -exact
  set y [expr {$y + $height + 2 * $channel}]
}

foreach name $macros {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  puts [format "macro %s %s at %.2f %.2f" $name [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
