# Functional ECO, netlist: the gates of the changed cones from the plan of
# the cone comparison go into a copy of the routed top, the changed
# registers take their new data inputs, and the gates that then drive
# nothing are removed. New cells stay unplaced for the next step.
read_db $::env(ECO_INPUT_DB)
set block [ord::get_db_block]
set prefix $::env(ECO_PREFIX)

proc fail {message} {
  puts "eco netlist: FAIL ($message)"
  exit 1
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    fail "no instance $name in the layout"
  }
  return $inst
}

# The net on a pin, made if the pin is open, such as an unused Q_N.
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "no pin $pin on [$inst getName]"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "$::prefix[string map {/ _} [$inst getName]]_$pin"]
    $iterm connect $net
  }
  return $net
}

# A port's signal inside the port buffer, which stays on its own.
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "no port $name"
  }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match "sg13g2_buf_*" [[$iterm getInst] getMaster] getName]]} {
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal]} {
          return [$out getNet]
        }
      }
    }
  }
  return $net
}

# every tie gets its own cell, as repair_tie_fanout leaves them
set tie_count 0
proc tie_net {value} {
  set master [[ord::get_db] findMaster [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
  set name "$::prefix[expr {$value ? "tiehi" : "tielo"}]_$::tie_count"
  incr ::tie_count
  set inst [odb::dbInst_create $::block $master $name]
  set net [odb::dbNet_create $::block "${name}_net"]
  [$inst findITerm [expr {$value ? "L_HI" : "L_LO"}]] connect $net
  return $net
}

set new_nets [dict create]
proc resolve {reference} {
  set colon [string first : $reference]
  set kind [string range $reference 0 [expr {$colon - 1}]]
  set rest [string range $reference [expr {$colon + 1}] end]
  switch -- $kind {
    new {
      if {![dict exists $::new_nets $rest]} {
        dict set ::new_nets $rest [odb::dbNet_create $::block $rest]
      }
      return [dict get $::new_nets $rest]
    }
    pin {
      set split [string last : $rest]
      return [pin_net [find_inst [string range $rest 0 [expr {$split - 1}]]] [string range $rest [expr {$split + 1}] end]]
    }
    port {
      return [port_net $rest]
    }
    const {
      return [tie_net $rest]
    }
  }
  fail "reference $reference not understood"
}

# new gates
set plan [open $::env(ECO_PLAN)]
set cells {}
set sinks {}
while {[gets $plan line] >= 0} {
  if {[lindex $line 0] eq "cell"} {
    lappend cells [lrange $line 1 end]
  } elseif {[lindex $line 0] eq "sink"} {
    lappend sinks [lrange $line 1 end]
  }
}
close $plan

set db [ord::get_db]
foreach cell $cells {
  set pins [lassign $cell name master_name]
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    fail "no master $master_name"
  }
  if {[$block findInst $name] ne "NULL"} {
    fail "instance $name is there already"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach pin $pins {
    lassign $pin pin_name reference
    [$inst findITerm $pin_name] connect [resolve $reference]
  }
}
puts "eco netlist: [llength $cells] cells added, $tie_count of them ties"

# Changed registers take the new cones. A hold buffer in front of a data
# pin would be left to the sweep with the old cone, and is named here.
set candidates {}
set touched [dict create]
foreach sink $sinks {
  lassign $sink name pin reference
  set inst [find_inst $name]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  foreach driver [$old getITerms] {
    if {[$driver isOutputSignal]} {
      set driver_inst [$driver getInst]
      set kind [[$driver_inst getMaster] getName]
      puts "eco netlist: register $name $pin was driven by [$driver_inst getName] ($kind)"
      if {[string match "sg13g2_buf_*" $kind] || [string match "sg13g2_dlygate*" $kind]} {
        puts "eco netlist: hold buffer [$driver_inst getName] in front of $name"
      }
      lappend candidates [$driver_inst getName]
    }
  }
  $iterm disconnect
  $iterm connect [resolve $reference]
  dict set touched [$old getName] 1
}
puts "eco netlist: [llength $sinks] register inputs reconnected"

# Sweep: a gate whose outputs reach nothing goes, and its drivers are
# looked at in turn. Registers, macros, clock-tree cells, port buffers,
# fixed and dont_touch cells stay. Antenna diodes on a dead net go with it.
proc removable {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst isDoNotTouch] || [$inst isFixed] || [$master isSequential]} {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0} {
      return 0
    }
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    foreach other [$net getITerms] {
      if {$other ne $iterm && [[[$other getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
        return 0
      }
    }
  }
  return [expr {$outputs > 0}]
}

set removed_file [open $::env(ECO_REMOVED) w]
set removed 0
while {[llength $candidates] > 0} {
  set candidates [lassign $candidates name]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![removable $inst]} {
    continue
  }
  set box [$inst getBBox]
  puts $removed_file "gate $name [[$inst getMaster] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  puts "eco netlist: removed $name ([[$inst getMaster] getName])"
  incr removed
  set dead {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend dead $net
      continue
    }
    dict set touched [$net getName] 1
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        lappend candidates [[$other getInst] getName]
      }
    }
  }
  odb::dbInst_destroy $inst
  foreach net $dead {
    foreach iterm [$net getITerms] {
      set diode [$iterm getInst]
      set dbox [$diode getBBox]
      puts $removed_file "diode [$diode getName] [[$diode getMaster] getName] [$dbox xMin] [$dbox yMin] [$dbox xMax] [$dbox yMax]"
      puts "eco netlist: removed [$diode getName] ([[$diode getMaster] getName]), a diode on a dead net"
      incr removed
      odb::dbInst_destroy $diode
    }
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}
close $removed_file
puts "eco netlist: $removed cells removed"

# a kept driver whose last load went, such as a register's Q_N, is left open
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    puts "eco netlist: net $name has no load left and is taken off its driver"
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    odb::dbNet_destroy $net
    dict unset touched $name
  }
}

# nets whose loads changed, for the router
set touched_file [open $::env(ECO_TOUCHED) w]
foreach name [dict keys $touched] {
  if {[$block findNet $name] ne "NULL"} {
    puts $touched_file $name
  }
}
close $touched_file

write_db $::env(ECO_OUTPUT_DB)
puts "eco netlist: done"
