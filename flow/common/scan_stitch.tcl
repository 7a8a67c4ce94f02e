# Scan flops are split into chains of equal length by x, and each chain is
# stitched along a U: north through the western half of its flops in bands,
# then south through the eastern half, so that it starts and ends near the
# scan ports on the south edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set first_bit $::env(SCAN_FIRST_BIT)
set band [expr {round($::env(SCAN_BAND_HEIGHT) * $dbu)}]

# scan flops by their scan data pin, whatever size placement gave them
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend flops [list $inst $x $y]
}
set total [llength $flops]
if {$total == 0} {
  error "scan stitch found no scan flop"
}

proc snake_order {flops band northward} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    if {!$northward} {
      set row [expr {-$row}]
    }
    set along [expr {($row % 2 == 0) ? $x : -$x}]
    lappend keyed [list $flop $row $along]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set ordered {}
  foreach item $keyed {
    lappend ordered [lindex $item 0]
  }
  return $ordered
}

proc driven_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

proc buffer_input {inst} {
  set master [[$inst getMaster] getName]
  set cell [lindex [get_lib_cells -quiet $master] 0]
  if {$cell eq "" || ![get_property $cell is_buffer]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set flops [lsort -integer -index 1 $flops]
set base [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]
set first 0
set lengths {}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  set group [lrange $flops $first [expr {$first + $length - 1}]]
  incr first $length
  lappend lengths $length

  set half [expr {$length / 2}]
  set west [snake_order [lrange $group 0 [expr {$half - 1}]] $band 1]
  set east [snake_order [lrange $group $half end] $band 0]

  set bit [expr {$first_bit + $chain}]
  set in_port [$block findBTerm "$::env(SCAN_IN_PORT)\[$bit\]"]
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "$::env(SCAN_IN_PORT)\[$bit\]"]
    $in_port connect $net
  }

  # the input port reaches the chain through a buffer beside it, which repair
  # must keep, so that no port meets a flop
  set master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
  set buffer [odb::dbInst_create $block $master "scan_in_buffer${bit}"]
  set chain_net [odb::dbNet_create $block "scan_chain${chain}_in"]
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $chain_net
    }
  }
  set pin_box [[lindex [$in_port getBPins] 0] getBBox]
  set core [$block getCoreArea]
  $buffer setLocation [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$pin_box xMin]))}] \
    [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$pin_box yMin]))}]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  set net $chain_net

  set position 0
  foreach flop [concat $west $east] {
    set inst [lindex $flop 0]
    [$inst findITerm SCD] connect $net
    set net [driven_net [$inst findITerm Q] "scan_chain${chain}_q${position}"]
    incr position
  }

  # The RTL ties the scan output low, possibly behind buffers. The first
  # buffer is kept as the port's driver and takes the chain's last Q.
  set out_port [$block findBTerm "$::env(SCAN_OUT_PORT)\[$bit\]"]
  set tail_net [$out_port getNet]
  set load ""
  while {$tail_net ne "NULL"} {
    set driver [net_driver $tail_net]
    if {$driver eq ""} {
      break
    }
    set input [buffer_input [$driver getInst]]
    if {$input eq ""} {
      break
    }
    set load $input
    set tail_net [$input getNet]
  }
  if {$load ne ""} {
    $load disconnect
    $load connect $net
  } else {
    # a port with no buffer gets one beside it, so that no port meets a flop
    $out_port disconnect
    set port_net [odb::dbNet_create $block "$::env(SCAN_OUT_PORT)_port${bit}"]
    $out_port connect $port_net
    set master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
    set buffer [odb::dbInst_create $block $master "scan_out_buffer${bit}"]
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $port_net
      }
    }
    set pin_box [[lindex [$out_port getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$pin_box xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$pin_box yMin]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }

  # constant drivers left without loads go
  if {$tail_net ne "NULL" && [llength [$tail_net getBTerms]] == 0} {
    set driver [net_driver $tail_net]
    if {[llength [$tail_net getITerms]] == ($driver eq "" ? 0 : 1)} {
      if {$driver ne ""} {
        odb::dbInst_destroy [$driver getInst]
      }
      odb::dbNet_destroy $tail_net
    }
  }
}

puts "scan stitch: $total flops in $chain_count chains of [join $lengths {, }]"
if {[tcl::mathfunc::max {*}$lengths] > $::env(SCAN_MAX_LENGTH)} {
  error "scan stitch: a chain is longer than $::env(SCAN_MAX_LENGTH) flops"
}
