# Front-end band: BAND_ROWS rows over each partition, the first at least
# BAND_GAP above the partitions on the core's row grid. Each front-end port
# gets a buffer there, and each partition pin of an unread bit a tie cell,
# fixed straight below the port and above the partition pin, even bits in
# the lower row. Neither net may be repaired: cells added to them would land
# in the strip, 1 mm away.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ::core_x0 [$core xMin]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

set partitions [lmap name $::env(PARTITIONS) {$block findInst $name}]
set partition_top 0
foreach inst $partitions {
  set partition_top [expr {max($partition_top, [[$inst getBBox] yMax])}]
}
set gap [expr {round($::env(BAND_GAP) * $dbu)}]
set first_row [expr {int(ceil(double($partition_top + $gap - [$core yMin]) / $row_height))}]
set band_y [expr {[$core yMin] + $first_row * $row_height}]
set rows $::env(BAND_ROWS)
if {$band_y + $rows * $row_height > [$core yMax]} {
  error "band: $rows rows from y = [expr {double($band_y) / $dbu}] um do not fit under the core's edge"
}

# rows over the partitions alone, oriented as the row grid below
proc row_orient {index} {
  return [expr {$index % 2 == 0 ? "R0" : "MX"}]
}
set band_rows 0
foreach inst $partitions {
  set box [$inst getBBox]
  set x0 [expr {[$core xMin] + int(ceil(double([$box xMin] - [$core xMin]) / $site_width)) * $site_width}]
  set x1 [expr {[$core xMin] + int(floor(double([$box xMax] - [$core xMin]) / $site_width)) * $site_width}]
  for {set row 0} {$row < $rows} {incr row} {
    odb::dbRow_create $block "BAND_[$inst getName]_$row" $site $x0 \
      [expr {$band_y + $row * $row_height}] [row_orient [expr {$first_row + $row}]] HORIZONTAL \
      [expr {($x1 - $x0) / $site_width}] $site_width
    incr band_rows
  }
}

# supply
# A Metal1 rail on every row edge, and over each rail a TopMetal1 bar of its
# net along the whole band. The partitions' TopMetal2 straps continue over
# the band and feed the bars of their net. The bars reach the rails by via
# stacks in the gaps between the columns' pins, where no front-end wire runs.
set tech [ord::get_db_tech]
set die [$block getDieArea]
set metal1 [$tech findLayer Metal1]
set top_metal1 [$tech findLayer TopMetal1]
set top_metal2 [$tech findLayer TopMetal2]
proc microns {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

set spans {}
foreach row [$block getRows] {
  if {[string match "BAND_*_0" [$row getName]]} {
    set box [$row getBBox]
    lappend spans [list [$box xMin] [$box xMax]]
  }
}
set spans [lsort -integer -index 0 $spans]
set band_x0 [lindex $spans 0 0]
set band_x1 [lindex $spans end 1]

set swires [dict create]
foreach net_name {VDD VSS} {
  dict set swires $net_name [odb::dbSWire_create [$block findNet $net_name] ROUTED]
}
set rail_half [microns 0.22]
set bar_half [microns 0.95]
set rails {}
for {set rail 0} {$rail <= $rows} {incr rail} {
  set y [expr {$band_y + $rail * $row_height}]
  set net_name [expr {($first_row + $rail) % 2 == 0 ? "VSS" : "VDD"}]
  set swire [dict get $swires $net_name]
  foreach span $spans {
    odb::dbSBox_create $swire $metal1 [lindex $span 0] [expr {$y - $rail_half}] [lindex $span 1] \
      [expr {$y + $rail_half}] FOLLOWPIN
  }
  odb::dbSBox_create $swire $top_metal1 $band_x0 [expr {$y - $bar_half}] $band_x1 [expr {$y + $bar_half}] STRIPE
  lappend rails [list $net_name $y]
}

# partition straps up to the die's edge, with TopVia2 cuts on their net's bars
set top_via2 [$tech findVia TopVia2EWNS]
set cut_pitch [microns 1.96]
set extended 0
foreach net_name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] eq $top_metal2 && [$sbox getDY] > [$sbox getDX]
          && [$sbox yMax] == $partition_top} {
        lappend straps [list [$sbox xMin] [$sbox xMax]]
      }
    }
  }
  set swire [dict get $swires $net_name]
  foreach strap $straps {
    lassign $strap x_min x_max
    odb::dbSBox_create $swire $top_metal2 $x_min $partition_top $x_max [$die yMax] STRIPE
    incr extended
    foreach rail $rails {
      lassign $rail rail_net y
      if {$rail_net ne $net_name} {
        continue
      }
      for {set x [expr {$x_min + $bar_half}]} {$x + $bar_half <= $x_max} {incr x $cut_pitch} {
        odb::dbSBox_create $swire $top_via2 $x $y STRIPE
      }
    }
  }
}

