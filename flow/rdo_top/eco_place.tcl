# Functional ECO, placement: each new cell starts near the pins that it
# connects to and is legalized with every other cell held, and the new
# cones are repaired alone. Fill round the new cells and the cones' pins is
# taken out to make room, and what no new cell then covers is put back as
# it was.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

set new {}
set new_names [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} {
    lappend new $inst
    dict set new_names [$inst getName] 1
  }
}
if {[llength $new] == 0} {
  puts "eco place: FAIL (no unplaced cells)"
  exit 1
}

# Start places: the median of the placed pins on each cell's nets, with the
# other new cells' estimates, over a few rounds. The median keeps a cell
# near most of its pins where one of them is far, such as a partition's.
proc median {values} {
  set values [lsort -real $values]
  set count [llength $values]
  if {$count % 2} {
    return [lindex $values [expr {$count / 2}]]
  }
  expr {([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2.0}
}

set position [dict create]
set anchors [dict create]
foreach inst $new {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [$other_inst getPlacementStatus] ne "NONE"} {
        lappend points [centre $other_inst]
      }
    }
  }
  dict set anchors [$inst getName] $points
}
foreach round {1 2 3 4 5 6 7 8} {
  foreach inst $new {
    set points [dict get $anchors [$inst getName]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set name [[$other getInst] getName]
        if {$name ne [$inst getName] && [dict exists $position $name]} {
          lappend points [dict get $position $name]
        }
      }
    }
    if {[llength $points] == 0} {
      continue
    }
    dict set position [$inst getName] [list [median [lmap point $points {lindex $point 0}]] \
      [median [lmap point $points {lindex $point 1}]]]
  }
}

# Fill round each new cell, three rows above and below and 20 um to the
# sides, makes room. The band's fixed fill is never taken.
set margin_x [expr {20 * $dbu}]
set margin_y [expr {3 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

proc overlaps {box xmin ymin xmax ymax} {
  expr {[$box xMin] < $xmax && [$box xMax] > $xmin && [$box yMin] < $ymax && [$box yMax] > $ymin}
}

set taken {}
set held [dict create]
proc box_of {object} {
  set box [$object getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
proc make_room {boxes} {
  set windows [lmap box $boxes {
    lassign $box xmin ymin xmax ymax
    list [expr {$xmin - $::margin_x}] [expr {$ymin - $::margin_y}] [expr {$xmax + $::margin_x}] [expr {$ymax + $::margin_y}]
  }]
  set count 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER" || [$inst getPlacementStatus] ni {PLACED LOCKED}} {
      continue
    }
    set box [$inst getBBox]
    foreach window $windows {
      if {[overlaps $box {*}$window]} {
        lappend ::taken [list [$inst getName] [$inst getMaster] [$inst getLocation] [$inst getOrient]]
        dict unset ::held [$inst getName]
        odb::dbInst_destroy $inst
        incr count
        break
      }
    }
  }
  return $count
}

foreach inst $new {
  lassign [dict get $position [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {int($x - [$master getWidth] / 2.0)}] [expr {int($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}
puts "eco place: [make_room [lmap inst $new {box_of $inst}]] fill cells taken out for room"

# every other cell is held while the new ones are legalized and repaired
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    dict set held [$inst getName] 1
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement

# Repair of the new cones alone, on placement estimates, in the main mode
# as sign-off constrains it. Every other cell and net is dont_touch for the
# repair and gets its own flag back after it. No register may be copied.
set ::env(FREE_TEST_PINS) 0
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)

# The platform's estimate of 0.17 fF/um read a long wire of the first ECO
# 0.9 ns faster than sign-off did, so wires are estimated with the median
# capacitance that extraction gave the top's long nets (rc.tcl), times the
# 1.12 that sign-off takes at the slow corner, and the platform's resistance.
set_wire_rc -signal -resistance 2.07259E-03 -capacitance [expr {2.2E-04 * 1.12}]
estimate_parasitics -placement

set cone_nets [dict create]
foreach inst $new {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set cone_nets [$net getName] 1
    }
  }
}
# Repair buffers go where there is room, so the pins of the cones' nets,
# a partition's far pin too, get room round them first.
set pins {}
foreach name [dict keys $cone_nets] {
  foreach iterm [[$block findNet $name] getITerms] {
    lappend pins [box_of $iterm]
  }
}
puts "eco place: [make_room $pins] more fill cells taken out round the cones' pins"

set flagged {}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]]} {
    if {[$inst isDoNotTouch]} {
      lappend flagged inst [$inst getName]
    }
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![dict exists $cone_nets [$net getName]]} {
    if {[$net isDoNotTouch]} {
      lappend flagged net [$net getName]
    }
    $net setDoNotTouch 1
  }
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_REPAIR_MARGIN) -skip_cell_moves -skip_placing_again \
  -copy_registers off -verbose

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach {kind name} $flagged {
  if {$kind eq "inst"} {
    [$block findInst $name] setDoNotTouch 1
  } else {
    [$block findNet $name] setDoNotTouch 1
  }
}

# cells that the repair added take the ECO's prefix, so that later steps
# and sign-off's lists find them
set repaired {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    $inst rename "$::env(ECO_PREFIX)$name"
    lappend repaired $inst
  }
}
puts "eco place: [llength $repaired] cells added by the repair of the new cones"
detailed_placement
set new {}
foreach inst [$block getInsts] {
  if {[string match "$::env(ECO_PREFIX)*" [$inst getName]]} {
    lappend new $inst
  }
}
foreach name [dict keys $held] {
  [$block findInst $name] setPlacementStatus PLACED
}

# fill that no new cell covers goes back in its place
set removed_file [open $::env(ECO_REMOVED) w]
set restored 0
foreach fill $taken {
  lassign $fill name master location orient
  lassign $location fx fy
  set fxmax [expr {$fx + [$master getWidth]}]
  set fymax [expr {$fy + [$master getHeight]}]
  set covered 0
  foreach inst $new {
    if {[overlaps [$inst getBBox] $fx $fy $fxmax $fymax]} {
      set covered 1
      break
    }
  }
  if {$covered} {
    puts $removed_file "fill $name [$master getName] $fx $fy $fxmax $fymax"
    puts "eco place: removed fill $name ([$master getName])"
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $fx $fy
  $inst setPlacementStatus PLACED
  incr restored
}
close $removed_file
puts "eco place: [expr {[llength $taken] - $restored}] fill cells removed, $restored put back"

set moved 0
foreach inst $new {
  if {![dict exists $position [$inst getName]]} {
    continue
  }
  lassign [dict get $position [$inst getName]] x y
  lassign [centre $inst] cx cy
  set distance [expr {hypot($cx - $x, $cy - $y) / $dbu}]
  set moved [expr {max($moved, $distance)}]
}
puts [format "eco place: %d cells placed, at most %.1f um from their start places" [llength $new] $moved]

global_connect
check_placement -verbose
write_db $::env(ECO_OUTPUT_DB)
puts "eco place: done"
