read_db $::env(NETLIST_DB)

# fillers and decaps have no pins
set spacers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isFiller] || [string match "*decap*" [$master getName]]} {
      lappend spacers [$master getName]
    }
  }
}

write_verilog -remove_cells $spacers $::env(NETLIST_FILE)