# via stacks at the centre of every gap of more than BAND_STACK_GAP between
# front-end pins, and between the outer pins and the rows' ends
set pins {}
foreach inst $partitions {
  lassign [$inst getLocation] origin_x origin_y
  foreach iterm [$inst getITerms] {
    if {[string match "fe_data*" [[$iterm getMTerm] getName]]} {
      set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
      lappend pins [expr {$origin_x + ([$shape xMin] + [$shape xMax]) / 2}]
    }
  }
}
set pins [lsort -integer $pins]
set centres {}
foreach span $spans {
  lassign $span x0 x1
  set inside [lmap x $pins {expr {$x > $x0 && $x < $x1 ? $x : [continue]}}]
  set edges [concat [list $x0] $inside [list $x1]]
  foreach a [lrange $edges 0 end-1] b [lrange $edges 1 end] {
    if {$b - $a > [microns $::env(BAND_STACK_GAP)]} {
      lappend centres [expr {$::core_x0 + round(double(($a + $b) / 2 - $::core_x0) / $site_width) * $site_width}]
    }
  }
}
set stack_vias {}
foreach cut {1 2 3 4} {
  lappend stack_vias [$tech findVia "Via${cut}_s"]
}
set top_via1 [$tech findVia TopVia1EWNS]
set pad_half_x [microns 0.5]
set pad_half_y [microns 0.22]
set cut_offset [microns 0.24]
set stacks 0
foreach rail $rails {
  lassign $rail net_name y
  set swire [dict get $swires $net_name]
  foreach x $centres {
    foreach via $stack_vias {
      odb::dbSBox_create $swire $via [expr {$x - $cut_offset}] $y STRIPE
      odb::dbSBox_create $swire $via [expr {$x + $cut_offset}] $y STRIPE
      set upper [$via getTopLayer]
      set half_y [expr {[$upper getName] eq "Metal5" ? [microns 0.35] : $pad_half_y}]
      odb::dbSBox_create $swire $upper [expr {$x - $pad_half_x}] [expr {$y - $half_y}] \
        [expr {$x + $pad_half_x}] [expr {$y + $half_y}] STRIPE
    }
    odb::dbSBox_create $swire $top_via1 $x $y STRIPE
    incr stacks
  }
}
puts [format "band: %d rails with bars, %d straps continued, %d via stacks" [llength $rails] $extended $stacks]

# one cell a bit, centred under the partition pin on the site grid
set buffer_master [[ord::get_db] findMaster $::env(BAND_BUFFER)]
set tie_master [[ord::get_db] findMaster $::env(BAND_TIE)]
proc band_place {inst x row} {
  upvar core core site_width site_width band_y band_y row_height row_height first_row first_row
  set width [[$inst getMaster] getWidth]
  set left [expr {[$core xMin] + round(double($x - $width / 2 - [$core xMin]) / $site_width) * $site_width}]
  $inst setOrient [row_orient [expr {$first_row + $row}]]
  $inst setLocation $left [expr {$band_y + $row * $row_height}]
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}

