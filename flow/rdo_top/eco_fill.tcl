# Functional ECO, fill: the gaps that removed gates and fill left are
# filled again. Fill that lands anywhere else is taken out, so that the
# rest of the layout stays as released.
read_db $::env(ECO_INPUT_DB)
set block [ord::get_db_block]

set freed {}
foreach path $::env(ECO_FREED) {
  set stream [open $path]
  while {[gets $stream line] >= 0} {
    lappend freed [lrange $line 3 6]
  }
  close $stream
}

set prefix "$::env(ECO_PREFIX)fill_"
filler_placement -prefix $prefix $::env(FILL_CELLS)

set kept 0
set dropped 0
foreach inst [$block getInsts] {
  if {![string match "$prefix*" [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set inside 0
  foreach gap $freed {
    lassign $gap xmin ymin xmax ymax
    if {[$box xMin] < $xmax && [$box xMax] > $xmin && [$box yMin] < $ymax && [$box yMax] > $ymin} {
      set inside 1
      break
    }
  }
  if {$inside} {
    incr kept
  } else {
    odb::dbInst_destroy $inst
    incr dropped
  }
}
puts "eco fill: $kept fill cells in freed gaps, $dropped elsewhere taken out again"

global_connect
check_placement -verbose
write_db $::env(ECO_OUTPUT_DB)
puts "eco fill: done"
