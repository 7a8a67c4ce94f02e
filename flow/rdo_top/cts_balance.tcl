# The tree builder balances the top's registers to the partitions' own
# registers at their latest, so the top's mean arrival, which the
# front-end ports count from, lies ahead of the partitions' registers and
# their front-end inputs miss hold. Buffers after the top's phase gate
# move the top's registers later by about that much.
set gate [get_cells $::env(TOP_TREE_GATE)]
set gate_output [get_pins -of_objects $gate -filter "direction == output"]
set gate_box [[[ord::get_db_block] findInst [get_full_name $gate]] getBBox]
set location [list [expr {[$gate_box xMax] / 1000.0}] [expr {[$gate_box yMin] / 1000.0}]]

set net [get_nets -of_objects $gate_output]
for {set stage 0} {$stage < $::env(TOP_TREE_DELAY_STAGES)} {incr stage} {
  set buffer [insert_buffer -net [get_full_name $net] -buffer_cell $::env(TOP_TREE_DELAY_CELL) \
    -location $location -buffer_name top_tree_delay -net_name top_tree_delay]
  set net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
}
puts "clock: $::env(TOP_TREE_DELAY_STAGES) buffers after [get_full_name $gate]"

source $::env(COMMON_CTS_REPAIR)
