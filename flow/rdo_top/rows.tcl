set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The macro placer leaves soft blockages round the macros and over the
# rows above the outer banks, which the placer would keep empty. The halos
# below and the blockage over the partitions take their place.
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
    incr soft
  }
}
puts "rows: $soft soft blockages of the macro placer removed"

# rows give way to the banks by their halo, and stay in the strip
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

set strip_top [expr {round($::env(STRIP_TOP) * $dbu)}]
set removed 0
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > $strip_top} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "rows: $removed rows above the strip removed"

# The core above the strip, channels and band included, is blocked, so that
# the placer spreads no cell there. The band is drawn after the grid.
set core [$block getCoreArea]
set top_row 0
foreach row [$block getRows] {
  set top_row [expr {max($top_row, [[$row getBBox] yMax])}]
}
odb::dbBlockage_create $block [$core xMin] $top_row [$core xMax] [$core yMax]

# the gap inside each bank pair is kept for wires
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(DERANDOMIZER_MACRO)} {
    lappend banks [$inst getBBox]
  }
}
set banks [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $banks]
set removed 0
foreach west [lrange $banks 0 end-1] east [lrange $banks 1 end] {
  if {[$east xMin] - [$west xMax] > round(2 * $::env(BANK_SPACING) * $dbu)} {
    continue
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= [$west xMax] && [$box xMax] <= [$east xMin]} {
      odb::dbRow_destroy $row
      incr removed
    }
  }
}
puts "rows: $removed rows inside bank pairs removed"
