source $::env(HTREE_TCL)

# The tree builder balances the top's registers to the partitions' own
# registers at their latest, so the top's mean arrival, which the
# front-end ports count from, lies ahead of the partitions' registers and
# their front-end inputs miss hold. Buffers ahead of every top register,
# after the top's phase gate and before the few registers that no gate
# clocks, move the top's registers later by about that much.
set block [ord::get_db_block]

proc delay_chain {net_name load_pins location} {
  for {set stage 0} {$stage < $::env(TOP_TREE_DELAY_STAGES)} {incr stage} {
    if {$stage == 0 && [llength $load_pins] > 0} {
      set buffer [insert_buffer -load_pins $load_pins -buffer_cell $::env(TOP_TREE_DELAY_CELL) \
        -location $location -buffer_name top_tree_delay -net_name top_tree_delay]
    } else {
      set buffer [insert_buffer -net $net_name -buffer_cell $::env(TOP_TREE_DELAY_CELL) \
        -location $location -buffer_name top_tree_delay -net_name top_tree_delay]
    }
    set net_name [get_full_name [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]]
  }
}

proc location_of {inst} {
  set box [$inst getBBox]
  return [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}

# gated registers
set gate [$block findInst $::env(TOP_TREE_GATE)]
set gate_net [[$gate findITerm GCLK] getNet]
delay_chain [$gate_net getName] {} [location_of $gate]

# Core registers that no gate clocks: their clock nets are traced back
# through buffers to the core clock port.
set ungated [dict create]
foreach inst [$block getInsts] {
  if {![string match $::env(TOP_TREE_FLOPS) [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set net [$clock_pin getNet]
  set from_port 0
  while {1} {
    if {[lsearch -exact [lmap port [$net getBTerms] { $port getName }] $::env(TOP_TREE_PORT)] >= 0} {
      set from_port 1
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match "sg13g2_buf_*" [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$from_port} {
    dict lappend ungated [[$clock_pin getNet] getName] [$inst getName]
  }
}
dict for {net_name insts} $ungated {
  set pins [lmap name $insts { get_pins "[string map {\[ \\\[ \] \\\]} $name]/CLK" }]
  delay_chain $net_name $pins [location_of [$block findInst [lindex $insts 0]]]
  puts "clock: delay ahead of [join $insts {, }]"
}
puts "clock: $::env(TOP_TREE_DELAY_STAGES) buffers after [$gate getName] and ahead of [dict size $ungated] ungated nets"

source $::env(COMMON_CTS_REPAIR)
