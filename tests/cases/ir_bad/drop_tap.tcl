# A copy of the top's database whose VDD port has lost its westmost tap.
read_db $::env(BAD_DB_IN)
set block [ord::get_db_block]
set bterm [$block findBTerm VDD]
set west ""
foreach bpin [$bterm getBPins] {
  foreach box [$bpin getBoxes] {
    if {$west eq "" || [$box xMin] < $west_x} {
      set west $bpin
      set west_x [$box xMin]
    }
  }
}
if {$west eq ""} {
  error "VDD has no pins"
}
odb::dbBPin_destroy $west
puts "removed the VDD tap at [expr {double($west_x) / [$block getDbUnitsPerMicron]}] um"
write_db $::env(BAD_DB_OUT)
