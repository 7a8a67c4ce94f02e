read_db $::env(GRID_DB)

foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName]} message]} {
      puts "supply [$net getName] failed: $message"
    }
  }
}
