foreach lef $::env(TRIAL_LEFS) {
  read_lef $lef
}
read_def $::env(TRIAL_PATCHED_DEF)
set block [ord::get_db_block]

set changed [dict create]
set list [open $::env(TRIAL_CHANGED_NETS)]
foreach name [split [string trim [read $list]] "\n"] {
  if {[$block findNet $name] eq "NULL"} {
    error "trial: changed net $name is not in the design"
  }
  dict set changed $name 1
}
close $list

# The DEF writer cannot put a rectangle that is odd in both directions on a
# special net (ODB-0465), so such a patch is held as two overlapping
# rectangles one unit narrower, which cover exactly its area.
proc hold_rectangle {swire layer x1 y1 x2 y2} {
  if {($x2 - $x1) % 2 == 0 || ($y2 - $y1) % 2 == 0} {
    odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
    return 0
  }
  if {$x2 - $x1 > 1} {
    odb::dbSBox_create $swire $layer $x1 $y1 [expr {$x2 - 1}] $y2 NONE
    odb::dbSBox_create $swire $layer [expr {$x1 + 1}] $y1 $x2 $y2 NONE
  } elseif {$y2 - $y1 > 1} {
    odb::dbSBox_create $swire $layer $x1 $y1 $x2 [expr {$y2 - 1}] NONE
    odb::dbSBox_create $swire $layer $x1 [expr {$y1 + 1}] $x2 $y2 NONE
  } else {
    error "trial: a unit square on net [[$swire getNet] getName]"
  }
  return 1
}

# A special net keeps no non-default rule, so each wire of such a rule (the
# clock tree's) also gets an obstruction with the rule's spacing.
proc keep_rule_spacing {net} {
  set block [ord::get_db_block]
  foreach layer_rule [[$net getNonDefaultRule] getLayerRules] {
    set spacing([[$layer_rule getLayer] getName]) [$layer_rule getSpacing]
  }
  set count 0
  set path_iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $path_iterator begin [$net getWire]
  while {[$path_iterator getNextPath $path]} {
    set ruled [expr {[odb::dbWirePath_rule_get $path] ne "NULL"}]
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      set layer [odb::dbWirePathShape_layer_get $path_shape]
      if {!$ruled || [$shape isVia] || ![info exists spacing([$layer getName])]} {
        continue
      }
      set obstruction [odb::dbObstruction_create $block $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      $obstruction setMinSpacing $spacing([$layer getName])
      incr count
    }
  }
  return $count
}

# every other net becomes special wiring
set held 0
set shapes 0
set split 0
set keep_outs 0
set shape [odb::dbShape]
set shape_iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    if {[$net getNonDefaultRule] ne "NULL"} {
      incr keep_outs [keep_rule_spacing $net]
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $shape_iterator begin $wire
    while {[$shape_iterator next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        incr split [hold_rectangle $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "trial: $held nets held as special wiring, $shapes shapes, $split of them split in two,\
  $keep_outs obstructions for rule spacing"

proc changed_violations {report changed} {
  set count 0
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[string match net:* $source] && [dict exists $changed [string range $source 4 end]]} {
        incr count
        break
      }
    }
  }
  close $file
  return $count
}

# changed nets on Metal2 and Metal3, pins reached from Metal1
set_routing_layers -signal Metal2-Metal3
global_route -verbose
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal3 -output_drc $::env(TRIAL_DRC_REPORT) \
  -droute_end_iter 64 -verbose 1
set left [changed_violations $::env(TRIAL_DRC_REPORT) $changed]
puts "trial: routed on Metal2 and Metal3, $left violations on changed nets"

# A pin can be walled in on Metal2 by the held wires (DRT-9911), so the
# route is taken up once more with Metal1 as a routing layer.
if {$left > 0} {
  detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal3 -output_drc $::env(TRIAL_DRC_REPORT) \
    -droute_end_iter 64 -verbose 1
  puts "trial: routed again on Metal1 to Metal3, [changed_violations $::env(TRIAL_DRC_REPORT) $changed]\
    violations on changed nets"
}

write_def $::env(TRIAL_SCRATCH_DEF)
