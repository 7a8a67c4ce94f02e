# H-tree from the clock port at the centre of the south edge to the four
# partitions' phase gates, which move beside their partition's clock pin.
# The root's buffers stand at the port, one buffer at each branch point
# midway between two partitions' pins, and every branch from the root to a
# gate is as long as the others. It replaces the part of the built tree
# that fed the partition gates: the tree builder balances gated branches
# only within one tree, so the whole tree is built first and the H-tree
# takes the gates over afterwards.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set gate_y [expr {round($::env(STRIP_TOP) * $dbu) - 2 * $row_height}]

proc centre_x {box} {
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc place_centred {inst x y} {
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
}

proc pin_of {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq $direction} {
      return $iterm
    }
  }
  return ""
}

# a chain of buffers from a net, returning the net at its end
proc buffer_chain {net count name x y} {
  set block [ord::get_db_block]
  for {set stage 0} {$stage < $count} {incr stage} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(HTREE_BUFFER)] ${name}_$stage]
    place_centred $buffer $x $y
    [pin_of $buffer INPUT] connect $net
    set net [odb::dbNet_create $block ${name}_net$stage]
    [pin_of $buffer OUTPUT] connect $net
  }
  return $net
}

# Phase gates beside the partitions' clock pins, taken off the built tree.
# Each gate then drives its partition's clock pin through one buffer; the
# scan_en retiming flop of its phase keeps the branch that the tree
# builder balanced to the partition's own latency.
set gate_x {}
set old_nets {}
foreach partition $::env(HTREE_PARTITIONS) gate_name $::env(HTREE_GATES) {
  set inst [$block findInst $partition]
  set partition_clock [$inst findITerm clk]
  set pin_x [centre_x [$partition_clock getBBox]]
  set gate [$block findInst $gate_name]
  place_centred $gate $pin_x $gate_y
  lappend gate_x $pin_x
  set clock_pin [$gate findITerm CLK]
  lappend old_nets [[$clock_pin getNet] getName]
  $clock_pin disconnect

  # the gate is a single-strength cell, so a buffer beside it drives the
  # partition's clock pin, whose timing view grows with the pin's slew
  lappend old_nets [[$partition_clock getNet] getName]
  $partition_clock disconnect
  set leaf [buffer_chain [[$gate findITerm GCLK] getNet] 1 htree_leaf_[string range $partition end end] \
    $pin_x [expr {$gate_y - $row_height}]]
  $partition_clock connect $leaf
}

# root at the port
set port [$block findBTerm $::env(HTREE_PORT)]
set port_box [[lindex [$port getBPins] 0] getBBox]
set root_x [centre_x $port_box]
set root_y [expr {[[$block getCoreArea] yMin] + $row_height}]
set top_loads {}
foreach iterm [[$port getNet] getITerms] {
  lappend top_loads $iterm
}
set trunk [buffer_chain [$port getNet] $::env(HTREE_ROOT_STAGES) htree_root $root_x $root_y]

# the top's own tree behind buffers of its own at the root
if {$::env(HTREE_TOP_STAGES) > 0} {
  set top_net [buffer_chain [$port getNet] $::env(HTREE_TOP_STAGES) htree_top $root_x \
    [expr {$root_y + $row_height}]]
  foreach iterm $top_loads {
    $iterm disconnect
    $iterm connect $top_net
  }
}

# branch points between partitions 0 and 1 and between 2 and 3
set branches {}
foreach side {west east} first {0 2} {
  set x [expr {([lindex $gate_x $first] + [lindex $gate_x [expr {$first + 1}]]) / 2}]
  set net [buffer_chain $trunk 1 htree_$side $x $gate_y]
  foreach gate_name [lrange $::env(HTREE_GATES) $first [expr {$first + 1}]] {
    [[$block findInst $gate_name] findITerm CLK] connect $net
  }
  lappend branches [format "%s at x = %.1f um" $side [expr {double($x) / $dbu}]]
}

# tree buffers that fed only the gates go
set removed 0
set nets [lsort -unique $old_nets]
while {[llength $nets] > 0} {
  set next {}
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0} {
      continue
    }
    set driver [lindex [$net getITerms] 0]
    set inst [$driver getInst]
    if {![$driver isOutputSignal] || ![string match $::env(HTREE_TREE_CELLS) [[$inst getMaster] getName]]} {
      continue
    }
    lappend next [[[pin_of $inst INPUT] getNet] getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
  set nets [lsort -unique $next]
}
# The tree builder also builds a tree for a gate's output that feeds
# nothing but the partition's buffer (partition 0's phase gate), whose cells
# then drive nothing and load the gate with a long wire. Tree cells that
# drive nothing go.
set dangling 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set output [pin_of $inst OUTPUT]
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr dangling
    set found 1
  }
}

puts "h-tree: $dangling tree cells that drove nothing removed"

# The top's own registers behind a partition's phase gate (the scan enable
# retiming flops) take the same buffers as the top's own tree, so that all
# of the top's registers keep one latency against the partitions'.
set phase_stages 0
if {$::env(HTREE_TOP_STAGES) > 0} {
  foreach partition $::env(HTREE_PARTITIONS) gate_name $::env(HTREE_GATES) {
    set gate [$block findInst $gate_name]
    set gate_clock [[$gate findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$gate_clock getITerms] {
      set name [[$iterm getInst] getName]
      if {$name ne $gate_name && ![string match htree_leaf_* $name]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 0} {
      continue
    }
    set location [$gate getLocation]
    set net [buffer_chain $gate_clock $::env(HTREE_TOP_STAGES) htree_phase_[string range $partition end end] \
      [lindex $location 0] [expr {[lindex $location 1] - $row_height}]]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    incr phase_stages
  }
}
puts "h-tree: $phase_stages phase gates drive the top's own registers through $::env(HTREE_TOP_STAGES) buffers"
puts "h-tree: root at the port, $::env(HTREE_TOP_STAGES) stages ahead of the top's own tree, branch points [join $branches {, }], gates at y = [expr {double($gate_y) / $dbu}] um; $removed tree buffers removed"

source $::env(COMMON_CTS_REPAIR)
