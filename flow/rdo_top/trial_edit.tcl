read_db $::env(TRIAL_START_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc um {value} {
  return [format %.2f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set summary {}
proc report {line} {
  global summary
  puts "trial: $line"
  lappend summary $line
}

# decoder and nearest cluster
set decoder_cells {}
set sum_x 0
set sum_y 0
foreach inst [$block getInsts] {
  if {[string match u_fast_command.* [$inst getName]]} {
    lappend decoder_cells $inst
    lassign [centre [$inst getBBox]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
}
if {[llength $decoder_cells] == 0} {
  error "trial: no cell of u_fast_command"
}
set decoder [list [expr {$sum_x / [llength $decoder_cells]}] [expr {$sum_y / [llength $decoder_cells]}]]
report "decoder: [llength $decoder_cells] cells of u_fast_command, centre [um [lindex $decoder 0]] [um [lindex $decoder 1]] um"

set and2 NULL
foreach inst [$block getInsts] {
  if {![regexp {^spare_([0-9]+)_and2$} [$inst getName] -> index]} {
    continue
  }
  set reach [distance [centre [$inst getBBox]] $decoder]
  if {$and2 eq "NULL" || $reach < $and2_reach || ($reach == $and2_reach && $index < $cluster)} {
    set and2 $inst
    set and2_reach $reach
    set cluster $index
  }
}
if {$and2 eq "NULL"} {
  error "trial: no spare and2"
}
set and2_centre [centre [$and2 getBBox]]
report "cluster: $cluster, [$and2 getName] at [um [lindex $and2_centre 0]] [um [lindex $and2_centre 1]] um,\
  [um $and2_reach] um from the decoder"

# nets the decoder drives
set clock_pins {CLK GCLK}
set scan_pins {SCD SCE}
set candidates [dict create]
foreach inst $decoder_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] in {CLOCK SCAN POWER GROUND}} {
      continue
    }
    set sinks {}
    set excluded 0
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} {
        continue
      }
      if {[[$sink getMTerm] getName] in [concat $clock_pins $scan_pins]} {
        set excluded 1
      }
      lappend sinks $sink
    }
    if {!$excluded && [llength $sinks] > 0} {
      dict set candidates [$net getName] $sinks
    }
  }
}

# wiring on Metal4 and above, from the start DEF
set high_names {}
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] >= 4} {
    lappend high_names [$layer getName]
  }
}
foreach via [concat [$tech getVias] [$block getVias]] {
  if {[[$via getTopLayer] getRoutingLevel] >= 4} {
    lappend high_names [$via getName]
  }
}
set high_nets [dict create]
set def [open $::env(TRIAL_START_DEF)]
set in_nets 0
set net_name ""
while {[gets $def line] >= 0} {
  if {!$in_nets} {
    set in_nets [string match "NETS *" $line]
    continue
  }
  if {[string match "END NETS*" $line]} {
    break
  }
  if {[regexp {^\s*- (\S+)} $line -> name]} {
    set net_name $name
  }
  if {![dict exists $candidates $net_name] || ![regexp {^\s*(NEW|\+ (ROUTED|FIXED|COVER|NOSHIELD)) } $line]} {
    continue
  }
  foreach word [regexp -all -inline {\S+} $line] {
    if {$word in $high_names} {
      dict set high_nets $net_name 1
    }
  }
}
close $def
if {!$in_nets} {
  error "trial: no NETS section in $::env(TRIAL_START_DEF)"
}

# nearest net and sink
# The and2 puts one gate delay on the path through the chosen sink. The fast
# command paths keep about 3.9 ns of setup slack at the slow corner, so the
# choice is made by distance alone.
set chosen ""
set low_count 0
foreach name [lsort [dict keys $candidates]] {
  if {[dict exists $high_nets $name]} {
    continue
  }
  incr low_count
  foreach sink [dict get $candidates $name] {
    set reach [distance [centre [$sink getBBox]] $and2_centre]
    if {$chosen eq "" || $reach < $chosen_reach} {
      set chosen $name
      set chosen_reach $reach
      set chosen_sink $sink
    }
  }
}
report "rule: [dict size $candidates] signal nets of u_fast_command with sinks and no clock or scan pin,\
  [dict size $high_nets] with wiring on Metal4 or above, $low_count left"
if {$chosen eq ""} {
  error "trial: no net of the decoder meets the rule"
}
set net_n [$block findNet $chosen]
set sink_pin [pin_name $chosen_sink]
report "net: $chosen, [llength [dict get $candidates $chosen]] sinks"
report "sink: $sink_pin, [um $chosen_reach] um from [$and2 getName]"

# bit 0 of the revision
set prefix {u_top_regs.g_revision\[0\].u_bit}
set gate [$block findInst $prefix.u_gate]
set tie_high [$block findInst $prefix.u_tie_high]
set tie_low [$block findInst $prefix.u_tie_low]
set level_high [$block findNet $prefix.level_high]
set level_low [$block findNet $prefix.level_low]
foreach object [list $gate $tie_high $tie_low $level_high $level_low] {
  if {$object eq "NULL"} {
    error "trial: revision bit 0 is incomplete"
  }
}
set gate_a [$gate findITerm A]
if {[$gate_a getNet] ne $level_low} {
  error "trial: [pin_name $gate_a] is not on [$level_low getName]"
}

set low [$block findNet spare_${cluster}_lo]
set high [$block findNet spare_${cluster}_hi]
set and2_a [$and2 findITerm A]
set and2_b [$and2 findITerm B]
set and2_x [$and2 findITerm X]
if {[$and2_a getNet] ne $low || [$and2_b getNet] ne $low || [$and2_x getNet] ne "NULL"} {
  error "trial: [$and2 getName] is not a free spare"
}
set new_name [$and2 getName]_x
if {[$block findNet $new_name] ne "NULL"} {
  error "trial: net $new_name exists"
}

# netlist edits, with dont_touch lifted meanwhile
set kept {}
foreach object [list $gate $tie_high $tie_low $level_high $level_low $and2 $low $high $net_n] {
  if {[$object isDoNotTouch]} {
    lappend kept $object
    $object setDoNotTouch 0
  }
}

$gate_a disconnect
$gate_a connect $level_high

$and2_a disconnect
$and2_a connect $net_n
$and2_b disconnect
$and2_b connect $high
set new_net [odb::dbNet_create $block $new_name]
$new_net setSigType SIGNAL
$and2_x connect $new_net
$chosen_sink disconnect
$chosen_sink connect $new_net

set changed [list $net_n $new_net $low $high $level_low $level_high]
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

foreach object $kept {
  $object setDoNotTouch 1
}

report "cells: [$and2 getName] (A on $chosen, B on [$high getName], X on $new_name),\
  [$gate getName] (A on [$level_high getName])"
set names {}
foreach net $changed {
  lappend names [$net getName]
}
report "nets changed: [join $names {, }]"

write_def $::env(TRIAL_PATCHED_DEF)
set list [open $::env(TRIAL_CHANGED_NETS) w]
puts $list [join $names "\n"]
close $list
set file [open $::env(TRIAL_EDIT_SUMMARY) w]
puts $file [join $summary "\n"]
close $file
