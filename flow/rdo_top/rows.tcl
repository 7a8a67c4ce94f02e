# rows give way to the banks by their halo, and stay in the strip
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip_top [expr {round($::env(STRIP_TOP) * $dbu)}]
set removed 0
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > $strip_top} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "rows: $removed rows above the strip removed"

# The core above the strip, channels included, is blocked, so that the
# placer spreads no cell there.
set core [$block getCoreArea]
set top_row 0
foreach row [$block getRows] {
  set top_row [expr {max($top_row, [[$row getBBox] yMax])}]
}
odb::dbBlockage_create $block [$core xMin] $top_row [$core xMax] [$core yMax]