set buffers 0
set ties 0
set partition 0
foreach inst $partitions {
  lassign [$inst getLocation] origin_x origin_y
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {![regexp {^fe_data\[(\d+)\]$} [$mterm getName] -> pin]} {
      continue
    }
    set bit [expr {512 * $partition + $pin}]
    set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set x [expr {$origin_x + ([$shape xMin] + [$shape xMax]) / 2}]
    set row [expr {$bit % 2}]
    set net [$iterm getNet]
    set port [$block findBTerm "fe_data\[$bit\]"]

    if {$net ne "NULL" && $port ne "NULL" && [$port getNet] eq $net} {
      # read bit: the port's net ends at the buffer, a new net leads on
      set buffer [odb::dbInst_create $block $buffer_master "fe_buffer_$bit"]
      set out [odb::dbNet_create $block "fe_band_$bit"]
      $iterm disconnect
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $out
      $iterm connect $out
      $net setDoNotTouch 1
      $out setDoNotTouch 1
      band_place $buffer $x $row
      incr buffers
      continue
    }

    # unread bit: its own tie cell
    set loads 0
    set driver ""
    if {$net ne "NULL"} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        } else {
          incr loads
        }
      }
      if {[llength [$net getBTerms]] > 0} {
        error "band: [$inst getName]/[$mterm getName] shares a net with a port other than its own"
      }
    }
    if {$driver ne "" && [$driver getMaster] eq $tie_master && $loads == 1} {
      set tie $driver
    } else {
      set tie [odb::dbInst_create $block $tie_master "fe_tie_$bit"]
      set low [odb::dbNet_create $block "fe_tie_$bit"]
      if {$net ne "NULL"} {
        $iterm disconnect
      }
      [$tie findITerm L_LO] connect $low
      $iterm connect $low
      set net $low
    }
    $net setDoNotTouch 1
    band_place $tie $x $row
    incr ties
  }
  incr partition
}

# dangling tie cells of the synthesized netlist; the revision bits' kept
# ties stay, loaded or not
set removed 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tie_master && ![$inst isDoNotTouch]} {
    set net [[$inst findITerm L_LO] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
}
# The rest of the band is filled with fixed fill cells, so that no other
# cell can be legalized into it, and the blockage over the partitions ends
# below it.
set fills [lsort -decreasing -command {apply {{a b} {expr {[$a getWidth] - [$b getWidth]}}}} \
  [lmap name $::env(BAND_FILL_CELLS) {[ord::get_db] findMaster $name}]]
set filled 0
foreach row [$block getRows] {
  if {![string match "BAND_*" [$row getName]]} {
    continue
  }
  set box [$row getBBox]
  set taken {}
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    if {[$cell yMin] == [$box yMin] && [$cell xMax] > [$box xMin] && [$cell xMin] < [$box xMax]} {
      lappend taken [list [$cell xMin] [$cell xMax]]
    }
  }
  lappend taken [list [$box xMax] [$box xMax]]
  set x [$box xMin]
  foreach span [lsort -integer -index 0 $taken] {
    lassign $span from to
    while {$x < $from} {
      foreach master $fills {
        if {$x + [$master getWidth] <= $from} {
          break
        }
      }
      set fill [odb::dbInst_create $block $master "band_fill_$filled"]
      $fill setOrient [$row getOrient]
      $fill setLocation $x [$box yMin]
      $fill setPlacementStatus FIRM
      set x [expr {$x + [$master getWidth]}]
      incr filled
    }
    set x [expr {max($x, $to)}]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box yMax] > $band_y} {
    lassign [list [$box xMin] [$box yMin] [$box xMax]] x_min y_min x_max
    odb::dbBlockage_destroy $blockage
    odb::dbBlockage_create $block $x_min $y_min $x_max $band_y
  }
}
global_connect
puts [format "band: %d rows from y = %.2f um, %d port buffers, %d ties, %d fill cells, %d spare ties removed" \
  $band_rows [expr {double($band_y) / $dbu}] $buffers $ties $filled $removed]
