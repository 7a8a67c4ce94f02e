# Resize ECO: the dont_touch marks that the resize took off are put back.
read_db $::env(ECO_INPUT_DB)
set block [ord::get_db_block]

set count 0
set stream [open $::env(ECO_HELD)]
while {[gets $stream line] >= 0} {
  lassign $line kind name
  set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
  if {$object eq "NULL"} {
    puts "eco marks: FAIL (no $kind $name)"
    exit 1
  }
  $object setDoNotTouch 1
  incr count
}
close $stream

puts "eco marks: dont_touch on $count cells and nets again"
write_db $::env(ECO_OUTPUT_DB)
puts "eco marks: done"
