read_db $::env(NETLIST_DB)

set block [ord::get_db_block]

# write_verilog keeps every instance, fill included, so the masters without a
# signal pin are named to -remove_cells. The antenna diodes stay, which the
# flow's own netlist leaves out.
set left_out {}
set kept 0
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  set signal_pins [lsearch -all -inline -not -regexp \
    [lmap mterm [$master getMTerms] {$mterm getSigType}] {^(POWER|GROUND)$}]
  if {[llength $signal_pins] == 0} {
    lappend left_out [$master getName]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $left_out} {
    incr kept
  }
}

write_verilog -remove_cells $left_out $::env(NETLIST_FILE)
write_verilog -include_pwr_gnd -remove_cells $left_out $::env(NETLIST_LVS_FILE)
puts "netlist: $kept of [llength [$block getInsts]] instances, left out [join [lsort $left_out] {, }]"
