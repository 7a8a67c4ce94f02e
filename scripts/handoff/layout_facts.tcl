read_db $::env(FACTS_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc box_um {box} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    format %.3f [expr {double($value) / $::dbu}]
  }
}

set stream [open $::env(FACTS_FILE) w]
puts $stream "design [$block getName]"
puts $stream "die [box_um [$block getDieArea]]"
puts $stream "ports [llength [$block getBTerms]]"

# macros and hardened blocks
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $stream "block [$inst getName] [$master getName] [$inst getOrient] [box_um [$inst getBBox]]"
  }
}

# supply pins
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $stream "supply [$net getName] [[$box getTechLayer] getName] [box_um $box]"
      }
    }
  }
}
close $stream
