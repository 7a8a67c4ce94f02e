# Scan flops are split into chains of equal length by x, as in the
# partition, but inside a chain the flops of each clock net are stitched
# together along a U of their own. A hop between two clock gates' trees
# sees their skew and needs hold buffers, where a hop under one gate does
# not.

# The top has one chain for each scan port above the partitions' bits.
set block [ord::get_db_block]
set chain_count 0
foreach bterm [$block getBTerms] {
  if {[regexp "^$::env(SCAN_IN_PORT)\\\[(\\d+)\\\]$" [$bterm getName] -> bit]
      && $bit >= $::env(SCAN_FIRST_BIT)} {
    incr chain_count
  }
}

set dbu [$block getDbUnitsPerMicron]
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
  set clock_net [[$inst findITerm CLK] getNet]
  set clock [expr {$clock_net eq "NULL" ? "" : [$clock_net getName]}]
  lappend flops [list $inst $x $y $clock]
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

# Each clock net gets a segment of its own, west to east by its flops'
# mean x, so that a chain crosses between clock gates as seldom as it can.
proc clock_segments {flops} {
  set members [dict create]
  foreach flop $flops {
    dict lappend members [lindex $flop 3] $flop
  }
  set keyed {}
  dict for {clock group} $members {
    set sum 0
    foreach flop $group {
      incr sum [lindex $flop 1]
    }
    lappend keyed [list [expr {$sum / [llength $group]}] $group]
  }
  set segments {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend segments [lsort -integer -index 1 [lindex $item 1]]
  }
  return $segments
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

# A buffer beside a scan port, so that no port meets a flop. The port keeps
# its own net, and the net on the chain's side is returned.
proc port_buffer {port chain_net name} {
  set block [ord::get_db_block]
  set port_net [$port getNet]
  if {[$port getIoType] eq "INPUT"} {
    set chain_net [odb::dbNet_create $block "${name}_chain"]
    set input_side $port_net
    set output_side $chain_net
  } else {
    $port disconnect
    set port_net [odb::dbNet_create $block "${name}_port"]
    $port connect $port_net
    set input_side $chain_net
    set output_side $port_net
  }
  set master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
  set buffer [odb::dbInst_create $block $master "${name}_buffer"]
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input_side
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output_side
    }
  }
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$pin_box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$pin_box yMin]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $chain_net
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

  set order {}
  foreach segment [clock_segments $group] {
    set half [expr {[llength $segment] / 2}]
    lappend order {*}[snake_order [lrange $segment 0 [expr {$half - 1}]] $band 1]
    lappend order {*}[snake_order [lrange $segment $half end] $band 0]
  }

  set bit [expr {$first_bit + $chain}]
  set in_port [$block findBTerm "$::env(SCAN_IN_PORT)\[$bit\]"]
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "$::env(SCAN_IN_PORT)\[$bit\]"]
    $in_port connect $net
  }
  if {[llength [$net getITerms]] == 0} {
    set net [port_buffer $in_port $net "$::env(SCAN_IN_PORT)${bit}"]
  }

  set position 0
  foreach flop $order {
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
    port_buffer $out_port $net "$::env(SCAN_OUT_PORT)${bit}"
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
